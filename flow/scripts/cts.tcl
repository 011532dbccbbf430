source [file dirname [info script]]/common.tcl
read_stage 3_place

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set centre_x [expr {$core_x0 + $core_width / 2}]
set centre_y [expr {$core_y0 + $core_height / 2}]

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

# A tree buffer that would land on a memory or its keep-out is pulled south
# of the memory row. Its branch is then shorter than its twins, which the
# tap spread shows.
set memory_boxes {}
foreach inst [memory_instances] {
  set box [$inst getBBox]
  lappend memory_boxes [list [expr {[microns [$box xMin]] - $keep_out}] [expr {[microns [$box yMin]] - $keep_out}] \
    [expr {[microns [$box xMax]] + $keep_out}] [microns [$box yMax]]]
}
proc clear_of_memories {x y} {
  foreach box $::memory_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {$y0 - 2 * $::row_height}]
    }
  }
  return [list $x $y]
}

proc add_buffer {name cell x y input} {
  lassign [clear_of_memories $x $y] x y
  set inst [odb::dbInst_create [block] [master $cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # a net named as its driver would clash with it in the Verilog netlist
  set output [odb::dbNet_create [block] ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# sinks of clk and of the unit gates
set clock_net [[[block] findBTerm clk] getNet]
set unit_gates {}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend unit_gates $inst
  } else {
    lappend free_sinks $iterm
  }
}

# memory clock pins
# They leave the gated nets now and get a gate copy and buffers of their own
# once the leaf trees are built. Built together with the flops, the memories
# got a tree of their own and were clocked far too early.
set memory_clocks {}
foreach inst [memory_instances] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set gated_net [$iterm getNet]
      lappend pins $iterm
      $iterm disconnect
    }
  }
  lappend memory_clocks [list $inst [[$gated_net getFirstOutput] getInst] $gated_net $pins]
}

# trunk
# The first buffer stands at the clk pin, since the port's own driver is
# weak. The rest divide the way to the core centre into steps of about
# 65 um. Steps of 45 um added a buffer delay each and pushed the taps past
# 230 ps at SS.
set tree_cell BUFx16f_ASAP7_75t_SL
set pin_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [$pin_box xMin]]
set pin_y [microns [$pin_box yMin]]
set trunk_length [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]
set trunk_steps [expr {int(ceil($trunk_length / 65.0))}]
set trunk_nets {}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set net $clock_net
for {set step 0} {$step < $trunk_steps} {incr step} {
  set fraction [expr {double($step) / $trunk_steps}]
  set x [expr {$pin_x + $fraction * ($centre_x - $pin_x) - 4.0}]
  set y [expr {$pin_y + $fraction * ($centre_y - $pin_y)}]
  set net [add_buffer clock_trunk_$step $tree_cell $x $y $net]
  lappend trunk_nets $net
}
set net [add_buffer clock_root $tree_cell $centre_x $centre_y $net]
lappend trunk_nets $net
puts [format "cts: trunk %.1f um from (%.1f, %.1f) in %d buffers" $trunk_length $pin_x $pin_y [expr {$trunk_steps + 1}]]

# H-tree
# Four levels split in x, y, x and y, which leaves sixteen taps at the centres
# of a 4 x 4 grid over the core. The third level has no buffers: its 32 um
# branches and the 16 um ones below them are driven from the second level,
# which takes one buffer delay (about 20 ps at SS) off every sink.
set nodes [list [list $net $centre_x $centre_y]]
set levels {{x 0.25 1} {y 0.25 1} {x 0.125 0} {y 0.125 1}}
set level 0
foreach step $levels {
  lassign $step axis share buffered
  incr level
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node input x y
    foreach side {-1 1} {
      if {$axis eq "x"} {
        set child_x [expr {$x + $side * $share * $core_width}]
        set child_y $y
      } else {
        set child_x $x
        set child_y [expr {$y + $side * $share * $core_height}]
      }
      set output $input
      if {$buffered} {
        set name [expr {$level == [llength $levels] ? "clock_tap_$index" : "clock_h${level}_$index"}]
        set output [add_buffer $name $tree_cell $child_x $child_y $input]
        if {$level < [llength $levels]} {
          lappend trunk_nets $output
        }
      }
      lappend next [list $output $child_x $child_y]
      incr index
    }
  }
  set nodes $next
}
set taps $nodes

