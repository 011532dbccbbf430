source [file dirname [info script]]/common.tcl
read_db $stage_dir/5_5_eco_vt.odb

# row fill
# Fillers only, since the kit's decaps carry M1 inside the cell, and placed
# after detailed routing they can land beside a wire's M1 end.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_stage 6_1_fill

# final database
# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v

# final timing
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/6_final.spef
}
report_corner_slack
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
