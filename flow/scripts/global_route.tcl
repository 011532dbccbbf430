source [file dirname [info script]]/common.tcl
read_db $stage_dir/4_cts.odb
set_parasitics
apply_dont_use
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]

# layers
# Signals stay on M2 to M7, with M1 for pins only. Clock nets above the
# leaves (trunk, H-tree and the upper levels of each leaf tree) keep to M6
# and M7.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# M3 and M5 kept clear beside the register files' pin columns
source [file dirname [info script]]/regfile_keepout.tcl
puts "global route: [regfile_keepouts] keep-outs beside the register files"

pin_access
file mkdir $stage_dir/reports
global_route -congestion_iterations 30 -congestion_report_file $stage_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack

# repair on routed estimates
# Placement parasitics missed long nets driven by x1 gates, which read 100 ps
# worse here. Each repair is routed again incrementally before the next.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# The margin stands for the detour of congested nets, which no per-layer
# value carries: on run route-tracks the extraction's 50 worst paths read 53 ps
# worse than this estimate, though its own 50 worst only 9 ps.
global_route -start_incremental
repair_timing -setup -setup_margin 20 -max_passes 5 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose

report_corner_slack
report_clock_skew
report_design_area

write_stage 5_1_grt