proc nearest_tap {x y} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach tap $::taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# registers of a tap in groups
# The tree builder gives up to about 100 registers two levels of buffers and
# more of them three, which clocked them 30 to 40 ps later. The registers of
# each tap and gate are cut into strips of at most branch_limit, across the
# longer side of their box.
set branch_limit 96
proc split_loads {loads limit} {
  set count [llength $loads]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts < 2} {
    return [list $loads]
  }
  set placed {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    lappend placed [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 1 : 2}]
  set size [expr {($count + $parts - 1) / $parts}]
  set groups {}
  set group {}
  foreach entry [lsort -real -index $axis $placed] {
    lappend group [lindex $entry 0]
    if {[llength $group] == $size} {
      lappend groups $group
      set group {}
    }
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# free flops to their taps
# They hang on a buffer of their own at each tap, which stands in for the
# delay of the unit gates on the gated branches.
set clock_nets {}
set free_groups {}
foreach iterm $free_sinks {
  dict lappend free_groups [nearest_tap {*}[iterm_location $iterm]] $iterm
}
dict for {tap loads} $free_groups {
  lassign [lindex $taps $tap] tap_net x y
  set part 0
  foreach group [split_loads $loads $branch_limit] {
    set name [expr {$part ? "clock_free_${tap}_$part" : "clock_free_$tap"}]
    set net [add_buffer $name BUFx4_ASAP7_75t_SL $x $y $tap_net]
    foreach iterm $group {
      $iterm connect $net
    }
    lappend clock_nets $net
    incr part
  }
}

# unit gates, one copy for each tap and group
# A gate whose registers fall under several taps, or into several groups, is
# cloned once for each, with the same enables, so that every leaf tree starts
# below its own tap. Each copy stands part of the way from its tap to the centre of
# its registers. At the centre, the tap nets of up to 20 gates carried 72 ps
# of slew. At 0.35 of the way the tap nets are nearly a third shorter than
# halfway, and crowded tap nets are split further below.
set gate_share 0.35
set gate_count 0
set gate_cell ICGx4_ASAP7_75t_SL
foreach gate $unit_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [nearest_tap {*}[iterm_location $iterm]] $iterm
    }
  }
  set parts {}
  dict for {tap loads} $groups {
    set part 0
    foreach group [split_loads $loads $branch_limit] {
      lappend parts [list [expr {$part ? "_tap${tap}_$part" : "_tap$tap"}] $tap $group]
      incr part
    }
  }
  set largest ""
  set most 0
  foreach entry $parts {
    if {[llength [lindex $entry 2]] > $most} {
      set most [llength [lindex $entry 2]]
      set largest [lindex $entry 0]
    }
  }
  foreach entry $parts {
    lassign $entry suffix tap loads
    if {$suffix eq $largest} {
      set copy $gate
      $copy swapMaster [master $gate_cell]
      set net $gated_net
    } else {
      set copy [odb::dbInst_create [block] [master $gate_cell] "[$gate getName]$suffix"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create [block] "[$gated_net getName]$suffix"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [iterm_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [lindex $taps $tap] tap_net tap_x tap_y
    set x [expr {$tap_x + $gate_share * ($sum_x / [llength $loads] - $tap_x)}]
    set y [expr {$tap_y + $gate_share * ($sum_y / [llength $loads] - $tap_y)}]
    lassign [clear_of_memories $x $y] x y
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    set clk_pin [$copy findITerm CLK]
    if {[$clk_pin getNet] ne "NULL"} {
      $clk_pin disconnect
    }
    $clk_pin connect [lindex $taps $tap 0]
    lappend clock_nets $net
    incr gate_count
  }
}
puts "cts: [llength $free_sinks] free flops and [llength $unit_gates] unit gates under [llength $taps] taps, $gate_count gates after cloning"

# trunk routing rule
# Three times the minimum width: the deck forbids an even multiple of the
# minimum width on M6 and M7 (M6.W.3 and M7.W.3 marked the double-width
# trunk of run route-grid 10 and 2 times).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M6 M7} {
  lappend widths $layer [expr {3 * [microns [[$tech findLayer $layer] getWidth]]}]
  lappend spacings $layer [expr {2 * [microns [[$tech findLayer $layer] getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# leaf trees
# The platform estimates clock wire at 51 ohm/um, far above M5 and the
# layers the tree is routed on.
detailed_placement
set_wire_rc -clock -layer M5
configure_cts_characterization -max_slew 45
set clock_names {}
foreach net $clock_nets {
  lappend clock_names [$net getName]
}
clock_tree_synthesis -clk_nets [join $clock_names] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -apply_ndr none -repair_clock_nets

# arrivals on the built tree
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]

proc register_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found $iterm
      } else {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# A buffer between a driver and all of its loads, which delays the branch
# below it by one stage.
set delay_count 0
proc add_delay {output} {
  set net [$output getNet]
  set box [[$output getInst] getBBox]
  set name clock_delay_$::delay_count
  incr ::delay_count
  set inst [odb::dbInst_create [block] [master BUFx4_ASAP7_75t_SL] $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set delayed [odb::dbNet_create [block] ${name}_out]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
}

# branch levelling
# The tree builder balances each gate copy's tree on its own, so a copy with
# one register or two levels of buffers ends 40 to 80 ps ahead of those with
# three. Every branch more than half a buffer delay ahead of the mean arrival
# at the registers gets a buffer behind its gate, until none is.
set level_margin 10
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set branches {}
  set sum 0.0
  set count 0
  foreach net $clock_nets {
    set pins [register_pins $net]
    if {![llength $pins]} {
      continue
    }
    set mean [mean_arrival $pins]
    lappend branches [list $net $mean]
    set sum [expr {$sum + $mean * [llength $pins]}]
    incr count [llength $pins]
  }
  set target [expr {$sum / $count}]
  set delayed 0
  foreach branch $branches {
    lassign $branch net mean
    if {$mean < $target - $level_margin} {
      add_delay [$net getFirstOutput]
      incr delayed
    }
  }
  puts [format "cts: round %d, mean arrival %.1f ps, %d of %d branches delayed" $round $target $delayed [llength $branches]]
  if {!$delayed} {
    break
  }
}

# memory clock pins on gate copies of their own
# Each memory gets a copy of its unit gate halfway from the nearest tap to the
# memory's south end, and each clock pin a buffer beside it. Copies are then
# delayed like the branches above until they meet the mean arrival.
set memory_gates {}
set index 0
foreach entry $memory_clocks {
  set number [llength $memory_gates]
  lassign $entry memory gate gated_net pins
  set box [$memory getBBox]
  lassign [clear_of_memories [microns [[[lindex $pins 0] getBBox] xMin]] [microns [$box yMin]]] x y
  set tap [nearest_tap $x $y]
  lassign [lindex $taps $tap] tap_net tap_x tap_y
  lassign [clear_of_memories [expr {($x + $tap_x) / 2}] [expr {($y + $tap_y) / 2}]] x y
  set copy [odb::dbInst_create [block] [master $gate_cell] "[$gate getName]_memory$number"]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  $copy setLocation [dbu $x] [dbu $y]
  $copy setPlacementStatus PLACED
  [$copy findITerm CLK] connect $tap_net
  set net [odb::dbNet_create [block] "[$gated_net getName]_memory$number"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach iterm $pins {
    set pin_box [$iterm getBBox]
    set x [microns [$pin_box xMin]]
    if {abs($x - [microns [$box xMin]]) < abs($x - [microns [$box xMax]])} {
      set x [expr {[microns [$box xMin]] - $keep_out - 1.0}]
    } else {
      set x [expr {[microns [$box xMax]] + $keep_out}]
    }
    set y [expr {min([microns [$pin_box yMin]], [microns [$core yMax]] - $row_height)}]
    set output [add_buffer clock_memory_$index BUFx8_ASAP7_75t_SL $x $y $net]
    $iterm connect $output
    incr index
  }
  lappend memory_gates $copy
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set delayed 0
  foreach copy $memory_gates {
    set output [$copy findITerm GCLK]
    if {[mean_arrival [register_pins [$output getNet]]] < $target - $level_margin} {
      add_delay $output
      incr delayed
    }
  }
  if {!$delayed} {
    break
  }
}
foreach copy $memory_gates {
  set net [[$copy findITerm GCLK] getNet]
  puts [format "cts: %s at %.1f ps against the mean %.1f ps" [$copy getName] [mean_arrival [register_pins $net]] $target]
}

detailed_placement

# crowded taps
# A tap net with more than tap_limit loads, or more than tap_reach um from
# the tap buffer to its loads in all, is cut into strips, each on a twin of
# the tap buffer at the same spot. With 18 gate copies and a free buffer on
# one BUFx16f, tap 6 reached 64.1 ps of slew at SS once routed. The reach is
# taken on the final placement, since the gate copies pulled into the pockets
# under the register files end up 20 to 35 um up the channels between them
# once the leaf trees are in.
set tap_limit 12
set tap_reach 200
set twin_count 0
set index 0
foreach tap $taps {
  lassign $tap tap_net node_x node_y
  set tap_input [[[$tap_net getFirstOutput] getInst] findITerm A]
  lassign [iterm_location $tap_input] buffer_x buffer_y
  set loads {}
  set reach 0.0
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [iterm_location $iterm] x y
      set reach [expr {$reach + abs($x - $buffer_x) + abs($y - $buffer_y)}]
    }
  }
  set count [llength $loads]
  if {!$count} {
    incr index
    continue
  }
  set parts [expr {max(($count + $tap_limit - 1) / $tap_limit, int(ceil($reach / $tap_reach)))}]
  set part 0
  foreach group [split_loads $loads [expr {($count + $parts - 1) / $parts}]] {
    if {$part} {
      set net [add_buffer clock_tap_${index}_$part $tree_cell $node_x $node_y [$tap_input getNet]]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr twin_count
    }
    incr part
  }
  incr index
}
puts "cts: $twin_count twin tap buffers on taps with more than $tap_limit loads or $tap_reach um of reach"

detailed_placement
check_placement -verbose

# tree figures before repair
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corner_slack
report_design_area

write_stage 4_1_cts
