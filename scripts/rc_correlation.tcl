proc fail {message} {
  puts "rc_correlation: ERROR: $message"
  exit 1
}
foreach var {FLOW_HOME PROJECT_ROOT STAGE_DIR DONT_USE_CELLS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { fail "environment variable $var is not set" }
}
proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set spef_file [env_or RC_SPEF $::env(STAGE_DIR)/parasitics/SS.spef]
set odb_file  [env_or RC_ODB $::env(STAGE_DIR)/6_final.odb]
set work_dir  [env_or RC_WORK /tmp/rc_correlation.[pid]]
set path_rows [env_or RC_PATHS 50]
set threads   [env_or RC_THREADS 2]
foreach f [list $spef_file $odb_file $::env(PROJECT_ROOT)/flow/scripts/common.tcl \
             $::env(PROJECT_ROOT)/flow/constraints/eufaula_doa.sdc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl] {
  if {![file readable $f] || [file size $f] == 0} { fail "missing or empty input $f" }
}
file mkdir $work_dir
set t0 [clock seconds]
proc stamp {what} { puts [format "rc_correlation: \[%4d s\] %s" [expr {[clock seconds] - $::t0}] $what] }

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
set_thread_count $threads
read_db $odb_file
set_parasitics
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
# The port budgets count from the built tree's mean arrival (stream_ports.sdc),
# so the tree is declared before the SDC is read, as in the flow's stages. The
# SDC is read once, so that only the parasitics differ between the cases.
set ::clock_tree_built 1
read_sdc $constraints/eufaula_doa.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}
set fit_layers {M2 M3 M4 M5 M6 M7}

# The platform's values, as set_parasitics leaves them (kohm/um, fF/um).
array set orig_r {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02}
array set orig_c {M1 1e-10 M2 1.84542E-01 M3 1.53955E-01 M4 1.89434E-01 M5 1.71593E-01 M6 1.76146E-01 M7 1.47030E-01}
array set via_ohm {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
# check them against the platform file, so that a changed setRC.tcl is noticed
set rc_text [read [set fh [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]]]; close $fh
foreach l $fit_layers {
  if {![regexp "set_layer_rc -layer $l -resistance (\\S+) -capacitance (\\S+)" $rc_text -> r c]} { fail "setRC.tcl has no line for $l" }
  set orig_r($l) $r; set orig_c($l) $c
}
regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> orig_sig_r orig_sig_c
regexp {set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $rc_text -> orig_clk_r orig_clk_c
if {![info exists orig_sig_r] || ![info exists orig_clk_r]} { fail "setRC.tcl has no set_wire_rc -signal/-clock lines" }

# spef reader
# Returns a dict: net name (without escapes) -> {total_cap_fF total_res_ohm}
proc spef_totals {file} {
  if {![file readable $file] || [file size $file] == 0} { fail "missing SPEF $file" }
  set fh [open $file r]
  fconfigure $fh -buffersize 4000000
  set cscale 1000.0; set rscale 1.0
  set state header
  set result {}
  set net ""
  while {[gets $fh line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set key [lindex $line 0]
      switch -- $key {
        *D_NET {
          set id [lindex $line 1]
          if {[info exists map($id)]} { set net $map($id) } else { set net [string map {\\ {}} $id] }
          set cap [expr {[lindex $line 2] * $cscale}]
          set res 0.0
          set state net
        }
        *RES { set state res }
        *CAP - *CONN { set state other }
        *END {
          if {$net ne ""} { dict set result $net [list $cap $res] }
          set net ""; set state other
        }
        *NAME_MAP { set state map }
        *C_UNIT {
          set unit [string toupper [lindex $line 2]]
          set cscale [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0 NF 1e6} $unit]}]
        }
        *R_UNIT {
          set unit [string toupper [lindex $line 2]]
          set rscale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} $unit]}]
        }
        default {
          if {$state eq "map"} {
            set map([lindex $line 0]) [string map {\\ {}} [lindex $line 1]]
          }
        }
      }
    } elseif {$state eq "res" && $line ne ""} {
      set res [expr {$res + [lindex $line 3] * $rscale}]
    }
  }
  close $fh
  return $result
}

