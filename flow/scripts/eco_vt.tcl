source [file dirname [info script]]/common.tcl
read_db $stage_dir/5_4_eco_route.odb
set_parasitics
apply_dont_use
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]

# masters before the swaps, to list the swaps at the end
set masters_before [dict create]
foreach inst [[block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The global router must be open while cells are swapped, because its
# callback on a swapped cell crashed without it (signal 11 in addDirtyNet).
global_route -start_incremental

# extracted wires
# The SPEF comes from a session of its own, because extraction here would
# drop the router's patches from the database that this stage writes (161
# nets open in the GDS of run route-grid).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/5_4_eco_route.spef
}
report_corner_slack

# A cell swapped for another flavour of the same size keeps its outline and
# pins, so the routed wires stay as they are. Routing the block again after
# the repair above moved the worst paths by 50 to 70 ps.
repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint -max_passes 10
report_corner_slack

proc flavour_of {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem]} {
    return ""
  }
  set cell [get_lib_cells -quiet */$stem$flavour]
  return [expr {[llength $cell] ? [get_full_name [lindex $cell 0]] : ""}]
}

proc report_lines {command} {
  sta::redirect_string_begin
  eval $command
  return [split [sta::redirect_string_end] "\n"]
}

proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    return ""
  }
  return [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
}

# slew
# The driver of every net over the slew limit goes to SLVT.
set swapped 0
foreach line [report_lines {report_check_types -max_slew -violators}] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set inst [driver_of $pin_name]
  if {$inst eq "" || ![string match *_L [[$inst getMaster] getName]] && ![string match *_R [[$inst getMaster] getName]]} {
    continue
  }
  set cell [flavour_of $inst SL]
  if {$cell ne ""} {
    replace_cell [$inst getName] [lindex [split $cell /] end]
    incr swapped
  }
}
puts "eco: $swapped slew drivers to SLVT"
report_check_types -max_slew -violators

# hold at FF
# On each path under its hold limit, the last cell that is not RVT goes to
# RVT where the endpoint keeps 30 ps of setup slack. The paths are read as
# text, because querying a pin after taking the paths as objects crashed the
# timer (signal 11 in PathExpanded).
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  set text [join [report_lines {report_checks -path_delay min -corner ff -slack_max 0 -group_path_count 200 -endpoint_path_count 1}] "\n"]
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    set cells {}
    set endpoint ""
    foreach line [split $block "\n"] {
      if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst pin master]} {
        lappend cells [list $inst $master]
        set endpoint $inst/$pin
      }
      if {[string match *data\ arrival\ time* $line]} {
        break
      }
    }
    lappend candidates [list $endpoint [lrange $cells 0 end-1]]
  }
  set swapped 0
  foreach candidate $candidates {
    lassign $candidate endpoint cells
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {![llength $pin]} {
      set pin [get_pins -quiet $endpoint]
    }
    if {![llength $pin] || [get_property $pin slack_max] < 30} {
      continue
    }
    foreach cell [lreverse $cells] {
      lassign $cell name master
      if {![regexp {_ASAP7_75t_(L|SL)$} $master]} {
        continue
      }
      set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set target [flavour_of $inst R]
      if {$target ne ""} {
        replace_cell [$inst getName] [lindex [split $target /] end]
        incr swapped
      }
      break
    }
  }
  puts "eco: hold round $round, $swapped cells to RVT"
  if {!$swapped} {
    break
  }
}
report_corner_slack

# The swaps are written as a list and applied to the routed database in a
# session of its own (eco_vt_apply.tcl). This session's database is not
# written: the open global router took the wires off every net of a swapped
# cell, which left 161 nets without any wire in run route-grid-fix.
set swaps {}
set count 0
foreach inst [[block] getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "eco_vt: instance $name was added, but this stage may only swap flavours"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before $name]} {
    lappend swaps [list $name $master]
  }
}
if {$count != [dict size $masters_before]} {
  error "eco_vt: [expr {[dict size $masters_before] - $count}] instances were removed"
}
set out [open $stage_dir/5_5_eco_vt_swaps.txt w]
foreach swap $swaps {
  puts $out $swap
}
close $out
puts "eco: [llength $swaps] cells swapped in all"
