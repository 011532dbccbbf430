source [file dirname [info script]]/common.tcl
read_db $stage_dir/5_3_eco.odb

file mkdir $stage_dir/reports
detailed_route -output_drc $stage_dir/reports/5_4_eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1

write_stage 5_4_eco_route