# routed wires
stamp "reading routed wires from $odb_file"
set it [odb::dbWirePathItr]
set wpath [odb::dbWirePath]
set wshape [odb::dbWirePathShape]
set routed_nets {}
set clock_nets {}
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [string map {\\ {}} [$net getName]]
  if {[llength [$net getGuides]]} { incr guided }
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets $name 1 }
  $it begin $wire
  while {[$it getNextPath $wpath]} {
    while {[$it getNextShape $wshape]} {
      set s [$wshape cget -shape]
      if {[$s isVia]} {
        set v [$s getTechVia]
        if {$v eq "NULL"} { set v [$s getVia] }
        set cut V[string range [[$v getBottomLayer] getName] 1 end]
        incr vias($name,$cut)
      } else {
        set l [[$s getTechLayer] getName]
        set len($name,$l) [expr {[info exists len($name,$l)] ? $len($name,$l) + [$s getLength] : [$s getLength]}]
      }
    }
  }
  lappend routed_nets $name
}
if {[llength $routed_nets] < 100} { fail "only [llength $routed_nets] nets carry routed wires in $odb_file" }
if {$guided < 100} { fail "$odb_file carries no global-route guides ($guided nets)" }
# Clock nets: the database marks them, else the timer's clock network.
if {[dict size $clock_nets] == 0} {
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "output"} {
      foreach n [get_nets -quiet -of_objects $pin] { dict set clock_nets [string map {\\ {}} [get_full_name $n]] 1 }
    }
  }
}
if {[dict size $clock_nets] == 0} { fail "found no clock nets" }
foreach name $routed_nets {
  set best ""; set most -1; set total 0.0
  foreach l $layers {
    if {![info exists len($name,$l)]} { set len($name,$l) 0 }
    set len($name,$l) [expr {double($len($name,$l)) / $dbu}]
    set total [expr {$total + $len($name,$l)}]
    if {$len($name,$l) > $most} { set most $len($name,$l); set best $l }
  }
  set len($name,all) $total
  set major($name) $best
  set viar 0.0
  foreach {cut ohm} [array get via_ohm] {
    if {[info exists vias($name,$cut)]} { set viar [expr {$viar + $vias($name,$cut) * $ohm}] }
  }
  set via_r($name) $viar
}
stamp "[llength $routed_nets] routed nets ([dict size $clock_nets] clock), $guided with guides"

stamp "reading $spef_file"
set spef [spef_totals $spef_file]
set matched {}
foreach name $routed_nets { if {[dict exists $spef $name]} { lappend matched $name } }
if {[llength $matched] < 0.9 * [llength $routed_nets]} {
  fail "the SPEF names only [llength $matched] of [llength $routed_nets] routed nets"
}
stamp "[dict size $spef] nets in the SPEF, [llength $matched] matched to routed nets"

# timing
proc ss_slacks {} {
  set result {}
  foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    dict set result [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]
  }
  if {[dict size $result] == 0} { fail "the timer found no setup paths at ss" }
  return $result
}
proc estimate {mode label} {
  set file $::work_dir/$label.spef
  # with several corners the estimate writes one file a corner, <name>_<corner>.spef
  set ss_file $::work_dir/${label}_ss.spef
  file delete $file $ss_file $::work_dir/${label}_ff.spef
  estimate_parasitics -$mode -spef_file $file
  if {[file exists $ss_file]} { set file $ss_file }
  if {![file exists $file] || [file size $file] == 0} { fail "estimate_parasitics -$mode wrote no SPEF" }
  set ::est($label) [spef_totals $file]
  if {[dict size $::est($label)] < 0.9 * [llength $::matched]} { fail "estimate $label covers only [dict size $::est($label)] nets" }
  set ::slack($label) [ss_slacks]
  puts "rc_correlation: $label"
  report_corner_slack
  stamp "estimate $label done"
}

