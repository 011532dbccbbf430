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
# Global routing is not kept open through the repair: on the routed database
# of run route-grid, incremental routing stopped inside repair_timing with
# GRT-0703 (no segment at a pin). Every net is routed globally afterwards.
repair_design -slew_margin 10 -cap_margin 10
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70

# shift mode hold, as after the tree
unset_case_analysis [get_ports scan_en]
set ::env(SIGNOFF_MODE) shift
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 5 -max_utilization 70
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

# The wires of every net on a new or resized cell, and on the cells beside
# it, are routed again. With the neighbours' wires kept, the router found no
# access to an untouched neighbour's pin and stopped (DRT-1231).
set reach [dbu 1.0]
set bin [dbu 5.0]
set bins {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
}
set touched {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins [list $i $j]]} {
        continue
      }
      foreach other [dict get $bins [list $i $j]] {
        set near [$other getBBox]
        if {[$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0} {
          dict set touched [$other getName] $other
        }
      }
    }
  }
}
set nets {}
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $nets {
  unroute $net
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] cells near them, [dict size $nets] nets routed again"
# the register files' keep-outs are in the database already
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -congestion_iterations 30

# A pin that the router still cannot reach has its net routed again too.
file mkdir $stage_dir/reports
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $stage_dir/reports/5_3_eco_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  set net [[[block] findITerm [string map {\\ {}} $pin]] getNet]
  puts "eco: no access to $pin, [$net getName] routed again"
  unroute $net
}

write_stage 5_3_eco
