source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $::env(ECO_START)
set_parasitics
apply_dont_use
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]

# The global router starts from the routes kept in the database, and every
# net that the edits below touch is marked for routing again.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
source $::env(ECO_CONES)
set prefix eco1_
set report [open $stage_dir/edit.txt w]

proc note {text} {
  puts "eco_edit: $text"
  puts $::report $text
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the database keeps the brackets of flattened names escaped
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the logic of release 1.0 stays where it is
set start_status {}
foreach inst [[block] getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# fillers come out and go back after legalization, except where a new cell
# stands
set fillers {}
foreach inst [[block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
note "[llength $fillers] fillers taken out"

# pins of every net, so that the nets whose pins change are found at the end
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# ports taken from tie cells: the new driver joins the net of the old
# output buffer's input, and the tie cell goes
set net_of {}
set removed {}
set port_buffers {}
set repeater_of {}
foreach {port ref} $eco_ports {
  set output [[[block] findBTerm $port] getNet]
  set buffer {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco_edit: $port is not driven by a buffer"
  }
  set tied [[$buffer findITerm A] getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "eco_edit: $port is driven by [$tie getName], not a tie cell"
      }
      lappend removed [$tie getName]
      odb::dbInst_destroy $tie
    }
  }
  dict set net_of [lindex $ref 1] $tied
  lappend port_buffers $buffer
}
note "tie cells removed: $removed"

# new cells
set scan_enable [[[block] findBTerm scan_en] getNet]
set added {}
foreach cell $eco_cells {
  lassign $cell name master kind pins
  if {$kind eq "register"} {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour
    set master SDFHx${drive}_ASAP7_75t_$flavour
    set name [db_name $name]
  } else {
    set name $prefix$name
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco_edit: cannot create $name ($master)"
  }
  dict set added $name $inst
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    switch [lindex $ref 0] {
      net {
        set key [lindex $ref 1]
        if {![dict exists $net_of $key]} {
          dict set net_of $key [odb::dbNet_create [block] $prefix$key]
        }
        set net [dict get $net_of $key]
      }
      pin {
        set old [[block] findInst [db_name [lindex $ref 1]]]
        if {$old eq "NULL"} {
          error "eco_edit: [lindex $ref 1] is not in the layout"
        }
        set net [[$old findITerm [lindex $ref 2]] getNet]
      }
      port {
        set net [[[block] findBTerm [lindex $ref 1]] getNet]
      }
    }
    $iterm connect $net
  }
  if {$kind eq "register"} {
    [$inst findITerm SE] connect $scan_enable
  }
}
note "[dict size $added] cells of the cones added"

# The old buffers of the tied ports stand where their tie cells were, some
# 150 um from the pins, and they stay there. The path from the new register
# beside the pins out to such a buffer and back missed the output budget by
# 11.5 ps at SS in the first route, with an x1 inverter and the x2 buffer
# driving the two long wires. The inverter that drives the buffer is sized up,
# and a new x4 buffer beside the old one drives the port, as the other result
# ports have.
foreach buffer $port_buffers {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$input getITerms] {
    set inverter [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $added [$inverter getName]]} {
      $inverter swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
    }
  }
  set name ${prefix}[string map {[ _ ] {}} [[lindex [$output getBTerms] 0] getName]]_buffer
  set repeater [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  dict set added $name $repeater
  set driven [odb::dbNet_create [block] ${name}_in]
  [$buffer findITerm Y] disconnect
  [$buffer findITerm Y] connect $driven
  [$repeater findITerm A] connect $driven
  [$repeater findITerm Y] connect $output
  dict set repeater_of $name [$buffer getName]
}

# starting places: each new cell at the mean of the pins it joins, old pins
# fixed and new ones moving, a few rounds
proc pin_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getName] eq [$::scan_enable getName]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[[$other getInst] getMaster] getType] ne "BLOCK"} {
        lappend places [location $other]
      }
    }
  }
  return $places
}

