source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $stage_dir/$::env(ECO_STAGE).odb
set_parasitics
set ::clock_tree_built 1

# paths from rst_n and into the s_axis_tready register
set register [get_cells {u_ingest.s_axis_tready$_SDFF_PP0_}]
set endpoints [get_pins -of_objects $register -filter "direction == input"]

foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $constraints/eufaula_doa.sdc
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/$::env(ECO_STAGE).spef
  }
  puts "eco2_timing: mode $mode"
  report_corner_slack
  foreach side {max min} {
    report_checks -path_delay $side -from [get_ports rst_n] -group_path_count 4 -format end
    report_checks -path_delay $side -to $endpoints -group_path_count 4 -format end
    report_checks -path_delay $side -from [get_ports rst_n] -to $endpoints -fields {slew cap fanout} -digits 1
  }
}
