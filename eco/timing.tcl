source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $stage_dir/$::env(ECO_STAGE).odb
set_parasitics
set ::clock_tree_built 1

# the new registers and the ports that they drive
set registers {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {_upper|detection_number\\\[[456]\\\]|m_axis_tdata\\\[1[345]\\\]} $name]} {
    lappend registers [get_cells $name]
  }
}
set inputs [get_pins -of_objects $registers -filter "direction == input"]
set ports [get_ports {m_axis_tdata[13] m_axis_tdata[14] m_axis_tdata[15]}]

foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $constraints/eufaula_doa.sdc
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/$::env(ECO_STAGE).spef
  }
  puts "eco_timing: mode $mode"
  report_corner_slack
  foreach side {max min} {
    report_checks -path_delay $side -to [concat $inputs $ports] -group_path_count 6 -format end
    report_checks -path_delay $side -from $registers -group_path_count 6 -format end
  }
}
