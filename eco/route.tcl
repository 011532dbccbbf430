source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $stage_dir/1_edit.odb

file mkdir $stage_dir/reports
detailed_route -output_drc $stage_dir/reports/2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $stage_dir/reports/2_route_antennas.rpt

write_db $stage_dir/2_route.odb
