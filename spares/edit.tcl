source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $::env(SPARES_START)
set_parasitics
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPARES_SPEF)

set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

set prefix spare_
set report [open $stage_dir/edit.txt w]
set dbu [[block] getDbUnitsPerMicron]

proc note {text} {
  puts "spares_edit: $text"
  puts $::report $text
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Distances are Manhattan, as a wire runs. Clusters are planned within 22 um
# of every cell, which leaves 8 um of the 30 um bar for their own spread.
set bar [expr {30 * $dbu}]
set plan_bar [expr {22 * $dbu}]
set bin [expr {2 * $dbu}]
set free_bin [expr {2 * $dbu}]

# kinds, in half clusters of ten gates
set half_a {INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1}
set half_b {INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 XNOR2x1}
set flavour L
set flop_master SDFHx1_ASAP7_75t_$flavour
set tie_master TIELOx1_ASAP7_75t_$flavour
set buffer_master BUFx2_ASAP7_75t_$flavour
set tie_loads 8

# the layout of release 1.1 stays
set start_status {}
set start_place {}
foreach inst [[block] getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [$inst getLocation]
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
set start_pins {}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# fillers come out and go back after legalization, except where a spare
# stands
set fillers {}
foreach inst [[block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
note "[llength $fillers] fillers taken out"

# cells per 2 um bin, and used area per 4 um bin
set core [[block] getCoreArea]
set cells_in {}
set flops_in {}
set cell_count 0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [center $inst] x y
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict incr cells_in $key
  if {[string match SDFH* [$master getName]]} {
    incr flop_count
    dict incr flops_in $key
  }
}
note "$cell_count standard cells, $flop_count registers"

# A free bin lies inside the core and clear of every memory by 0.5 um,
# which leaves bins in each channel between memories, and has at least a
# third of its area free. Bins count from the core's corner.
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$dbu / 2}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set used_in {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    lassign [center $inst] x y
    dict incr used_in [list [expr {($x - [$core xMin]) / $free_bin}] [expr {($y - [$core yMin]) / $free_bin}]] \
      [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set free_bins {}
for {set bx 0} {($bx + 1) * $free_bin <= [$core dx]} {incr bx} {
  for {set by 0} {($by + 1) * $free_bin <= [$core dy]} {incr by} {
    set x0 [expr {[$core xMin] + $bx * $free_bin}]
    set y0 [expr {[$core yMin] + $by * $free_bin}]
    set clear 1
    foreach box $macro_boxes {
      lassign $box mx0 my0 mx1 my1
      if {$x0 < $mx1 && $x0 + $free_bin > $mx0 && $y0 < $my1 && $y0 + $free_bin > $my0} {
        set clear 0
        break
      }
    }
    set used [expr {[dict exists $used_in [list $bx $by]] ? [dict get $used_in [list $bx $by]] : 0}]
    if {$clear && 3 * $used <= 2 * $free_bin * $free_bin} {
      lappend free_bins [list [expr {$x0 + $free_bin / 2}] [expr {$y0 + $free_bin / 2}]]
    }
  }
}
note "[llength $free_bins] free bins of 2 um"

proc nearest_free {place} {
  set best {}
  foreach candidate $::free_bins {
    set away [distance $place $candidate]
    if {$best eq "" || $away < $best_distance} {
      set best $candidate
      set best_distance $away
    }
  }
  return $best
}

# cluster centres: a 12 x 6 grid over the core, each moved to the nearest
# free bin, then one more beside the cell farthest from any centre until
# every cell lies within the planning bar
set centres {}
set columns 12
set grid_rows 6
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {[$core xMin] + ($i + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($j + 0.5) * [$core dy] / $grid_rows}]
    set centre [nearest_free [list [expr {round($x)}] [expr {round($y)}]]]
    if {[lsearch -exact $centres $centre] < 0} {
      lappend centres $centre
    }
  }
}
set grid_count [llength $centres]
while 1 {
  set worst {}
  dict for {key count} $cells_in {
    lassign $key bx by
    set place [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
    set nearest {}
    foreach centre $centres {
      set away [distance $place $centre]
      if {$nearest eq "" || $away < $nearest} {
        set nearest $away
      }
    }
    if {$worst eq "" || $nearest > $worst_distance} {
      set worst $place
      set worst_distance $nearest
    }
  }
  if {$worst_distance <= $plan_bar} {
    break
  }
  set centre [nearest_free $worst]
  if {[lsearch -exact $centres $centre] >= 0} {
    error "spares_edit: no free bin brings the cell at [um [lindex $worst 0]] [um [lindex $worst 1]] within the bar"
  }
  lappend centres $centre
}
note "[llength $centres] clusters: $grid_count on the grid, [expr {[llength $centres] - $grid_count}] added for cover; planned distance [um $worst_distance] um at most"

# cells and registers closest to each centre set its share
set share_cells [lrepeat [llength $centres] 0]
set share_flops [lrepeat [llength $centres] 0]
dict for {key count} $cells_in {
  lassign $key bx by
  set place [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
  set nearest 0
  set nearest_distance {}
  set index 0
  foreach centre $centres {
    set away [distance $place $centre]
    if {$nearest_distance eq "" || $away < $nearest_distance} {
      set nearest $index
      set nearest_distance $away
    }
    incr index
  }
  lset share_cells $nearest [expr {[lindex $share_cells $nearest] + $count}]
  if {[dict exists $flops_in $key]} {
    lset share_flops $nearest [expr {[lindex $share_flops $nearest] + [dict get $flops_in $key]}]
  }
}

# one half cluster and one register each, the rest by share (largest
# remainder): about 1% of the cells and of the registers
proc apportion {total shares} {
  set count [llength $shares]
  set extra [expr {$total - $count}]
  set sum [tcl::mathop::+ {*}$shares]
  set result {}
  set remainders {}
  set index 0
  foreach share $shares {
    set exact [expr {double($extra) * $share / $sum}]
    lappend result [expr {1 + int($exact)}]
    lappend remainders [list $index [expr {$exact - int($exact)}]]
    incr index
  }
  set left [expr {$total - [tcl::mathop::+ {*}$result]}]
  foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
    set index [lindex $item 0]
    lset result $index [expr {[lindex $result $index] + 1}]
  }
  return $result
}
set halves [apportion [expr {round(0.01 * $cell_count / 10)}] $share_cells]
set flops [apportion [expr {round(0.01 * $flop_count)}] $share_flops]
note "[tcl::mathop::+ {*}$halves] half clusters ([expr {10 * [tcl::mathop::+ {*}$halves]}] gates) and [tcl::mathop::+ {*}$flops] registers"

# new cells, laid out about each centre for legalization
set added {}
set cluster_of {}
set kind_of {}
set kind_count {}
proc add_cell {cluster kind master place} {
  set stem "${::prefix}c[format %02d $cluster]_$kind"
  dict incr ::kind_count $stem
  set name "${stem}_[expr {[dict get $::kind_count $stem] - 1}]"
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares_edit: cannot create $name ($master)"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  dict set ::added $name $inst
  dict set ::cluster_of $name $cluster
  dict set ::kind_of $name $kind
  return $inst
}

set cluster 0
foreach centre $centres half_count $halves flop_count_here $flops {
  set members {}
  for {set half 0} {$half < $half_count} {incr half} {
    foreach gate [expr {$half % 2 ? $half_b : $half_a}] {
      lappend members [list [string tolower [regsub {x[0-9p]+$} $gate {}]] ${gate}_ASAP7_75t_$flavour]
    }
  }
  for {set flop 0} {$flop < $flop_count_here} {incr flop} {
    lappend members [list flop $flop_master] [list scan_buffer $buffer_master]
  }
  set inputs 0
  foreach member $members {
    set master [[ord::get_db] findMaster [lindex $member 1]]
    foreach mterm [$master getMTerms] {
      set kind [lindex $member 0]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && $kind ne "scan_buffer" && \
          ($kind ne "flop" || [$mterm getName] eq "D")} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]

  # ties spread through the members, rows of about 3 um around the centre
  set ordered {}
  set step [expr {max(1, [llength $members] / $ties)}]
  set placed_ties 0
  set index 0
  foreach member $members {
    if {$index % $step == 0 && $placed_ties < $ties} {
      lappend ordered [list tie $tie_master]
      incr placed_ties
    }
    lappend ordered $member
    incr index
  }
  while {$placed_ties < $ties} {
    lappend ordered [list tie $tie_master]
    incr placed_ties
  }
  set row_width [expr {3 * $dbu}]
  set row_height_dbu [expr {round($row_height * $dbu)}]
  set area 0
  foreach member $ordered {
    set master [[ord::get_db] findMaster [lindex $member 1]]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set row_count [expr {max(1, int(ceil(2.0 * $area / $row_width / $row_height_dbu)))}]
  lassign $centre cx cy
  set x [expr {$cx - $row_width / 2}]
  set row 0
  foreach member $ordered {
    lassign $member kind master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$x + [$master getWidth] > $cx + $row_width / 2} {
      set x [expr {$cx - $row_width / 2}]
      incr row 2
    }
    set y [expr {$cy + ($row - $row_count / 2) * $row_height_dbu}]
    add_cell $cluster $kind $master_name [list [expr {round($x)}] [expr {round($y)}]]
    set x [expr {$x + [$master getWidth]}]
  }
  incr cluster
}
note "[dict size $added] cells added before the ties are made"

# legalization of the spares alone
foreach inst [[block] getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set targets {}
dict for {name inst} $added {
  dict set targets $name [$inst getLocation]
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
  lappend moves [distance [dict get $targets $name] [$inst getLocation]]
}
note [format "legalization moved spares by %s um at most, %.2f um on average" \
  [um [tcl::mathfunc::max {*}$moves]] [expr {[tcl::mathop::+ {*}$moves] / double([llength $moves]) / $dbu}]]
set moved_old 0
dict for {name place} $start_place {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    incr moved_old
  }
}
if {$moved_old} {
  error "spares_edit: legalization moved $moved_old cells of release 1.1"
}

# ties: every input goes to the nearest tie cell of its cluster that has room
set tie_nets {}
dict for {name inst} $added {
  if {[dict get $kind_of $name] eq "tie"} {
    set net [odb::dbNet_create [block] ${name}_out]
    [$inst findITerm L] connect $net
    dict set tie_nets $name [list $inst $net 0]
  }
}
proc tie_input {iterm} {
  set cluster [dict get $::cluster_of [[$iterm getInst] getName]]
  set here [center [$iterm getInst]]
  set best {}
  dict for {name tie} $::tie_nets {
    lassign $tie inst net loads
    if {[dict get $::cluster_of $name] != $cluster || $loads >= $::tie_loads} {
      continue
    }
    set away [distance $here [center $inst]]
    if {$best eq "" || $away < $best_distance} {
      set best $name
      set best_distance $away
    }
  }
  if {$best eq ""} {
    error "spares_edit: no tie with room in cluster $cluster for [[$iterm getInst] getName]"
  }
  lassign [dict get $::tie_nets $best] inst net loads
  $iterm connect $net
  dict set ::tie_nets $best [list $inst $net [expr {$loads + 1}]]
}
dict for {name inst} $added {
  set kind [dict get $kind_of $name]
  if {$kind in {tie scan_buffer}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin ne "D"} {
      continue
    }
    tie_input $iterm
  }
}

# Spare registers: each joins the chain link of the nearest old scan
# register, and takes the clock leaf of the register after it in the chain
# when that leaf is gated and has room in its slew, so it is clocked only
# while that unit works. Where no gated leaf is near, the nearest free leaf
# with room serves. On the leaf of the register before it, a spare whose next
# register was clocked 31 ps later missed hold by 0.3 ps at FF, since the
# spare's output drives nothing but that scan input. The old link's skew now
# falls on the spare's scan input, which comes through a buffer as in ECO 1.
set leaf_slew_limit 57.0
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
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
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set links {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $added [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend links [list $inst $iterm [center $inst]]
    }
  }
}
note "[llength $links] chain links of one register to the next"

set leaf_report [open $stage_dir/spare_leaves.txt w]
set used_links {}
dict for {name inst} $added {
  if {[dict get $kind_of $name] ne "flop"} {
    continue
  }
  set here [center $inst]
  set candidates {}
  foreach link $links {
    lappend candidates [list [distance $here [lindex $link 2]] $link]
  }
  set chosen {}
  set fallback {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 199] {
    lassign $candidate away link
    lassign $link previous next_si
    if {[dict exists $used_links [$previous getName]]} {
      continue
    }
    set leaf [[[$next_si getInst] findITerm CLK] getNet]
    set root [leaf_root $leaf]
    set slew [leaf_slew $leaf]
    if {$root eq "" || $slew > $leaf_slew_limit} {
      continue
    }
    if {$root ne "free"} {
      set chosen [list $previous $next_si $leaf $root $slew $away]
      break
    }
    if {$fallback eq ""} {
      set fallback [list $previous $next_si $leaf $root $slew $away]
    }
  }
  if {$chosen eq ""} {
    set chosen $fallback
  }
  if {$chosen eq ""} {
    error "spares_edit: no clock leaf with room near $name"
  }
  lassign $chosen previous next_si leaf root slew away
  dict set used_links [$previous getName] 1

  set cluster [dict get $cluster_of $name]
  set buffer {}
  dict for {other candidate} $added {
    if {[dict get $kind_of $other] eq "scan_buffer" && [dict get $cluster_of $other] == $cluster && \
        [[$candidate findITerm A] getNet] eq "NULL"} {
      set buffer $candidate
      break
    }
  }
  set output [[$previous findITerm QN] getNet]
  set delayed [odb::dbNet_create [block] "[$buffer getName]_out"]
  set spare_output [odb::dbNet_create [block] "${name}_qn"]
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $delayed
  [$inst findITerm SI] connect $delayed
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  [$inst findITerm CLK] connect $leaf
  $next_si disconnect
  $next_si connect $spare_output
  [$inst findITerm QN] connect $spare_output
  set line [format "%s leaf %s (gate %s, %d pins, %.1f ps at SS), after %s, before %s, %s um away" \
    $name [$leaf getName] $root [llength [$leaf getITerms]] $slew [$previous getName] \
    [[$next_si getInst] getName] [um $away]]
  puts $leaf_report $line
  note "scan: $line"
}
close $leaf_report

# Spares and their tie nets are dont_touch, so that repair leaves them
# alone and later scripts find them. Connections, supplies included, are
# made first, since a dont_touch instance refuses them: global_connect left
# the supply pins of all 1,688 spares open in the first build.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
dict for {name inst} $added {
  $inst setDoNotTouch 1
}
dict for {name tie} $tie_nets {
  [lindex $tie 1] setDoNotTouch 1
}

# Fillers go back where no spare stands. A filler under a spare is
# replaced by fillers of its flavour in the sites that the spare leaves free.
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
    error "spares_edit: a gap of [expr {$x1 - $x0}] dbu at $x0 $y cannot be filled"
  }
}

