source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $::env(ECO2_START)
set_parasitics
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

set report [open $stage_dir/edit.txt w]
set dbu [[block] getDbUnitsPerMicron]

proc note {text} {
  puts "eco2_edit: $text"
  puts $::report $text
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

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

# every cell stays, so the change is read from the nets' pins
set start_pins {}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# the s_axis_tready register and the rst_n port
set register [[block] findInst {u_ingest.s_axis_tready$_SDFF_PP0_}]
if {$register eq "NULL"} {
  error "eco2_edit: no s_axis_tready register"
}
set data_pin [$register findITerm D]
set next_state [$data_pin getNet]
set reset_net [[[block] findBTerm rst_n] getNet]
note "register [$register getName] ([[$register getMaster] getName]) at [um [lindex [center $register] 0]] [um [lindex [center $register] 1]] um, D on [$next_state getName]"
note "rst_n net [$reset_net getName]: [net_pins $reset_net]"

# Spares are free while their output is open. Each is taken from the
# nearest point, so the gate pair stands beside the register and the
# buffers along the way from the pin.
proc free_spare {master point} {
  set best {}
  set best_distance 0
  foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[[$inst findITerm Y] getNet] ne "NULL" || [dict exists $::taken [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2_edit: no free $master"
  }
  dict set ::taken [$best getName] 1
  return $best
}
set taken {}
set flavour L
set nand [free_spare NAND2x1_ASAP7_75t_$flavour [center $register]]
set inverter [free_spare INVx2_ASAP7_75t_$flavour [center $nand]]

# The pin's net drives the first stage from the pin's side, and a buffer
# every 90 um or so carries rst_n to the gate pair, about 250 um west.
set pin_box [[lindex [[[block] findBTerm rst_n] getBPins] 0] getBBox]
set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lassign $pin_point pin_x pin_y
lassign [center $nand] nand_x nand_y
set span [expr {abs($pin_x - $nand_x) + abs($pin_y - $nand_y)}]
set stages [expr {max(1, round(double($span) / (90 * $dbu)))}]
set buffers {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set fraction [expr {$stage == 0 ? 0.0 : double($stage) / $stages}]
  set point [list [expr {round($pin_x + ($nand_x - $pin_x) * $fraction)}] [expr {round($pin_y + ($nand_y - $pin_y) * $fraction)}]]
  lappend buffers [free_spare BUFx2_ASAP7_75t_$flavour $point]
}

# Spares and their tie nets are dont_touch, which refuses every connection,
# so the chosen spares lose it for good and the tie nets for the edit.
set tie_nets {}
foreach inst [concat $buffers [list $nand $inverter]] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      dict set tie_nets [$net getName] $net
      $iterm disconnect
    }
  }
  lassign [center $inst] x y
  note "spare [$inst getName] ([[$inst getMaster] getName]) at [um $x] [um $y] um"
}

# rst_n through the buffers
set source $reset_net
set index 0
foreach buffer $buffers {
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create [block] eco2_rst_n_$index]
  [$buffer findITerm Y] connect $source
  incr index
}

# D = rst_n & next state, as a NAND2 and an inverter
[$nand findITerm A] connect $next_state
[$nand findITerm B] connect $source
set low [odb::dbNet_create [block] eco2_tready_clear_n]
[$nand findITerm Y] connect $low
[$inverter findITerm A] connect $low
set gated [odb::dbNet_create [block] eco2_tready_next]
$data_pin disconnect
[$inverter findITerm Y] connect $gated
$data_pin connect $gated

dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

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
note "[llength $changed] nets with changed pins: [lsort $changed]"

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

# estimate of the new paths on the global routes, at the slow corner
close $report
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -through [get_pins [$nand getName]/Y] \
  -group_path_count 2 -fields {slew cap fanout} -digits 1 > $stage_dir/reports/edit_paths.rpt
report_checks -path_delay min -corner ff -through [get_pins [$nand getName]/Y] \
  -group_path_count 2 -digits 1 >> $stage_dir/reports/edit_paths.rpt
puts [exec cat $stage_dir/reports/edit_paths.rpt]
write_db $stage_dir/1_edit.odb
