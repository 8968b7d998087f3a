# Clock trees and timing repair

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

load_libraries
read_db $::env(IN_DB)
read_constraints
require_constrained_endpoints
set_routing_layers -signal $min_global_route_layer-$max_signal_layer
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir [file dirname $::env(OUT_DB)]

# Free the planned trees for the gate copies and the new plan, and the
# spare flops for the trees that reach them
source [file join $flow_dir buffer_tree.tcl]
source [file join $flow_dir spares.tcl]
puts "cts: [mark_planned_trees 0] planned tree buffers freed"
hold_spares 0

# Copy every clock gate so that each copy drives a few nearby
# registers with no tree below it. A gate's clock pin counts as a sink of
# clk_core, so a gate with a deep branch behind it would eat the skew budget.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_fanout 6
set gate_span 40
set gate_copies 0
set gated_nets {}
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }

  # Halve the loads across the longer side until each part fits one gate
  set pending [list $loads]
  set clusters {}
  while {[llength $pending]} {
    set part [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap load $part {lindex $load 1}]
    set ys [lmap load $part {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $part] == 1 || ([llength $part] <= $gate_fanout && $width + $height <= $gate_span * $dbu)} {
      lappend clusters $part
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $part]
    set groups [expr {([llength $part] + $gate_fanout - 1) / $gate_fanout}]
    set cut [expr {$groups > 1 ? ($groups / 2) * $gate_fanout : [llength $part] / 2}]
    lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }

  # Keep the first part on the gate and give every other part a copy
  set index 0
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / double([llength $cluster]))}]
    if {$index == 0} {
      $gate setLocation $x $y
      lappend gated_nets [$gated_net getName]
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    incr gate_copies
    incr index
  }
}
puts "cts: $gate_copies clock gate copies, [llength $gated_nets] gated nets"

# Plan the scan enable tree again with the copies' scan enables on it, and
# the trees of the gate enables that the copies widened
set scan_enable_root [port_tree_root test_scan_en]
puts "cts: [strip_buffer_tree $scan_enable_root] scan enable buffers taken out"
lassign [plan_high_fanout_trees $tree_min_loads $tree_fanout $tree_leaf_span] tree_nets tree_buffers
puts "cts: planned trees, $tree_buffers buffers on $tree_nets nets"
puts "cts: [mark_planned_trees 1] planned tree buffers kept from repair"
detailed_placement

# Tree settings. The Liberty fanout limit of 8 holds on clock nets too, so
# no leaf cluster may be larger.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster_size 8
set leaf_cluster_diameter 60
set clock_skew_limit 0.15
set tree_options [list -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter]
set_cts_config -skip_nets $gated_nets

# Clock the SRAMs ahead of the registers. Their inputs need 0.85 ns of hold
# at the slow corner, which took two delay cells a pin with the SRAMs on the
# registers' latency and takes one with this lead. The clock gates already
# come about 0.3 ns before the last registers, so the SRAMs stay inside the
# spread that the skew limit counts.
set macro_clock_lead 0.3
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] \
  -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_latency [expr {-$macro_clock_lead}] $macro_clock_pins

# Let the router add its own options to this stage
set layout_stage cts
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Build the clk_core and pclk trees
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options
unset_clock_latency $macro_clock_pins
set_propagated_clock [all_clocks]
report_cts -out_file [file join $report_dir cts_tree.rpt]

# Legalize the tree buffers before timing on them
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3 > [file join $report_dir cts_skew.rpt]

# Read the constraints again, so that the port budgets count from the
# mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load on nets that the tree moved, then setup
hold_spares 1
repair_design_where_needed
repair_setup_where_needed 0.05

# Repair hold at both corners. The SRAM inputs need 0.85 ns of hold at the
# slow corner, and 0.1 ns of margin covers the later wires on them.
set hold_margin 0.1
hold_spares 0
repair_hold $hold_margin
hold_spares 1
detailed_placement
check_placement -verbose

# Join the supply pins of new cells
global_connect
require_supply_connections

# Report timing at both corners
estimate_parasitics -placement
set report [open [file join $report_dir cts_timing.rpt] w]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set line [format "%-5s %-5s worst %8.3f ns  TNS %10.3f ns" $corner $check \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    puts $report $line
    puts "cts: $line"
  }
}
close $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > [file join $report_dir cts_setup.rpt]
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 > [file join $report_dir cts_hold.rpt]
report_design_area

write_stage