# A new register stands among the old registers of its array (the upper
# bits beside the lower ones), nearest in bit index, as global placement put
# those. The new gates then settle between the pins they join.
proc array_of {name} {
  regsub {_upper$} [regsub {\\?\[.*$} $name {}] {} base
  return $base
}
proc index_of {name} {
  if {[regexp {\[(\d+)\\?\]} $name -> index]} {
    return $index
  }
  return 0
}
set old_registers {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $added [$inst getName]]} {
    dict lappend old_registers [array_of [$inst getName]] $inst
  }
}
set core [[block] getCoreArea]
set anchored {}
foreach inst [dict values $added] {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set array [array_of $name]
  if {![dict exists $old_registers $array]} {
    error "eco_edit: no old register of the array $array"
  }
  set siblings [lsort -integer -index 0 [lmap sibling [dict get $old_registers $array] {
    list [expr {abs([index_of [$sibling getName]] - [index_of $name])}] $sibling
  }]]
  set x 0
  set y 0
  set count [expr {min(4, [llength $siblings])}]
  foreach entry [lrange $siblings 0 [expr {$count - 1}]] {
    lassign [[lindex $entry 1] getLocation] sibling_x sibling_y
    incr x $sibling_x
    incr y $sibling_y
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  dict set anchored $name 1
}

dict for {name buffer} $repeater_of {
  [dict get $added $name] setLocation {*}[[[block] findInst $buffer] getLocation]
  dict set anchored $name 1
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst [dict values $added] {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set places [pin_places $inst]
    if {![llength $places]} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  }
}

# Each old signal is taken from the copy nearest its new load, since the
# registers that drive it stand far off behind repair buffers (the reset
# register's tree reaches from the east edge to the ingest unit).
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![dict exists $::added [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

set retapped 0
foreach cell $eco_cells {
  lassign $cell name master kind pins
  set inst [dict get $added [expr {$kind eq "register" ? [db_name $name] : "$prefix$name"}]]
  set here [location [$inst findITerm [lindex $pins 0]]]
  set taps {}
  foreach {pin ref} $pins {
    if {[lindex $ref 0] eq "pin"} {
      lappend taps $pin
    }
  }
  if {$kind eq "register"} {
    lappend taps SE
  }
  foreach pin $taps {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set best $net
    set best_distance [distance $here [driver_place $net]]
    foreach copy [buffered_copies $net] {
      set place [driver_place $copy]
      if {[llength $place] && [distance $here $place] < $best_distance} {
        set best $copy
        set best_distance [distance $here $place]
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
note "$retapped inputs taken from a nearer buffered copy"

# clock: each new register joins the leaf of the nearest register on the
# same gate, or on the free clock
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return clk
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [regsub {\.u_icg.*$} [$driver getName] {}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set sinks_of {}
set root_of_net {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $added [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_of_net [$net getName]]} {
    dict set root_of_net [$net getName] [clock_root $net]
  }
  dict lappend sinks_of [dict get $root_of_net [$net getName]] $inst
}

foreach {name gate} $eco_clocks {
  set root [regsub {\.u_icg$} $gate {}]
  if {![dict exists $sinks_of $root]} {
    error "eco_edit: no register found on the clock of $gate"
  }
  set inst [dict get $added [db_name $name]]
  set here [location [$inst findITerm CLK]]
  set nearest {}
  foreach sink [dict get $sinks_of $root] {
    set away [distance $here [location [$sink findITerm CLK]]]
    if {$nearest eq "" || $away < $nearest_distance} {
      set nearest $sink
      set nearest_distance $away
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  note "clock: $name on [$leaf getName] ([llength [$leaf getITerms]] pins), beside [$nearest getName]"
}

# scan: each new register goes into a chain right after the nearest old scan
# register whose output drives the next SI pin directly
foreach cell $eco_cells {
  lassign $cell name master kind pins
  if {$kind ne "register"} {
    continue
  }
  set inst [dict get $added [db_name $name]]
  set here [location [$inst findITerm CLK]]
  set nearest {}
  foreach candidate [[block] getInsts] {
    if {![string match SDFH* [[$candidate getMaster] getName]] || [dict exists $added [$candidate getName]]} {
      continue
    }
    set away [distance $here [location [$candidate findITerm QN]]]
    if {$nearest ne "" && $away >= $nearest_distance} {
      continue
    }
    set next {}
    foreach iterm [[[$candidate findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next ne ""} {
      set nearest $candidate
      set nearest_distance $away
      set nearest_next $next
    }
  }
  # The scan input comes through a buffer, because the register beside it in
  # the chain is a few microns away and the shift path had 3.4 ps of hold at
  # FF in the first route.
  set output [[$nearest findITerm QN] getNet]
  set delay [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${prefix}scan_buffer_[dict size $added]]
  dict set added [$delay getName] $delay
  $delay setLocation {*}[$inst getLocation]
  set delayed [odb::dbNet_create [block] [$delay getName]_out]
  [$delay findITerm A] connect $output
  [$delay findITerm Y] connect $delayed
  [$inst findITerm SI] connect $delayed
  $nearest_next disconnect
  $nearest_next connect [[$inst findITerm QN] getNet]
  note "scan: $name after [$nearest getName], before [[$nearest_next getInst] getName]"
}

# legalization of the new cells alone
foreach inst [[block] getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set targets {}
foreach inst [dict values $added] {
  $inst setPlacementStatus PLACED
  dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
set moves {}
dict for {name inst} $added {
  lappend moves [microns [distance [dict get $targets $name] [$inst getLocation]]]
}
note [format "legalization moved new cells by %.2f um at most, %.2f um on average" \
  [tcl::mathfunc::max {*}$moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}]]

# Fillers go back where no new cell stands. A filler under a new cell is
# replaced by fillers of its flavour in the sites that the cell leaves free.
proc fill_gap {x0 x1 y flavour orient} {
  foreach cell {FILLER FILLERxp5} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
    set width [$master getWidth]
    while {$x0 + $width <= $x1} {
      set inst [odb::dbInst_create [block] $master "${::prefix}FILLER_${y}_$x0"]
      $inst setOrient $orient
      $inst setLocation $x0 $y
      $inst setPlacementStatus PLACED
      lappend ::fill_added [$inst getName]
      incr x0 $width
    }
  }
  if {$x0 != $x1} {
    error "eco_edit: a gap of [expr {$x1 - $x0}] dbu at $x0 $y cannot be filled"
  }
}

set taken {}
set fill_added {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set height [[[ord::get_db] findMaster $master] getHeight]
  set covers {}
  foreach inst [dict values $added] {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      lappend covers [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $covers]} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    continue
  }
  lappend taken $name
  regexp {_(L|R|SL)$} $master -> flavour
  set free $x
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover left right
    if {$left > $free} {
      fill_gap $free [expr {min($left, $x + $width)}] $y $flavour $orient
    }
    set free [expr {max($free, $right)}]
  }
  if {$free < $x + $width} {
    fill_gap $free [expr {$x + $width}] $y $flavour $orient
  }
}
note "fillers removed under new cells: [llength $taken] ([join $taken { }])"
note "fillers added beside new cells: [llength $fill_added]"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

note "[dict size $added] cells added in all"
set changed {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
set handle [open $stage_dir/changed_nets.txt w]
puts $handle [join [lsort $changed] \n]
close $handle
note "[llength $changed] nets with changed pins"

# Old wires of the changed nets no longer meet their pins, so they are
# removed, and the global router routes those nets alone.
foreach name $changed {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $stage_dir/reports
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_edit.rpt
set unguided {}
foreach name $changed {
  if {![llength [[[block] findNet $name] getGuides]]} {
    lappend unguided $name
  }
}
note "changed nets without a global route: [llength $unguided] $unguided"
close $report
write_db $stage_dir/1_edit.odb
