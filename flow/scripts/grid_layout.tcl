source [file dirname [info script]]/common.tcl
read_db $stage_dir/2_floorplan.odb

# The grid is checked before placement, so the layout keeps only what is
# placed at the floorplan: the memories, the tap and end cells, and the grid.
set removed 0
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "grid layout: $removed unplaced cells left out, [llength [[block] getInsts]] kept"

write_db $stage_dir/2_grid.odb
write_def $stage_dir/2_grid.def