set spares_by_row {}
dict for {name inst} $added {
  set box [$inst getBBox]
  dict lappend spares_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken 0
set fill_added {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set covers {}
  if {[dict exists $spares_by_row $y]} {
    foreach span [dict get $spares_by_row $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        lappend covers $span
      }
    }
  }
  if {![llength $covers]} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    continue
  }
  incr taken
  regexp {_(L|R|SL)$} $master -> filler_flavour
  set free $x
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover left right
    if {$left > $free} {
      fill_gap $free [expr {min($left, $x + $width)}] $y $filler_flavour $orient
    }
    set free [expr {max($free, $right)}]
  }
  if {$free < $x + $width} {
    fill_gap $free [expr {$x + $width}] $y $filler_flavour $orient
  }
}
note "fillers removed under spares: $taken; fillers added beside them: [llength $fill_added]"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# the spare list, for the map
set handle [open $stage_dir/spares.txt w]
dict for {name inst} $added {
  lassign [center $inst] x y
  set tie {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${prefix}*_tie_*_out [$net getName]]} {
      set tie [$net getName]
    }
  }
  puts $handle [list $name [dict get $kind_of $name] [[$inst getMaster] getName] [um $x] [um $y] [dict get $cluster_of $name] $tie]
}
close $handle
set index 0
foreach centre $centres half_count $halves flop_count_here $flops share $share_cells {
  note [format "cluster %02d at %s %s um: %d gates, %d registers, %d cells nearest" \
    $index [um [lindex $centre 0]] [um [lindex $centre 1]] [expr {10 * $half_count}] $flop_count_here $share]
  incr index
}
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
