# Applies the flavour swaps chosen by eco_vt.tcl to the routed database.
# No router or timer is open here, so every wire stays as the second detailed
# route left it. Each swap must keep the cell's outline and its pins' shapes;
# the stage stops on a swap that does not, and on any net left without wire.
source [file dirname [info script]]/common.tcl
read_db $stage_dir/5_4_eco_route.odb

set db [ord::get_db]
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set in [open $stage_dir/5_5_eco_vt_swaps.txt]
set applied 0
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [[block] findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_vt_apply: cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
      || [pin_shapes $old] ne [pin_shapes $master]} {
    error "eco_vt_apply: $master_name does not share the footprint and pins of [$old getName] ($name)"
  }
  if {![$inst swapMaster $master]} {
    error "eco_vt_apply: swapping $name to $master_name failed"
  }
  incr applied
}
close $in
puts "eco_vt_apply: $applied cells swapped"

# every signal net with two or more pins keeps a wire
set bare {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  error "eco_vt_apply: [llength $bare] nets have no wire: [lrange $bare 0 9]"
}

write_stage 5_5_eco_vt
