source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/units.tcl
read_db $stage_dir/6_final.odb
set dbu [[block] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# the layers of a net's wire, vias' bottom layers included
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} {
      dict set layers [$layer getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

set unit_of [unit_of_instances [block]]

# every standard cell of the block, the spares aside
set cells [open $::env(SPARE_CELLS) w]
puts $cells "x_um,y_um,region"
set spares {}
set row_cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[string match spare_* $name] && ![string match spare_FILLER* $name]} {
    lappend spares $inst
    continue
  }
  lassign [centre $inst] x y
  set region [dict get $unit_of $inst]
  puts $cells [format "%.3f,%.3f,%s" $x $y $region]
  dict lappend row_cells [[$inst getBBox] yMin] [list $x $region]
}
close $cells

# Each spare's region is that of the nearest cell of release 1.1 in its row.
set map [open $::env(SPARE_MAP) w]
puts $map "name,kind,master,x_um,y_um,cluster,region,tie_net,tie_layers"
foreach inst $spares {
  set name [$inst getName]
  regexp {^spare_c(\d+)_(.+)_\d+$} $name -> cluster kind
  lassign [centre $inst] x y
  set tie {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_*_out [$net getName]]} {
      set tie [$net getName]
    }
  }
  set layers {}
  if {$tie ne ""} {
    set layers [join [wire_layers [[block] findNet $tie]] " "]
  }
  set region {}
  set best {}
  set row [[$inst getBBox] yMin]
  if {[dict exists $row_cells $row]} {
    foreach item [dict get $row_cells $row] {
      lassign $item other_x other_region
      set away [expr {abs($other_x - $x)}]
      if {$best eq "" || $away < $best} {
        set best $away
        set region $other_region
      }
    }
  }
  puts $map [format "%s,%s,%s,%.3f,%.3f,%d,%s,%s,%s" $name $kind [[$inst getMaster] getName] $x $y \
    [scan $cluster %d] $region $tie $layers]
}
close $map
puts "spare_map: [llength $spares] spares written to $::env(SPARE_MAP)"