# 1. the flow's estimates, as in the stages that use them
#    placement: post_cts_repair.tcl (set_parasitics, set_wire_rc -clock -layer M5)
set_wire_rc -clock -layer M5
estimate placement pl_flow
#    global routing: global_route.tcl (set_parasitics)
set_parasitics
estimate global_routing grt_flow

# least squares
# Solves (A^T A) x = A^T y by Gaussian elimination with partial pivoting.
proc solve {n ata aty} {
  for {set i 0} {$i < $n} {incr i} {
    set p $i
    for {set k [expr {$i + 1}]} {$k < $n} {incr k} {
      if {abs([lindex $ata $k $i]) > abs([lindex $ata $p $i])} { set p $k }
    }
    if {abs([lindex $ata $p $i]) < 1e-12} { fail "singular fit (column $i)" }
    if {$p != $i} {
      set row [lindex $ata $i]; lset ata $i [lindex $ata $p]; lset ata $p $row
      set v [lindex $aty $i]; lset aty $i [lindex $aty $p]; lset aty $p $v
    }
    for {set k [expr {$i + 1}]} {$k < $n} {incr k} {
      set f [expr {[lindex $ata $k $i] / [lindex $ata $i $i]}]
      for {set j $i} {$j < $n} {incr j} { lset ata $k $j [expr {[lindex $ata $k $j] - $f * [lindex $ata $i $j]}] }
      lset aty $k [expr {[lindex $aty $k] - $f * [lindex $aty $i]}]
    }
  }
  set x [lrepeat $n 0.0]
  for {set i [expr {$n - 1}]} {$i >= 0} {incr i -1} {
    set s [lindex $aty $i]
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} { set s [expr {$s - [lindex $ata $i $j] * [lindex $x $j]}] }
    lset x $i [expr {$s / [lindex $ata $i $i]}]
  }
  return $x
}
# fit y(net) = sum_l x_l * len(net,l) over the given nets; which: cap or res
proc fit_layers {nets which} {
  set n [llength $::fit_layers]
  set ata [lrepeat $n [lrepeat $n 0.0]]
  set aty [lrepeat $n 0.0]
  foreach name $nets {
    lassign [dict get $::spef $name] c r
    set y [expr {$which eq "cap" ? $c : $r - $::via_r($name)}]
    set row {}
    foreach l $::fit_layers { lappend row $::len($name,$l) }
    for {set i 0} {$i < $n} {incr i} {
      set li [lindex $row $i]
      if {$li == 0} continue
      lset aty $i [expr {[lindex $aty $i] + $li * $y}]
      for {set j 0} {$j < $n} {incr j} { lset ata $i $j [expr {[lindex $ata $i $j] + $li * [lindex $row $j]}] }
    }
  }
  # a layer with no wire keeps the platform's value
  set keep {}
  for {set i 0} {$i < $n} {incr i} {
    if {[lindex $ata $i $i] < 1.0} {
      lappend keep $i
      for {set j 0} {$j < $n} {incr j} { lset ata $i $j 0.0; lset ata $j $i 0.0 }
      lset ata $i $i 1.0
      set l [lindex $::fit_layers $i]
      lset aty $i [expr {$which eq "cap" ? $::orig_c($l) : 1000.0 * $::orig_r($l)}]
    }
  }
  return [solve $n $ata $aty]
}
set signal_fit_nets {}
set clock_fit_nets {}
foreach name $matched {
  if {$len($name,all) < 2.0} continue
  if {[dict exists $clock_nets $name]} { lappend clock_fit_nets $name } else { lappend signal_fit_nets $name }
}
if {[llength $signal_fit_nets] < 1000} { fail "only [llength $signal_fit_nets] signal nets to fit" }
set cfit [fit_layers $signal_fit_nets cap]
set rfit [fit_layers $signal_fit_nets res]
foreach l $fit_layers c $cfit r $rfit {
  set new_c($l) $c
  set new_r($l) [expr {$r / 1000.0}]
}
# clock nets, for comparison only (their layers are the same metal)
if {[llength $clock_fit_nets] >= 20} {
  set ccfit [fit_layers $clock_fit_nets cap]
  set crfit [fit_layers $clock_fit_nets res]
}

