source [file dirname [info script]]/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design eufaula_doa
read_sdc $constraints/eufaula_doa.sdc

# Every DFFHQN becomes its scan twin after the floorplan, so the core is
# sized with the twin's area.
set cell_area 0.0
set memory_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the starting utilization, die 2:1 wide
set margin $core_margin
set core_target [expr {($cell_area + $memory_area) / $utilization}]
set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_target))) / 4}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set margin_x [expr {round(($die_width - $core_width) / 2 * 1000) / 1000.0}]
set die_width [expr {$core_width + 2 * $margin_x}]

puts [format "floorplan: cells %.1f um2, memories %.1f um2" $cell_area $memory_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# memory row
# A memory's signal pins stand in one column of 24 nm on its pin edge. Where an
# M5 track crossed that column, detailed routing stopped on the pins with
# DRT-0255, and where none did, the pins routed. So each memory moves toward
# its channel by up to one M5 pitch, until the column lies midway between two
# tracks. The M4 supply pins cross the memory, so the grid's vias still land.
set m5_grid [[block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
proc clear_of_m5_tracks {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set column [$iterm getBBox]
      break
    }
  }
  set phase [expr {([$column xMin] - $::m5_origin) % $::m5_pitch}]
  set clear [expr {($::m5_pitch - ([$column xMax] - [$column xMin])) / 2}]
  if {[$inst getOrient] in {R0 MX}} {
    return [expr {-(($phase - $clear) % $::m5_pitch)}]
  }
  return [expr {($clear - $phase) % $::m5_pitch}]
}

# All ten stand flush with the north edge in data-flow order. Their pins are on
# the west edge of the master, so pairs stand back to back (R0 then MY) and
# every pin edge faces a channel.
set core [[block] getCoreArea]
set x [expr {[microns [$core xMin]] + $edge_channel}]
set top [microns [$core yMax]]
set index 0
foreach name $memory_order {
  set matches {}
  foreach inst [memory_instances] {
    if {[regexp [memory_pattern $name] [string map {\\ {}} [$inst getName]]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: [llength $matches] memories match [memory_pattern $name]"
  }
  set inst [lindex $matches 0]
  set master [$inst getMaster]
  if {[$master getName] ne [dict get $memory_master_of $name]} {
    error "floorplan: [$inst getName] is a [$master getName]"
  }
  set orient [expr {$index % 2 ? "MY" : "R0"}]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu [expr {$top - $height}]]
  set shift [clear_of_m5_tracks $inst]
  $inst setLocation [expr {[dbu $x] + $shift}] [dbu [expr {$top - $height}]]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-28s %-20s %s at %.3f %.3f, %d nm off the tracks" \
    [$inst getName] [$master getName] $orient $x [expr {$top - $height}] $shift]
  set x [expr {$x + $width}]
  if {$index % 2} {
    set next [lindex $memory_order [expr {$index + 1}]]
    set regfiles [expr {[string match fakeregfile* [$master getName]] +
      ($next ne "" && [string match fakeregfile* [dict get $memory_master_of $next]])}]
    set x [expr {$x + ($regfiles == 2 ? $regfile_channel : $pair_channel)}]
  }
  incr index
}
if {[llength [memory_instances]] != [llength $memory_order]} {
  error "floorplan: [llength [memory_instances]] memories in the netlist, [llength $memory_order] planned"
}

# M4 tracks through the memory pins
# The memories' M4 pins lie at a multiple of 48 nm plus 60 nm from their
# origin, which put them 30 nm off the platform's M4 tracks. M4 is on-grid
# only, so the router reached every pin by a via from M5 or M3, and the vias
# of neighbouring register-file pins broke the end-of-line rules. The M4
# tracks are laid again through the pins, which all share one offset.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [[block] findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set pin_offsets {}
foreach inst [memory_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      dict set pin_offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $m4_pitch}] [$inst getName]
    }
  }
}
if {[dict size $pin_offsets] != 1} {
  error "floorplan: memory pins at [dict size $pin_offsets] offsets from the M4 pitch"
}
set m4_offset [lindex [dict keys $pin_offsets] 0]
lassign [$m4_grid getGridPatternX 0] m4_x_origin m4_x_count m4_x_pitch
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [microns $m4_x_origin] -x_pitch [microns $m4_x_pitch] \
  -y_offset [microns $m4_offset] -y_pitch [microns $m4_pitch]
puts [format "floorplan: M4 tracks at %d nm plus multiples of %d nm, %d nm from the platform's" \
  $m4_offset $m4_pitch [expr {$m4_offset - $m4_origin}]]

odb::dbDoubleProperty_create [block] starting_cell_area $cell_area

write_stage 2_1_floorplan
