source [file dirname [info script]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set stage_dir $::env(STAGE_DIR)
set constraints $::env(PROJECT_ROOT)/flow/constraints
set memory_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}

# Slow and fast corners are loaded together, so repair sees both. The
# memories have one typical view, which serves at each corner.
define_corners ss ff
source $platform/liberty_suppressions.tcl
# both corners read the same memory views
suppress_message STA 1140
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {corner tag} {ss SS ff FF} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
}
foreach master $memory_masters {
  read_liberty -corner ss $library_dir/$master.lib
  read_liberty -corner ff $library_dir/$master.lib
}

proc apply_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells $pattern]
  }
}

proc set_parasitics {} {
  source $::platform/setRC.tcl

  # Fitted to the sign-off extraction of run route-tracks (45,891 signal
  # nets, routed length per layer against extracted totals). The platform's
  # values read wire capacitance 4 to 20% low, and the Steiner estimate missed
  # the routing detour, so placement estimates read the worst paths 82 ps
  # better than extraction (16 ps with these).
  set_layer_rc -layer M2 -resistance 3.07728E-02 -capacitance 1.92481E-01
  set_layer_rc -layer M3 -resistance 3.20163E-02 -capacitance 1.66325E-01
  set_layer_rc -layer M4 -resistance 1.82365E-02 -capacitance 1.99756E-01
  set_layer_rc -layer M5 -resistance 1.91569E-02 -capacitance 1.78722E-01
  set_layer_rc -layer M6 -resistance 1.20312E-02 -capacitance 1.89730E-01
  set_layer_rc -layer M7 -resistance 1.26601E-02 -capacitance 1.75877E-01
  set_wire_rc -signal -resistance 3.69399E-02 -capacitance 1.99129E-01
  set_wire_rc -clock -resistance 4.31107E-02 -capacitance 1.53866E-01

  # The platform leaves M8 and M9 without resistance, which stops the
  # power-grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_stage {name} {
  read_db $::stage_dir/$name.odb
  read_sdc $::constraints/eufaula_doa.sdc
  set_parasitics
  apply_dont_use
  set_routing_layers -signal [join $::signal_layers -]
}

proc write_stage {name} {
  write_db $::stage_dir/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc memory_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::memory_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# worst and total negative slack by corner, in ps
proc report_corner_slack {} {
  foreach {scene side check} {ss max setup ss min hold ff max setup ff min hold} {
    set found [sta::find_scene $scene]
    set worst [expr {1e12 * [sta::worst_slack_scene $found $side]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $side]}]
    puts [format "slack: %s %s worst %.1f ps, total %.1f ps" $scene $check $worst $total]
  }
}
