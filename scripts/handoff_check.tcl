set check $::env(HANDOFF_CHECK)
set platform $::env(FLOW_HOME)/platforms/asap7
set memory_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}

set failures 0
proc report {ok text} {
  puts "handoff_check $::check: [expr {$ok ? {pass} : {FAIL}}]: $text"
  if {!$ok} {
    incr ::failures
  }
}
proc give_up {text} {
  report 0 $text
  exit 1
}
proc view {name} {
  set file $::env($name)
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "$file is missing or empty"
  }
  return $file
}

proc read_cell_views {corner} {
  # OpenSTA spells the platform's one suppression differently
  if {[info commands suppress_message] ne ""} {
    source $::platform/liberty_suppressions.tcl
  } else {
    suppress_msg 1212
  }
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach master $::memory_masters {
    read_liberty $::platform/lib/NLDM/$master.lib
  }
}

# abstract in OpenROAD
if {$check eq "lef"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef [view HANDOFF_LEF]
  set master [[ord::get_db] findMaster eufaula_doa]
  if {$master eq "NULL"} {
    give_up "no macro eufaula_doa"
  }
  set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $unit}]
  set height [expr {[$master getHeight] / $unit}]
  report [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"

  # Every port of the netlist needs its pin. The input stream's pins are on
  # the west edge, every other signal on the east, and all on M4 or M6.
  set ports {}
  set file [open [view HANDOFF_PORTS]]
  foreach {name direction} [read $file] {
    dict set ports $name $direction
  }
  close $file
  set signals 0
  set misplaced 0
  set supply {}
  foreach pin [$master getMTerms] {
    set name [$pin getName]
    set type [$pin getSigType]
    set layers {}
    set edges {}
    foreach mpin [$pin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        set x0 [expr {[$box xMin] / $unit}]
        set x1 [expr {[$box xMax] / $unit}]
        if {$x0 < 1e-3} {
          lappend edges west
        } elseif {abs($x1 - $width) < 1e-3} {
          lappend edges east
        } else {
          lappend edges inside
        }
      }
    }
    set layers [lsort -unique $layers]
    if {$type in {POWER GROUND}} {
      dict set supply $name [list $layers [llength $edges]]
      continue
    }
    incr signals
    if {![dict exists $ports $name]} {
      puts "handoff_check lef: $name is no port of the netlist"
      incr misplaced
      continue
    }
    set direction [string tolower [$pin getIoType]]
    set edge [expr {[string match s_axis_* $name] ? "west" : "east"}]
    if {$direction ne [dict get $ports $name] || [llength $layers] != 1 || [lindex $layers 0] ni {M4 M6} ||
        [lsort -unique $edges] ne $edge} {
      incr misplaced
      if {$misplaced <= 10} {
        puts "handoff_check lef: $name is $direction on $layers at the [lsort -unique $edges] edge"
      }
    }
    dict unset ports $name
  }
  report [expr {!$misplaced && ![dict size $ports]}] [format "%d signal pins on their edges, M4 or M6, %d misplaced, %d ports without a pin" \
    $signals $misplaced [dict size $ports]]
  foreach net {VDD VSS} {
    if {![dict exists $supply $net]} {
      report 0 "no $net pin"
    } else {
      lassign [dict get $supply $net] layers shapes
      report [expr {$layers eq "M9" && $shapes > 0}] "$net has $shapes shapes on $layers"
    }
  }

  # obstructions on every layer that the block routes on
  set blocked {}
  foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
  }
  set open {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $blocked $layer]} {
      lappend open $layer
    }
  }
  report [expr {![llength $open]}] [format "obstructions on M1 to M9, outline %.3f x %.3f um%s" $width $height \
    [expr {[llength $open] ? ", none on $open" : ""}]]
  exit [expr {$failures ? 1 : 0}]
}

# netlist in OpenROAD, with the cells' own LEFs
if {$check eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
  }
  read_cell_views SS
  read_verilog [view HANDOFF_NETLIST]
  link_design eufaula_doa
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set memories 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $memory_masters} {
      incr memories
    }
  }
  report [expr {$instances > 0 && $memories == 10}] "$instances instances, $memories memories"

  # port list for the abstract's check
  set file [open $::env(HANDOFF_PORTS) w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      puts $file [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
  }
  close $file
  report [expr {[llength [$block getBTerms]] > 0}] "[llength [$block getBTerms]] ports"
  exit [expr {$failures ? 1 : 0}]
}