# tables
proc sum_over {nets label which} {
  set s 0.0
  set i [expr {$which eq "cap" ? 0 : 1}]
  foreach name $nets {
    if {$label eq "spef"} { set d $::spef } else { set d $::est($label) }
    if {[dict exists $d $name]} { set s [expr {$s + [lindex [dict get $d $name] $i]}] }
  }
  return $s
}
proc layer_groups {} {
  set groups {}
  foreach name $::matched {
    if {[dict exists $::clock_nets $name]} { dict lappend groups clock $name } else { dict lappend groups $::major($name) $name }
  }
  return $groups
}
proc print_layer_table {labels} {
  set groups [layer_groups]
  puts ""
  puts "Per-net totals by the layer a net is mostly routed on (clock nets apart); est/spef ratios of summed wire C and R"
  set head [format "%-6s %7s %10s %10s %9s" group nets "len um" "spef C fF" "spef R k"]
  foreach label $labels { append head [format " %13s" "C:$label"] }
  foreach label $labels { append head [format " %13s" "R:$label"] }
  puts $head
  foreach g [concat $::layers clock] {
    if {![dict exists $groups $g]} continue
    set nets [dict get $groups $g]
    set length 0.0
    foreach name $nets { set length [expr {$length + $::len($name,all)}] }
    set sc [sum_over $nets spef cap]
    set sr [sum_over $nets spef res]
    set line [format "%-6s %7d %10.0f %10.0f %9.0f" $g [llength $nets] $length $sc [expr {$sr / 1000.0}]]
    foreach label $labels { append line [format " %13.3f" [expr {$sc > 0 ? [sum_over $nets $label cap] / $sc : 0}]] }
    foreach label $labels { append line [format " %13.3f" [expr {$sr > 0 ? [sum_over $nets $label res] / $sr : 0}]] }
    puts $line
  }
}

proc print_length_table {labels} {
  set bins {0 5 10 20 50 100 200 1e9}
  set groups {}
  foreach name $::matched {
    if {[dict exists $::clock_nets $name]} continue
    for {set i 1} {$i < [llength $bins]} {incr i} {
      if {$::len($name,all) < [lindex $bins $i]} { dict lappend groups [lindex $bins [expr {$i - 1}]] $name; break }
    }
  }
  puts ""
  puts "Signal nets by routed length (um); est/spef ratios of summed wire C and R"
  set head [format "%-8s %7s %10s %9s" "len >=" nets "spef C fF" "spef R k"]
  foreach label $labels { append head [format " %9s" "C:$label"] }
  foreach label $labels { append head [format " %9s" "R:$label"] }
  puts $head
  foreach b [lrange $bins 0 end-1] {
    if {![dict exists $groups $b]} continue
    set nets [dict get $groups $b]
    set sc [sum_over $nets spef cap]
    set sr [sum_over $nets spef res]
    set line [format "%-8s %7d %10.0f %9.0f" $b [llength $nets] $sc [expr {$sr / 1000.0}]]
    foreach label $labels { append line [format " %9.3f" [expr {$sc > 0 ? [sum_over $nets $label cap] / $sc : 0}]] }
    foreach label $labels { append line [format " %9.3f" [expr {$sr > 0 ? [sum_over $nets $label res] / $sr : 0}]] }
    puts $line
  }
}

