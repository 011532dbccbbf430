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

# The clock trunk's rule (flow/scripts/cts.tcl) is three times the minimum
# width on M6 and M7 with twice the minimum spacing, 0.064 um. The layers'
# spacing table asks 0.072 um beside a wire wider than 0.033 um, and the
# router holds a rule net to the rule's own spacing alone: in run
# spares-clean it laid an old net 0.064 um beside the M6 trunk, which the
# sign-off marked. The rule's spacing is raised to the table's value for its
# width before routing. Release 1.0's full route left no such gap, and the
# trunk keeps its cells and places.
set trunk_rule [[block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  puts "spares_route: no clock_trunk rule in the database"
  exit 1
}
foreach name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set rule [$trunk_rule getLayerRule $layer]
  set table [$layer getSpacing [$rule getWidth] 0]
  if {[$rule getSpacing] < $table} {
    puts "spares_route: clock_trunk spacing on $name [microns [$rule getSpacing]] -> [microns $table] um, the table's value for its width [microns [$rule getWidth]] um"
    $rule setSpacing $table
  }
}

file mkdir $stage_dir/reports
detailed_route -no_pin_access -output_drc $stage_dir/reports/2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $stage_dir/reports/2_route_antennas.rpt

write_db $stage_dir/2_route.odb
