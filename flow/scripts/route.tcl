source [file dirname [info script]]/common.tcl
read_db $stage_dir/5_1_grt.odb

set arguments {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  lappend arguments -droute_end_iter $::env(ROUTE_ITERATIONS)
}
file mkdir $stage_dir/reports
detailed_route -output_drc $stage_dir/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$arguments

# The technology LEF has no antenna rules, so this only confirms that no
# rule applies.
check_antennas -report_file $stage_dir/reports/5_route_antennas.rpt

write_stage 5_2_route