# effective values for placement estimates: SPEF totals against the Steiner
# length that the placement estimate used (its C over the per-um C it used)
proc fit_through_origin {xs ys} {
  set sxy 0.0; set sxx 0.0
  foreach x $xs y $ys { set sxy [expr {$sxy + $x * $y}]; set sxx [expr {$sxx + $x * $x}] }
  if {$sxx <= 0} { fail "empty fit" }
  return [expr {$sxy / $sxx}]
}
set steiner_sig {}; set spef_sig_c {}; set spef_sig_r {}
set steiner_clk {}; set spef_clk_c {}; set spef_clk_r {}
foreach name $matched {
  if {![dict exists $est(pl_flow) $name]} continue
  set c_pl [lindex [dict get $est(pl_flow) $name] 0]
  lassign [dict get $spef $name] c r
  if {[dict exists $clock_nets $name]} {
    lappend steiner_clk [expr {$c_pl / $orig_c(M5)}]; lappend spef_clk_c $c; lappend spef_clk_r $r
  } else {
    lappend steiner_sig [expr {$c_pl / $orig_sig_c}]; lappend spef_sig_c $c; lappend spef_sig_r $r
  }
}
set new_sig_c [fit_through_origin $steiner_sig $spef_sig_c]
set new_sig_r [expr {[fit_through_origin $steiner_sig $spef_sig_r] / 1000.0}]
set new_clk_c [fit_through_origin $steiner_clk $spef_clk_c]
set new_clk_r [expr {[fit_through_origin $steiner_clk $spef_clk_r] / 1000.0}]
set routed_over_steiner [expr {[tcl::mathop::+ {*}[lmap n $matched { if {[dict exists $clock_nets $n]} continue; set len($n,all) }]] / [tcl::mathop::+ {*}$steiner_sig]}]

# 2. the fitted values
proc apply_proposal {} {
  set_parasitics
  foreach l $::fit_layers {
    set_layer_rc -layer $l -resistance [format %.5e $::new_r($l)] -capacitance [format %.5e $::new_c($l)]
  }
  set_wire_rc -signal -resistance [format %.5e $::new_sig_r] -capacitance [format %.5e $::new_sig_c]
  set_wire_rc -clock -resistance [format %.5e $::new_clk_r] -capacitance [format %.5e $::new_clk_c]
}
apply_proposal
estimate placement pl_fit
apply_proposal
estimate global_routing grt_fit

# 3. values fitted against the global-routing estimate's own lengths. The
#    guides' lengths per layer are read back from the estimate itself: with
#    1 fF/um on one layer and (almost) none on the others, each net's estimated
#    C is its guide length on that layer.
foreach l $fit_layers {
  set_parasitics
  foreach m $layers { set_layer_rc -layer $m -capacitance 1e-10 }
  set_layer_rc -layer $l -capacitance 1.0
  set file $work_dir/probe_$l.spef
  file delete $file $work_dir/probe_${l}_ss.spef $work_dir/probe_${l}_ff.spef
  estimate_parasitics -global_routing -spef_file $file
  if {[file exists $work_dir/probe_${l}_ss.spef]} { set file $work_dir/probe_${l}_ss.spef }
  set probe [spef_totals $file]
  if {[dict size $probe] < 0.9 * [llength $matched]} { fail "probe $l covers only [dict size $probe] nets" }
  foreach name $matched {
    set glen($name,$l) [expr {[dict exists $probe $name] ? [lindex [dict get $probe $name] 0] : 0.0}]
  }
  file delete $file $work_dir/probe_${l}_ff.spef
  unset probe
}
stamp "guide lengths per layer read back from the estimate"
set gfit_nets {}
set guide_total 0.0; set routed_total 0.0
foreach name $signal_fit_nets {
  set g 0.0
  foreach l $fit_layers { set g [expr {$g + $glen($name,$l)}] }
  if {$g <= 0} continue
  set guide_total [expr {$guide_total + $g}]
  set routed_total [expr {$routed_total + $len($name,all)}]
  lappend gfit_nets $name
}
# the fit reads len(); it is pointed at the guide lengths for this one
array set routed_len [array get len]
foreach name $gfit_nets { foreach l $fit_layers { set len($name,$l) $glen($name,$l) } }
set gcfit [fit_layers $gfit_nets cap]
set grfit [fit_layers $gfit_nets res]
array set len [array get routed_len]
array unset routed_len
foreach l $fit_layers c $gcfit r $grfit {
  set grt_c($l) $c
  set grt_r($l) [expr {$r / 1000.0}]
}
proc apply_grt_proposal {} {
  apply_proposal
  foreach l $::fit_layers {
    set_layer_rc -layer $l -resistance [format %.5e $::grt_r($l)] -capacitance [format %.5e $::grt_c($l)]
  }
}
apply_grt_proposal
estimate global_routing grt_eff

