source [file dirname [info script]]/common.tcl
read_db $stage_dir/5_2_route.odb
set_parasitics
set_wire_rc -clock -layer M5
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]

# extracted wires
# Placement estimates are set first, so that repair estimates the nets it
# changes; every other net keeps its extracted wires. This extraction gave
# the sign-off's slack to 0.1 ps on run route-tracks.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_3_eco_input.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/5_3_eco_input.spef
}
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells before repair
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
repair_design -slew_margin 10 -cap_margin 10
# The margins cover the change of every wire when the block is routed again.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 15}]
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70

# shift mode hold, as after the tree
unset_case_analysis [get_ports scan_en]
set ::env(SIGNOFF_MODE) shift
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 10 -max_utilization 70
set ::env(SIGNOFF_MODE) func
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]
report_corner_slack

# Only new and resized cells are legalised. The rest are locked around the
# detailed placement and released after it.
set changed {}
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The block is routed again from a new global route, in a stage of its own.
# Routing only the changed cells' nets on the routed database failed three
# ways on run route-grid: incremental global routing stopped inside the
# setup repair (GRT-0703, no segment at a pin), and with the changed nets
# routed globally after the repair, detailed routing broke the connectivity of
# 13,108 nets whose guides missed a pin. On run route-tracks it had stopped
# on an untouched neighbour's pin (DRT-1231).
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $stage_dir/reports/congestion_eco.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack

write_stage 5_3_eco
