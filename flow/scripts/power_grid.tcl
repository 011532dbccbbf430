source [file dirname [info script]]/common.tcl
read_stage 2_4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 and M2 and straps on M9 (vertical), with a via stack wherever a
# strap crosses a rail. M3 to M7 are left to signals. The M9 straps carry the
# block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Over the memory row a VDD and VSS pair of M9 straps stands on every memory,
# to reach its M4 supply pins, and in every channel, to reach the short rails
# there. East of the row the pairs repeat every 21.6 um.
set core [[block] getCoreArea]
set core_x [microns [$core xMin]]
set pair_width 0.8
set pair_spacing 0.8
proc add_pair {centre} {
  add_pdn_stripe -grid core -layer M9 -width $::pair_width -spacing $::pair_spacing \
    -offset [expr {$centre - $::core_x - $::pair_width - $::pair_spacing / 2}] -pitch 1000 -number_of_straps 1
}
set edges {}
foreach inst [memory_instances] {
  set box [$inst getBBox]
  lappend edges [list [microns [$box xMin]] [microns [$box xMax]]]
}
set previous $core_x
foreach edge [lsort -real -index 0 $edges] {
  lassign $edge left right
  if {$left - $previous > 2.0} {
    add_pair [expr {($previous + $left) / 2}]
  }
  add_pair [expr {($left + $right) / 2}]
  set previous $right
}
set east [expr {$previous + $edge_channel - $core_x}]
set count [expr {int(([microns [$core xMax]] - $core_x - $east - 4.0) / 21.6) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset $east -number_of_straps $count

# The last VSS strap of the 21.6 um pattern stood 17.7 um from the east
# edge, where VSS dropped 2.48%, so the edge gets a pair of its own.
add_pair [expr {[microns [$core xMax]] - 3.0}]

# via stacks
# At the default cut pitch the V6 cuts stand 34 nm apart (45 nm needed) and
# the V8 cuts 38 nm (57 nm needed). A stack as wide as its strap also leaves
# an M7 pad over the 640 nm limit and blocks every M3 and M5 track under it.
# Each stack is therefore five cuts wide, which is ample for the 25 uA that a
# rail draws from it. The deck also forbids pads whose width is an even
# multiple of the layer's width: at 114 nm the M5 pads were 480 nm wide and at
# 120 nm the M7 pads 512 nm, so the pitch is 116 nm.
set stack_pitch {0.116 0.116}
set stack_columns 5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_pitch -max_columns $stack_columns

# The M8 straps (horizontal) are a grid of their own, because in the core
# grid pdngen takes them for the layer that the rails must reach (PDN-0179).
# Each strap is centred on a rail of its own net and is narrow enough to
# leave the neighbouring rails' stacks clear, so that the rail's stacks join
# it to the M9 straps and no stack of the other net crosses it. Straps 1.6 um
# wide had shorted 2,520 stack pads of the other net. They stop short of the
# memory row, where an M8 strap of one net would block the stacks from the
# other net's M4 pins to M9.
set row_bottom [microns [$core yMax]]
foreach inst [memory_instances] {
  set row_bottom [expr {min($row_bottom, [microns [[$inst getBBox] yMin]])}]
}
set mesh_pitch [expr {40 * $row_height}]
set mesh_width 0.4
set mesh_offset [expr {8 * $row_height}]
set mesh_spacing [expr {19 * $row_height - $mesh_width}]
set mesh_span [expr {2 * $mesh_width + $mesh_spacing + $keep_out}]
set mesh_count [expr {int(($row_bottom - [microns [$core yMin]] - $mesh_offset - $mesh_span) / $mesh_pitch) + 1}]
define_pdn_grid -name mesh -starts_with GROUND
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -number_of_straps $mesh_count
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $stack_pitch

# memory pins
define_pdn_grid -name memories -macro -cells $memory_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $stack_pitch -max_columns $stack_columns

pdngen

# Where a rail's stack passes through an M8 strap, its V8 cuts land inside
# the strap's own M8 to M9 array at another pitch, and the cuts of the two
# arrays overlap. The stack's cuts give way there, and the strap carries the
# rail to M9.
proc stack_v8_inside_mesh {net} {
  set arrays {}
  set stacks {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || ![string match via8_9_* [[$box getBlockVia] getName]]} {
        continue
      }
      if {[$box getDY] > [dbu 0.3]} {
        lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend stacks $box
      }
    }
  }
  set inside {}
  foreach box $stacks {
    foreach array $arrays {
      lassign $array x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend inside $box
        break
      }
    }
  }
  return $inside
}
foreach name {VDD VSS} {
  set inside [stack_v8_inside_mesh [[block] findNet $name]]
  foreach box $inside {
    odb::dbSBox_destroy $box
  }
  puts "power grid: [llength $inside] $name stack cuts on V8 removed inside the M8 arrays"
}

write_stage 2_floorplan
