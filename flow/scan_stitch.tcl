# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net up to its port through buffers, inverters and clock gates
proc scan_clock_root {net} {
  set inversions 0
  set gate ""
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $inversions $gate]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      *lgcp* {
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        set net [[$inst findITerm CLK] getNet]
      }
      *inv* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      *buf* - *dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        break
      }
    }
  }
  return [list "" $inversions $gate]
}

# Drop a net that nothing reads any more, with the ties and buffers that drove it
proc scan_drop_unread {block net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_tie* {
        odb::dbInst_destroy $inst
      }
      sg13g2_buf* - sg13g2_inv* {
        lappend inputs [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      }
    }
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    scan_drop_unread $block $input
  }
}

proc scan_q_net {block inst} {
  set q_pin [$inst findITerm Q]
  set net [$q_pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q_pin connect $net
  }
  return $net
}

# Sort scan flops by clock domain and branch
set domains {clk_core pclk}
set flop_domain [dict create]
set flop_gate [dict create]
set roots [dict create]
set unchained {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [scan_clock_root $clock_net]
  }
  lassign [dict get $roots $clock_net] root inversions gate
  if {$root ni $domains || $inversions % 2} {
    lappend unchained "[$inst getName] ($root, $inversions inversions)"
    continue
  }
  dict set flop_domain $inst $root
  dict set flop_gate $inst $gate
}
if {[llength $unchained] > 0} {
  error "scan stitch: [llength $unchained] flops have no rising clk_core or pclk edge: [lrange $unchained 0 9]"
}

# Mark synchronizer flops by name, by a D pin fed from another domain, and by a tied D pin
set sync_patterns {*sync* *core_reset*}
if {[info exists ::env(SCAN_SYNC_PATTERNS)]} {
  set sync_patterns $::env(SCAN_SYNC_PATTERNS)
}
set sync_flops [dict create]
dict for {inst domain} $flop_domain {
  set name [$inst getName]
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      dict set sync_flops $inst 1
    }
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL" && [set driver [$d_net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    if {[dict exists $flop_domain $source] && [dict get $flop_domain $source] ne $domain} {
      dict set sync_flops $inst 1
    }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
      dict set sync_flops $inst 1
    }
  }
}

# Find each synchronizer flop's next stage in the same domain
set next_stage [dict create]
set later_stages [dict create]
dict for {inst flag} $sync_flops {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flop_domain $load] && $load ne $inst
        && [dict get $flop_domain $load] eq [dict get $flop_domain $inst]} {
      dict set next_stage $inst $load
      dict set later_stages $load 1
      break
    }
  }
}

# Build units: a lone flop, or a synchronizer's stages in order
set units {}
set in_unit [dict create]
foreach inst [concat [dict keys [dict remove $flop_domain {*}[dict keys $later_stages]]] [dict keys $later_stages]] {
  if {[dict exists $in_unit $inst]} {
    continue
  }
  set members [list $inst]
  dict set in_unit $inst 1
  set stage $inst
  while {[dict exists $sync_flops $stage] && [dict exists $next_stage $stage]
         && ![dict exists $in_unit [dict get $next_stage $stage]]} {
    set stage [dict get $next_stage $stage]
    lappend members $stage
    dict set in_unit $stage 1
  }
  lassign [$inst getLocation] x y
  lappend units [list [dict get $flop_domain $inst] $x $y [$inst getName] $members [dict get $flop_gate $inst]]
}

