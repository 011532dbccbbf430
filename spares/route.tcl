source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $stage_dir/1_access.odb

# The router's first passes keep the old wires, but they take in every pin
# that an old wire touches inside their window and stop (DRT-1231) on a pin
# whose access points all lie outside it. In ECO 1 both stops were the 1 um
# M2 scan enable bar of untouched scan registers, and every scan enable net
# was routed again. Here only the scan enable nets with a pin within 10 um
# of a changed net's global route are, and any other pin that stops an
# attempt is listed for the next.
set reach [expr {10 * [[block] getDbUnitsPerMicron]}]
set tile [expr {5 * [[block] getDbUnitsPerMicron]}]
set handle [open $stage_dir/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
set near {}
foreach name $changed {
  foreach guide [[[block] findNet $name] getGuides] {
    set box [$guide getBox]
    for {set x [expr {([$box xMin] - $reach) / $tile}]} {$x <= ([$box xMax] + $reach) / $tile} {incr x} {
      for {set y [expr {([$box yMin] - $reach) / $tile}]} {$y <= ([$box yMax] + $reach) / $tile} {incr y} {
        dict set near [list $x $y] 1
      }
    }
  }
}

set reasons {}
proc reroute {net reason} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict incr ::reasons $reason
    puts "spares_route: [$net getName] routed again ($reason)"
  }
}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]]
  if {[dict exists $near $key]} {
    reroute $net "scan enable near a change"
  }
}
if {[file exists $stage_dir/route_unblock.txt]} {
  set handle [open $stage_dir/route_unblock.txt]
  foreach pin [split [string trim [read $handle]] \n] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[[block] findInst $inst_name] findITerm $pin_name]
    reroute [$iterm getNet] "no access point at a pin"
  }
  close $handle
}
dict for {reason count} $reasons {
  puts "spares_route: $count old nets routed again, $reason"
}

# The clock trunk and H-tree nets carry the rule clock_trunk, 0.096 um wide
# on M6 and M7 (flow/scripts/cts.tcl). The detailed router reads such a
# net's wires from the database at the layer's width of 0.032 um, so it
# takes a gap of 0.064 um beside the trunk for 0.096, where the layers'
# spacing table asks 0.072 (run spares-clean: one old net laid again there,
# the sign-off's only marker; raising the rule's spacing to 0.072 left that
# wire as it was). The router does read a RECT at its drawn size, so for the
# route the rule nets' wires on M6 and M7 are given RECTs at the rule's width,
# as the sign-off's routing check reads them, and afterwards their wires are
# read back as they were. The stage stops if the router changed a rule net.
set trunk_nets {}
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
set trunk_script $::env(PROJECT_ROOT)/spares/trunk_def.py
write_def $stage_dir/2_route_in.def
puts [exec python3 $trunk_script write $stage_dir/2_route_in.def $stage_dir/trunk_wires.def \
  $stage_dir/trunk_rects.def --layers M6 M7]
file delete $stage_dir/2_route_in.def
proc read_trunk {nets path} {
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  read_def -floorplan_initialize $path
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      puts "spares_route: [$net getName] has no wire after reading $path"
      exit 1
    }
  }
}
read_trunk $trunk_nets $stage_dir/trunk_rects.def
puts "spares_route: [llength $trunk_nets] rule nets read with RECTs at the rule's width"

file mkdir $stage_dir/reports
detailed_route -no_pin_access -output_drc $stage_dir/reports/2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $stage_dir/reports/2_route_antennas.rpt

write_def $stage_dir/2_route_out.def
if {[catch {exec python3 $trunk_script compare $stage_dir/2_route_out.def $stage_dir/trunk_rects.def} result]} {
  puts $result
  puts "spares_route: the router changed a rule net"
  exit 1
}
puts $result
file delete $stage_dir/2_route_out.def
read_trunk $trunk_nets $stage_dir/trunk_wires.def
puts "spares_route: rule nets read back with their wires as they were"

write_db $stage_dir/2_route.odb
