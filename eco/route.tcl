source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $stage_dir/1_access.odb

# The router's first passes keep the old wires, but they still take in the
# pins that an old wire touches inside their window, and they stop (DRT-1231)
# on a pin whose access points all lie outside it. The scan enable pin of the
# scan flops is a 1 um bar on M2, which the old wires touch anywhere along
# its length, so every scan enable net loses its wires and is routed again
# from its guides. Any other pin that stops an attempt is listed for the next.
proc reroute {net reason} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ::rerouted
    puts "eco_route: [$net getName] routed again ($reason)"
  }
}
set rerouted 0
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      reroute $net "scan enable"
    }
  }
}
if {[file exists $stage_dir/route_unblock.txt]} {
  set handle [open $stage_dir/route_unblock.txt]
  foreach pin [split [string trim [read $handle]] \n] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[[block] findInst $inst_name] findITerm $pin_name]
    reroute [$iterm getNet] "no access point at $pin"
  }
  close $handle
}
puts "eco_route: $rerouted old nets routed again"

file mkdir $stage_dir/reports
detailed_route -no_pin_access -output_drc $stage_dir/reports/2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $stage_dir/reports/2_route_antennas.rpt

write_db $stage_dir/2_route.odb
