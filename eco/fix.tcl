source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $stage_dir/2_route.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/2_route.spef
}
report_corner_slack

# slew
# The driver of each net over the slew limit goes to SLVT, a cell of the same
# outline and pins, so every wire stays in place. The router had laid one old
# scan chain net anew beside the changes, and its SI pin read 322.2 ps at SS
# in the sign-off of the first clean build.
proc report_lines {command} {
  sta::redirect_string_begin
  eval $command
  return [split [sta::redirect_string_end] "\n"]
}
set swaps {}
foreach line [report_lines {report_check_types -max_slew -violators}] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      dict set swaps [$inst getName] ${stem}SL
    }
  }
}
dict for {name master} $swaps {
  puts "eco_fix: $name to $master"
  [[block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "eco_fix: [dict size $swaps] drivers to SLVT"
report_check_types -max_slew -violators
report_corner_slack

write_db $stage_dir/3_fix.odb