# netlist, parasitics and flat SDC of one mode in OpenSTA, slow corner
if {$check eq "timing"} {
  set mode $::env(HANDOFF_MODE)
  set check "timing $mode"
  read_cell_views SS
  read_verilog [view HANDOFF_NETLIST]
  link_design eufaula_doa
  read_spef [view HANDOFF_SPEF]
  read_sdc [view HANDOFF_[string toupper $mode]_SDC]
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
    give_up "time unit is [sta::unit_scale time] s, not 1 ps"
  }

  # Outputs with no load (the tree builder's dummy loads, unread memory bits)
  # have no wire and are listed as unannotated too, so only loaded nets count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $text -> listed names partial]} {
    give_up "cannot parse report_parasitic_annotation: [string range $text 0 200]"
  }
  set names [regexp -all -inline {\S+} $names]
  if {[llength $names] != $listed} {
    give_up "report_parasitic_annotation listed [llength $names] of $listed unannotated drivers"
  }
  set unannotated 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    set loads 0
    if {$pin ne ""} {
      # an open output gives the net NULL
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      }
    }
    if {$pin eq "" || $loads} {
      incr unannotated
      if {$unannotated <= 10} {
        puts "handoff_check $check: $name drives a loaded net without parasitics"
      }
    }
  }
  report [expr {!$unannotated && !$partial}] \
    "$unannotated loaded nets without parasitics ([expr {$listed - $unannotated}] drivers with no load), $partial partly annotated"

  set clocks [llength [all_clocks]]
  set period [expr {$clocks ? [get_property [lindex [all_clocks] 0] period] : 0}]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  report [expr {$clocks == 1 && [string is double -strict $setup] && [string is double -strict $hold]}] \
    [format "clock period %.1f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" $period $setup $hold]
  exit [expr {$failures ? 1 : 0}]
}

# block's timing view in OpenSTA, through a wrapper of its ports
if {$check eq "model"} {
  set library [view HANDOFF_LIB]
  set check "model $::env(HANDOFF_CORNER)"
  read_liberty $library
  set cell [lindex [get_lib_cells -quiet */eufaula_doa] 0]
  if {$cell eq ""} {
    give_up "$library has no cell eufaula_doa"
  }

  set widths {}
  set directions {}
  set file [open [view HANDOFF_PORTS]]
  foreach {name direction} [read $file] {
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} {
      give_up "cannot read port $name"
    }
    set bit [expr {$bit eq "" ? -1 : $bit}]
    dict set widths $base [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit) : $bit}]
    dict set directions $base $direction
  }
  close $file
  set wrapper [file join [file dirname $::env(HANDOFF_PORTS)] wrapper_[pid].v]
  set file [open $wrapper w]
  puts $file "module eufaula_doa_wrapper ([join [dict keys $widths] {, }]);"
  dict for {base top} $widths {
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    puts $file "  [dict get $directions $base] $range$base;"
  }
  set connections [lmap base [dict keys $widths] { format ".%s(%s)" $base $base }]
  puts $file "  eufaula_doa block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design eufaula_doa_wrapper
  file delete $wrapper

  # The views are of the functional mode, where scan_en is held at 0 and
  # has no arc. VDD and VSS appear as plain pins without arcs.
  create_clock -name clk -period 938 [get_ports clk]
  set_propagated_clock [all_clocks]
  set inputs {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend inputs [get_full_name $port]
    }
  }
  set_input_delay 0 -clock clk [get_ports $inputs]
  set_output_delay 0 -clock clk [all_outputs]

  # A pin without an arc reads as unconstrained, and that is a failure.
  proc port_figure {ports property pick} {
    set values {}
    set missing 0
    foreach port $ports {
      set value [get_property $port $property]
      if {![string is double -strict $value] || abs($value) > 1e9} {
        incr missing
        if {$missing <= 10} {
          puts "handoff_check $::check: [get_full_name $port] has no $property"
        }
      } else {
        lappend values $value
      }
    }
    return [list [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "none"}] $missing]
  }
  # OpenSTA crashed on the first pin arrival asked for before timing was
  # updated, so the worst slack is asked for first.
  worst_slack -max
  # Bits 15 to 13 of a result beat are tied to zero (Eufaula-DOA interface,
  # Result beats), so they have no arc.
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells block] -filter "direction == output"] {
    if {[get_full_name $pin] ni {block/m_axis_tdata[13] block/m_axis_tdata[14] block/m_axis_tdata[15]}} {
      lappend outputs $pin
    }
  }
  set data_inputs [get_pins [lmap port $inputs { string cat block/ $port }]]
  lassign [port_figure $outputs arrival_max_rise max] late late_missing
  lassign [port_figure $outputs arrival_min_rise min] early early_missing
  lassign [port_figure $data_inputs slack_max min] setup_slack setup_missing
  lassign [port_figure $data_inputs slack_min min] hold_slack hold_missing
  set missing [expr {$late_missing + $early_missing + $setup_missing + $hold_missing}]
  report [expr {!$missing && [llength $outputs] && [llength $data_inputs]}] \
    [format "%d outputs and %d inputs with arcs, %d without" [llength $outputs] [llength $data_inputs] $missing]
  if {!$missing} {
    puts [format "handoff_check %s: clock to output %.1f to %.1f ps, input setup %.1f ps, input hold %.1f ps" \
      $check $early $late [expr {938 - $setup_slack}] [expr {-$hold_slack}]]
  }
  exit [expr {$failures ? 1 : 0}]
}

give_up "no check $check"