# 4. the extraction
stamp "read_spef -corner ss $spef_file"
read_spef -corner ss $spef_file
set slack(spef) [ss_slacks]
puts "rc_correlation: spef (ss extracted, ff still on the last estimate)"
report_corner_slack

# report
puts ""
puts "Fitted per-layer values, least squares over [llength $signal_fit_nets] signal nets (routed length per layer against SPEF totals; R after the vias' resistance)"
puts [format "%-5s %12s %12s %7s %12s %12s %7s %12s %12s" layer "C fF/um" "fit" ratio "R kohm/um" "fit" ratio "clk C fit" "clk R fit"]
foreach l $fit_layers {
  set i [lsearch $fit_layers $l]
  set cc [expr {[info exists ccfit] ? [format %.4f [lindex $ccfit $i]] : "-"}]
  set cr [expr {[info exists crfit] ? [format %.5f [expr {[lindex $crfit $i] / 1000.0}]] : "-"}]
  set total 0.0
  foreach name $signal_fit_nets { set total [expr {$total + $len($name,$l)}] }
  puts [format "%-5s %12.5f %12.5f %7.3f %12.5f %12.5f %7.3f %12s %12s   (%.0f um routed)" $l $orig_c($l) $new_c($l) [expr {$new_c($l) / $orig_c($l)}] \
          $orig_r($l) $new_r($l) [expr {$new_r($l) / $orig_r($l)}] $cc $cr $total]
}
puts ""
puts [format "Fitted against the global-routing estimate's guide lengths per layer (%d signal nets; guide/routed length %.3f)" [llength $gfit_nets] [expr {$guide_total / $routed_total}]]
puts [format "%-5s %12s %12s %7s %12s %12s %7s" layer "C fF/um" "grt fit" ratio "R kohm/um" "grt fit" ratio]
foreach l $fit_layers {
  set total 0.0
  foreach name $gfit_nets { set total [expr {$total + $glen($name,$l)}] }
  puts [format "%-5s %12.5f %12.5f %7.3f %12.5f %12.5f %7.3f   (%.0f um in guides)" $l $orig_c($l) $grt_c($l) [expr {$grt_c($l) / $orig_c($l)}] \
          $orig_r($l) $grt_r($l) [expr {$grt_r($l) / $orig_r($l)}] $total]
}
puts [format "signal (placement) C %.5f -> %.5f, R %.5f -> %.5f; routed length / Steiner length %.3f" $orig_sig_c $new_sig_c $orig_sig_r $new_sig_r $routed_over_steiner]
puts [format "clock  (placement) C %.5f -> %.5f, R %.5f -> %.5f (flow uses -layer M5: C %.5f R %.5f)" $orig_clk_c $new_clk_c $orig_clk_r $new_clk_r $orig_c(M5) $orig_r(M5)]

print_layer_table {pl_flow grt_flow pl_fit grt_fit grt_eff}
print_length_table {pl_flow grt_flow pl_fit grt_fit grt_eff}

puts ""
puts "Worst $path_rows setup endpoints at ss under the extraction: slack in ps, and estimate minus extraction"
set labels {pl_flow grt_flow pl_fit grt_fit grt_eff}
set head [format "%4s %9s" "#" spef]
foreach label $labels { append head [format " %9s %8s" $label delta] }
puts "$head   endpoint"
set worst [lrange [lsort -real -stride 2 -index 1 $slack(spef)] 0 [expr {2 * $path_rows - 1}]]
set k 0
foreach label $labels { set sum($label) 0.0; set abs($label) 0.0; set cnt($label) 0 }
foreach {pin s} $worst {
  incr k
  set line [format "%4d %9.1f" $k $s]
  foreach label $labels {
    if {[dict exists $slack($label) $pin]} {
      set e [dict get $slack($label) $pin]
      set d [expr {$e - $s}]
      set sum($label) [expr {$sum($label) + $d}]; set abs($label) [expr {$abs($label) + abs($d)}]; incr cnt($label)
      append line [format " %9.1f %8.1f" $e $d]
    } else {
      append line [format " %9s %8s" - -]
    }
  }
  puts "$line   $pin"
}
set line [format "%14s" "mean delta"]
foreach label $labels { append line [format " %9s %8.1f" "" [expr {$cnt($label) ? $sum($label) / $cnt($label) : 0}]] }
puts $line
set line [format "%14s" "mean |delta|"]
foreach label $labels { append line [format " %9s %8.1f" "" [expr {$cnt($label) ? $abs($label) / $cnt($label) : 0}]] }
puts $line
set line [format "%14s" "worst slack"]
set ws [lindex $worst 1]
foreach label $labels {
  set m [lindex [lsort -real -stride 2 -index 1 $slack($label)] 1]
  append line [format " %9.1f %8.1f" $m [expr {$m - $ws}]]
}
puts "$line   (spef worst [format %.1f $ws])"

