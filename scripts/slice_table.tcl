set root [file normalize [file dirname [info script]]/..]
source $root/flow/scripts/settings.tcl
set database $::env(SLICE_DB)
if {![file readable $database]} {
  puts "slice_table: FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# slice registers by lane and accumulator bank
set groups {}
set unmatched 0
foreach inst [$block getInsts] {
  set x [odb::dbIntProperty_find $inst slice_x]
  set y [odb::dbIntProperty_find $inst slice_y]
  if {$x eq "NULL" || $y eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.result_(re|im)\[} $name -> index]} {
    set group [list lane $index]
  } elseif {[regexp {^u_lag_gather\.g_accumulator\[(\d+)\]\.u_accumulator\.sum_(re|im)\[} $name -> index]} {
    set group [list accumulator $index]
  } else {
    puts "slice_table: $name carries a slice site but belongs to no lane or bank"
    incr unmatched
    continue
  }
  lassign [$inst getLocation] now_x now_y
  set distance [expr {hypot($now_x - [$x getValue], $now_y - [$y getValue]) / $unit}]
  dict lappend groups $group [list [$x getValue] $distance]
}
if {$unmatched || ![dict size $groups]} {
  puts "slice_table: FAIL: [dict size $groups] lanes and banks found, $unmatched registers unmatched"
  exit 1
}

set expected(lane) [expr {2 * $slice_product_bits}]
set expected(accumulator) [expr {2 * $slice_sum_bits}]
set short 0
set array {}
foreach group [lsort -index 0 -decreasing [lsort -index 1 -integer [dict keys $groups]]] {
  lassign $group kind index
  set columns {}
  set worst 0.0
  foreach register [dict get $groups $group] {
    lassign $register x distance
    dict incr columns $x
    dict incr array $x
    set worst [expr {max($worst, $distance)}]
  }
  set count [llength [dict get $groups $group]]
  set per_column [tcl::mathfunc::max {*}[dict values $columns]]
  if {$count != $expected($kind)} {
    incr short
  }
  puts [format "slice_table: %s %d, %d registers in %d columns, at most %d a column, largest displacement %.3f um" \
    $kind $index $count [dict size $columns] $per_column $worst]
}
set counts [dict values $array]
puts [format "slice_table: array, %d registers in %d columns, %d to %d a column" [tcl::mathop::+ {*}$counts] \
  [dict size $array] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
if {$short} {
  puts "slice_table: FAIL: $short lanes or banks without their full register count"
  exit 1
}
