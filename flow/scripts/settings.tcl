# floorplan
set utilization 0.54
set row_height 0.27
set site_width 0.054
set core_margin [expr {4 * $row_height}]
set memory_order {snap0 snap1 lagmap mat0 mat1 vec0 vec1 steer0 steer1 steer2}
set memory_master_of {
  snap0 fakeram7_256x32 snap1 fakeram7_256x32 lagmap fakeram7_256x32
  mat0 fakeregfile_128x64 mat1 fakeregfile_128x64 vec0 fakeregfile_128x64 vec1 fakeregfile_128x64
  steer0 fakeram_256x64 steer1 fakeram_256x64 steer2 fakeram_256x64
}
# Memories are found by instance name after flat synthesis. The steering
# memories stand in a generate loop of the scan unit (g_steer[k]).
proc memory_pattern {name} {
  if {[regexp {^steer(\d)$} $name -> index]} {
    return "(^|\[./\])(u_$name|g_steer\\\[$index\\\]\[./\]u_macro)\[./\]u_macro\$"
  }
  return "(^|\[./\])u_$name\[./\]u_macro\$"
}
# 5.0 um and a little over the M5 pitch (48 nm), since the floorplan moves a
# memory by up to one pitch toward its channel
set edge_channel 5.05
# A regfile puts 210 pins at 0.144 um on its pin edge, against 75 and 139 on
# the RAMs, so the two channels where regfiles face each other (mat0 to mat1,
# vec0 to vec1) are twice as wide. At 6 um they held 1,400 of the router's
# markers at its fifth pass.
set pair_channel 6.0
set regfile_channel 12.0
set keep_out [expr {4 * $row_height}]
set tap_distance 25

# Unit regions as fractions of the core, {x0 y0 x1 y1} from its lower-left
# corner. Free area is what the memories and their keep-outs leave, and each
# region's cells must stay within region_budget of it at the floorplan.
set region_budget 0.60
set regions {
  ingest        {0.000 0.000 0.046 1.000}
  covariance    {0.046 0.000 0.108 1.000}
  lag_gather    {0.108 0.000 0.655 0.264}
  lanes         {0.108 0.264 0.655 0.497}
  jacobi        {0.108 0.497 0.420 1.000}
  scan          {0.420 0.497 0.678 1.000}
  cordic        {0.678 0.497 0.909 1.000}
  result        {0.909 0.497 1.000 1.000}
  matrix_build  {0.655 0.000 0.824 0.497}
  source_select {0.824 0.000 1.000 0.248}
  control       {0.824 0.248 1.000 0.497}
}
set unit_prefixes {
  ingest u_ingest covariance u_covariance lanes g_lane lag_gather u_lag_gather
  matrix_build u_matrix_build jacobi u_jacobi cordic u_cordic
  source_select u_source_select scan u_scan result u_result
}

# bit-slice array
set slice_x 30.0
set slice_column_pitch 1.4
set slice_row_pitch [expr {4 * $row_height}]
set slice_sum_bits 42
set slice_product_bits 33
set slice_accumulators 18

# placement
set place_density 0.62

# Only the result unit is held in its region during global placement, so that
# the result stream's registers stand beside their pins. The placer takes a
# region as its bounding box and places cells over the memories and the
# bit-slice registers inside it, so regions that hold either stay unfenced.
set fenced_regions {result}

# setup repair at placement, against ideal clocks
set placement_setup_margin 20
set placement_repair_passes 10

# scan
set scan_chains 8

# routing
set signal_layers {M2 M7}
set supply_layers {M1 M2 M8 M9}
