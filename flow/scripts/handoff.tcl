# One session writes the abstract, netlist and parasitics. Each timing view
# and each flat SDC is written in a session of its own with one corner
# loaded, because with several corners the fast view takes the slow
# clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set final_db $::env(FINAL_DB)
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set constraints $::env(PROJECT_ROOT)/flow/constraints
set memory_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}
set spef $handoff_dir/eufaula_doa.spef
if {$view ni {physical SS FF func shift}} {
  error "handoff: no view $view"
}
file mkdir $handoff_dir

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}

# cells of one corner
# The physical view and the flat SDCs load the slow corner, at which the SDC
# picks the register nearest the mean arrival as its budgets' reference.
set corner [expr {$view in {SS FF} ? $view : "SS"}]
source $platform/liberty_suppressions.tcl
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach master $memory_masters {
  read_liberty $library_dir/$master.lib
}

read_db $final_db
set block [ord::get_db_block]
if {[$block getName] ne "eufaula_doa"} {
  error "handoff: $final_db holds [$block getName], not eufaula_doa"
}

# abstract, netlist and parasitics
if {$view eq "physical"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/eufaula_doa.lef

  # Taps and fillers have no signal pin and no Liberty view, so they are
  # left out as in the sign-off's own netlist.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $handoff_dir/eufaula_doa.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

read_spef $spef
set ::clock_tree_built 1

# flat constraints of one mode
if {$view in {func shift}} {
  set ::SIGNOFF_MODE $view
  read_sdc $constraints/eufaula_doa.sdc
  write_sdc -no_timestamp $handoff_dir/eufaula_doa_$view.sdc
  exit
}

# timing view of one corner, functional mode
# write_timing_model counts the clock port's driver into every arc and a
# data port's driver into its own, so the SDC's set_driving_cell is skipped
# while it is read, and every input gets an ideal edge instead.
set ::SIGNOFF_MODE func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $constraints/eufaula_doa.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_input_transition 0 [all_inputs]
set_propagated_clock [all_clocks]
set clock_slew [get_property [get_ports clk] slew_max]
if {$clock_slew != 0} {
  error "handoff: clk still has a driver ($clock_slew ps at the port)"
}

set library eufaula_doa_[string tolower $view]
write_timing_model -library_name $library -cell_name eufaula_doa $handoff_dir/$library.lib