# Give each chain to the domain whose chains are longest
set chain_count 0
while {[$block findBTerm "test_scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set domain_flops [dict create]
set domain_chains [dict create]
foreach domain $domains {
  set size [llength [dict keys [dict filter $flop_domain value $domain]]]
  if {$size > 0} {
    dict set domain_flops $domain $size
    dict set domain_chains $domain 1
  }
}
for {set chain [dict size $domain_chains]} {$chain < $chain_count} {incr chain} {
  set longest ""
  set longest_length 0
  dict for {domain size} $domain_flops {
    set length [expr {($size + [dict get $domain_chains $domain] - 1) / [dict get $domain_chains $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr domain_chains $longest
}

# Order a group by nearest neighbour from the given point
proc scan_nearest {units x y} {
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $units $best]
    lassign [lindex $units $best] domain x y
    set units [lreplace $units $best $best]
  }
  return $order
}

# Reverse stretches of an order where that shortens it (2-opt with the first unit fixed,
# at most 20 passes to bound the run time)
proc scan_untangle {order} {
  set count [llength $order]
  set xs [lmap unit $order {lindex $unit 1}]
  set ys [lmap unit $order {lindex $unit 2}]
  set improved 1
  for {set pass 0} {$improved && $pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set bx [lindex $xs $i+1]
        set by [lindex $ys $i+1]
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set before [expr {abs($ax - $bx) + abs($ay - $by)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j < $count - 1} {
          set dx [lindex $xs $j+1]
          set dy [lindex $ys $j+1]
          set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
          set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set first [expr {$i + 1}]
          set order [lreplace $order $first $j {*}[lreverse [lrange $order $first $j]]]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Cut each domain into stripes
set chains {}
foreach domain [dict keys $domain_chains] {
  set stripes [dict get $domain_chains $domain]
  set members [lsort -index 1 -integer [lsort -index 2 -integer [lsort -index 3 \
    [lsearch -all -inline -index 0 $units $domain]]]]
  set total [dict get $domain_flops $domain]
  set stripe 0
  set count 0
  set buckets [lrepeat $stripes {}]
  foreach unit $members {
    if {$count >= ($stripe + 1) * $total / $stripes && $stripe < $stripes - 1} {
      incr stripe
    }
    lset buckets $stripe [concat [lindex $buckets $stripe] [list $unit]]
    incr count [llength [lindex $unit 4]]
  }
  foreach bucket $buckets {
    # Order the gated branches ahead of the free flops, so that the one step between them
    # runs from a late launch into an early capture, which favours hold
    set gates [lsort -unique [lmap unit $bucket {lindex $unit 5}]]
    set gates [concat [lsearch -all -inline -not -exact $gates ""] [list ""]]
    set order {}

    # Start at the stripe's north-west corner, nearest the scan inputs
    set x [tcl::mathfunc::min {*}[lmap unit $bucket {lindex $unit 1}]]
    set y [tcl::mathfunc::max {*}[lmap unit $bucket {lindex $unit 2}]]
    foreach gate $gates {
      set group [scan_nearest [lsearch -all -inline -index 5 -exact $bucket $gate] $x $y]
      set order [concat $order [scan_untangle $group]]
      lassign [lindex $order end] domain x y
    }

    # Move a plain flop to the end where the chain would end on a synchronizer
    set last [lindex $order end]
    if {[llength [lindex $last 4]] > 1 || [dict exists $sync_flops [lindex $last 4 0]]} {
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set unit [lindex $order $index]
        if {[llength [lindex $unit 4]] == 1 && ![dict exists $sync_flops [lindex $unit 4 0]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan stitch: a $domain chain holds only synchronizer flops"
      }
      set order [concat [lreplace $order $index $index] [list $unit]]
    }

    set flops {}
    foreach unit $order {
      lappend flops {*}[lindex $unit 4]
    }
    lappend chains [list $domain $flops]
  }
}

set chained 0
foreach entry $chains {
  incr chained [llength [lindex $entry 1]]
}
if {$chained != [dict size $flop_domain]} {
  error "scan stitch: $chained of [dict size $flop_domain] flops were put on chains"
}

# Each scan output is 0 while test_mode is low (interface, scan outputs):
# the chain's last flop reaches its port through an AND gate with test_mode,
# placed at the port. One buffer on test_mode drives the eight gates, within
# the fanout limit of 8, and keeps them off the test_mode tree.
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set mode_port [$block findBTerm test_mode]
if {$mode_port eq "NULL" || [$mode_port getNet] eq "NULL"} {
  error "scan stitch: test_mode has no net"
}
set mode_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_mode_buffer]
set gate_mode_net [odb::dbNet_create $block scan_out_test_mode]
[$mode_buffer findITerm A] connect [$mode_port getNet]
[$mode_buffer findITerm X] connect $gate_mode_net
set core [$block getCoreArea]
proc scan_port_point {port core} {
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    error "scan stitch: [$port getName] has no pin shape"
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}
set gate_points {}

# Stitch each chain from its scan input to its scan output
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report {}
set chain 0
foreach entry $chains {
  lassign $entry domain flops
  set in_port [$block findBTerm "test_scan_in\[$chain\]"]
  set out_port [$block findBTerm "test_scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: scan ports of chain $chain are missing"
  }
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "test_scan_in\[$chain\]"]
    $in_port connect $previous_net
  }
  set previous_x ""
  set previous_y ""
  set wire 0
  set gated 0
  foreach inst $flops {
    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $previous_net
    set previous_net [scan_q_net $block $inst]
    lassign [$inst getLocation] x y
    if {$previous_x ne ""} {
      incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous_x $x
    set previous_y $y
    if {[dict get $flop_gate $inst] ne ""} {
      incr gated
    }
  }

  # Reuse the buffer that drives the scan output, or put in a new one
  set out_net [$out_port getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]
      && [$out_net getITermCount] == 1 && [$out_net getBTermCount] == 1} {
    set buffer [$driver getInst]
  } else {
    if {$out_net ne "NULL"} {
      $out_port disconnect
      scan_drop_unread $block $out_net
    }
    set out_name [$out_port getName]
    if {[$block findNet $out_name] ne "NULL"} {
      set out_name "scan_out_$chain"
    }
    set out_net [odb::dbNet_create $block $out_name]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $out_net
  }
  set buffer_input [$buffer findITerm A]
  set old_net [$buffer_input getNet]
  if {$old_net ne "NULL"} {
    $buffer_input disconnect
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $gate_mode_net
  [$gate findITerm X] connect $gated_net
  $buffer_input connect $gated_net
  scan_drop_unread $block $old_net
  lassign [scan_port_point $out_port $core] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  lappend gate_points [list $gate_x $gate_y]
  if {![$buffer isPlaced]} {
    $buffer setLocation $previous_x $previous_y
    $buffer setPlacementStatus PLACED
  }

  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  lappend report [format "%-5d %-8s %6d %6d %9.0f %s %s" $chain $domain [llength $flops] $gated \
    [expr {double($wire) / $dbu}] $first $last]
  incr chain
}

# The test_mode buffer sits among its gates
set mode_x [expr {round([tcl::mathop::+ {*}[lmap point $gate_points {lindex $point 0}]] / double([llength $gate_points]))}]
set mode_y [expr {round([tcl::mathop::+ {*}[lmap point $gate_points {lindex $point 1}]] / double([llength $gate_points]))}]
$mode_buffer setLocation $mode_x $mode_y
$mode_buffer setPlacementStatus PLACED
puts "scan stitch: [llength $gate_points] scan output gates on [$gate_mode_net getName], driven by [$mode_buffer getName] from [[$mode_port getNet] getName]"

# Write the chain report
set report_file [file join [file dirname $::env(OUT_DB)] scan_chains.txt]
set stream [open $report_file w]
puts $stream "# chain domain length gated wire_um first last"
foreach line $report {
  puts $stream $line
  puts "scan stitch: $line"
}
close $stream
puts "scan stitch: [dict size $flop_domain] flops in [llength $chains] chains, report in $report_file"
