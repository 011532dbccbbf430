# Routing keep-outs beside the register files' pin columns
#
# A register file has 210 pins on M4 at 0.144 um along one edge. Left free,
# the detailed router reaches each pin with a via straight to M5 or M3 beside
# the column, and the vias of neighbouring pins break the end-of-line rules of
# those vertical layers against each other (1,368 of 1,871 markers in run
# route-channels). Blocking M3 and M5 for a strip outside the column makes
# every pin leave on M4 first, so that its via lands where the router can
# stagger it against its neighbours'.

# width of the strip outside the pin edge, and its margin along the column, um
set regfile_keepout_width 1.0
set regfile_keepout_margin 0.5
set regfile_keepout_layers {M3 M5}

proc regfile_keepouts {} {
  set tech [ord::get_db_tech]
  set width [dbu $::regfile_keepout_width]
  set margin [dbu $::regfile_keepout_margin]
  set count 0
  foreach inst [memory_instances] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
      continue
    }
    set x_min ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {$x_min eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
      } else {
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
      }
    }
    # The pins lie on the edge that the orientation turns outwards: the west
    # edge for R0 and MX, the east edge for MY and R180.
    if {[$inst getOrient] in {R0 MX}} {
      set x1 [expr {$x_min - $width}]
      set x2 $x_max
    } else {
      set x1 $x_min
      set x2 [expr {$x_max + $width}]
    }
    foreach name $::regfile_keepout_layers {
      odb::dbObstruction_create [block] [$tech findLayer $name] \
        $x1 [expr {$y_min - $margin}] $x2 [expr {$y_max + $margin}]
      incr count
    }
    puts [format "keep-out: %s pins x %.3f to %.3f, y %.3f to %.3f" [$inst getName] \
      [microns $x1] [microns $x2] [microns $y_min] [microns $y_max]]
  }
  if {$count == 0} {
    error "regfile_keepouts: no register file found"
  }
  return $count
}