# the same deltas over wider sets of endpoints, and each estimate's own worst
set ranked [lsort -real -stride 2 -index 1 $slack(spef)]
foreach {title count} {"worst 500 at extraction" 500 "worst 2000 at extraction" 2000} {
  set line [format "%-26s" $title]
  foreach label $labels {
    set d 0.0; set n 0
    foreach {pin s} [lrange $ranked 0 [expr {2 * $count - 1}]] {
      if {[dict exists $slack($label) $pin]} { set d [expr {$d + [dict get $slack($label) $pin] - $s}]; incr n }
    }
    append line [format "  %s %+6.1f" $label [expr {$n ? $d / $n : 0}]]
  }
  puts "mean delta (ps), $line"
}
set line [format "%-26s" "each estimate's worst 50"]
foreach label $labels {
  set d 0.0; set n 0
  foreach {pin e} [lrange [lsort -real -stride 2 -index 1 $slack($label)] 0 99] {
    if {[dict exists $slack(spef) $pin]} { set d [expr {$d + $e - [dict get $slack(spef) $pin]}]; incr n }
  }
  append line [format "  %s %+6.1f" $label [expr {$n ? $d / $n : 0}]]
}
puts "mean delta (ps), $line"
foreach label [concat spef $labels] {
  set fh [open $work_dir/slack_$label.tsv w]
  foreach {pin s} $slack($label) { puts $fh "$pin\t[format %.2f $s]" }
  close $fh
}

if {[set out [env_or RC_PROPOSAL ""]] ne ""} {
  set fh [open $out w]
  puts $fh "# Proposed RC values for the asap7 estimates of eufaula_doa, fitted by scripts/rc_correlation.tcl"
  puts $fh "# against the sign-off extraction of run route-tracks ([file tail $spef_file], [llength $signal_fit_nets] signal nets)."
  puts $fh "# Per-layer values: routed length per layer (6_final.odb wires) against the SPEF's per-net totals,"
  puts $fh "# resistance after the vias' own resistance. Units kohm/um and fF/um, as in setRC.tcl."
  foreach l $fit_layers {
    puts $fh [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $l $new_r($l) $new_c($l)]
  }
  puts $fh "# Not proposed: the same fit against the global-routing guides' own lengths per layer. It matches the"
  puts $fh "# summed C and R better on short M2 nets but is further off on the worst paths (see the path table):"
  foreach l $fit_layers {
    puts $fh [format "#   set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $l $grt_r($l) $grt_c($l)]
  }
  puts $fh "# Placement estimates (Steiner length): SPEF totals against the Steiner length the estimate used,"
  puts $fh "# so these carry the routing detour ([format %.3f $routed_over_steiner] routed/Steiner on signal nets) and the vias."
  puts $fh [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" $new_sig_r $new_sig_c]
  puts $fh [format "set_wire_rc -clock -resistance %.5E -capacitance %.5E" $new_clk_r $new_clk_c]
  puts $fh "# In the tree stages (cts.tcl, post_cts_repair.tcl) 'set_wire_rc -clock -layer M5' overrides the clock line with M5's values above."
  close $fh
  puts "rc_correlation: proposal written to $out"
}
stamp "done"
