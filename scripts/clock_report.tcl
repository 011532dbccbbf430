set root $::env(PROJECT_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_DB)
set mode $::env(MODE)
set corner $::env(CORNER)
set tap_pattern $::env(CLOCK_TAPS)
set memory_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}

set failures 0
proc report {ok text} {
  puts "clock_report $::mode $::corner: [expr {$ok ? {pass} : {FAIL}}]: $text"
  if {!$ok} {
    incr ::failures
  }
}
proc figure {ok limit text} {
  if {$::corner eq "SS"} {
    report $ok "$text (limit $limit)"
  } else {
    puts "clock_report $::mode $::corner: $text"
  }
}
proc give_up {text} {
  report 0 $text
  exit 1
}

if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  give_up "no corner $corner or mode $mode"
}
if {![file readable $database]} {
  give_up "cannot read $database"
}

# technology, cells and one corner's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
# The memories have a typical view only, which serves at every corner.
foreach master $memory_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $database
if {[info exists ::env(CHECK_CASE)]} {
  puts "clock_report $mode $corner: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# The SDC takes the mode from SIGNOFF_MODE, and clock_tree_built makes its
# port budgets count from the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/flow/constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  give_up "time unit is [sta::unit_scale time] s, not 1 ps"
}

# parasitics
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  give_up "no clk port or net in $database"
}
set clock_net [$clock_port getNet]
if {[$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # Timing sees the extracted wires only once they are read back as SPEF;
  # without that the tree was timed with ideal wires.
  set spef [file join [file dirname [info script]] .. build clock_report_[pid].spef]
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  # Before routing, clock wires are estimated on M5 rather than at the
  # platform's 51 ohm/um, which is far above the layers the tree uses.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report $mode $corner: $database, parasitics $parasitics"

proc pin_number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "[get_full_name $pin] has no $property ($value)"
  }
  return $value
}

# clock network from the port, through buffers, inverters and gates
set sinks {}
set tree_pins {}
set tree_cells {}
set visited {}
set nets [get_nets -quiet [$clock_net getName]]
if {![llength $nets]} {
  give_up "no net on the clk port"
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    lappend tree_pins $pin
    if {$master in $memory_masters || ([get_property $pin is_register_clock] && ![string match ICG* $master])} {
      lappend sinks $pin
      continue
    }
    dict set tree_cells [get_full_name $cell] $pin
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend tree_pins $output
      foreach next [get_nets -quiet -of_objects $output] {
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
}
if {![llength $sinks]} {
  give_up "no register or memory clock pin is reached from clk"
}

# insertion and skew at the sinks
set latest 0.0
set latest_pin ""
set flop_sum 0.0
set flop_count 0
set middle {}
foreach pin $sinks {
  set late [pin_number $pin arrival_max_rise]
  set early [pin_number $pin arrival_min_rise]
  dict set middle $pin [expr {($late + $early) / 2}]
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $memory_masters} {
    set flop_sum [expr {$flop_sum + [dict get $middle $pin]}]
    incr flop_count
  }
}
set values [dict values $middle]
set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
set memory_count [expr {[llength $sinks] - $flop_count}]
figure [expr {$latest <= 350}] 350 [format "insertion %.1f ps at %s" $latest $latest_pin]
figure [expr {$skew <= 80}] 80 [format "skew %.1f ps over %d flops and %d memory clock pins" $skew $flop_count $memory_count]

# taps of the scripted trunk
set taps {}
foreach cell [get_cells -quiet $tap_pattern] {
  set name [get_full_name $cell]
  if {[dict exists $tree_cells $name]} {
    set pin [dict get $tree_cells $name]
    dict set taps $name [expr {([pin_number $pin arrival_max_rise] + [pin_number $pin arrival_min_rise]) / 2}]
  }
}
if {![dict size $taps]} {
  report 0 "no clock tree instance matches the tap pattern $tap_pattern"
} else {
  set values [dict values $taps]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  figure [expr {$spread <= 15}] 15 [format "%d taps arrive from %.1f to %.1f ps, spread %.1f ps" [dict size $taps] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread]
}

# slew at every pin of the tree
set worst_slew 0.0
set worst_slew_pin ""
set over 0
foreach pin $tree_pins {
  set slew [pin_number $pin slew_max]
  if {$slew > 60} {
    incr over
    if {$over <= 10} {
      puts [format "clock_report %s %s: slew %.1f ps at %s" $mode $corner $slew [get_full_name $pin]]
    }
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
report [expr {!$over}] [format "slew %.1f ps at %s, worst of %d clock pins, %d over 60 ps" \
  $worst_slew $worst_slew_pin [llength $tree_pins] $over]

# port registers against the mean flop arrival
# scan_en reaches every scan flop, so its fanout is left to the skew figure.
set mean [expr {$flop_sum / $flop_count}]
set port_registers {}
foreach port [get_ports -quiet {s_axis_* m_axis_* rst_n scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell] {
      if {[dict exists $middle $clock_pin]} {
        dict set port_registers $clock_pin [get_full_name $port]
      }
    }
  }
}
if {![dict size $port_registers]} {
  report 0 "no register found on a port path"
} else {
  set worst 0.0
  set worst_pin ""
  set outside 0
  dict for {pin port} $port_registers {
    set offset [expr {[dict get $middle $pin] - $mean}]
    if {abs($offset) > 47} {
      incr outside
      if {$outside <= 10} {
        puts [format "clock_report %s %s: %+.1f ps at %s (%s)" $mode $corner $offset [get_full_name $pin] $port]
      }
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  report [expr {!$outside}] [format "%d port registers, worst %+.1f ps from the mean %.1f ps at %s, %d beyond 47 ps" \
    [dict size $port_registers] $worst $mean $worst_pin $outside]
}

exit [expr {$failures ? 1 : 0}]
