# Scan output gating ECO

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

load_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_global_route_layer-$max_signal_layer
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir [file dirname $::env(OUT_DB)]
set out_root [file rootname $::env(OUT_DB)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set layout_stage eco1
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Time the start with the sign-off's parasitics
set spef_corner(slow) slow_1p08V_125C
set spef_corner(fast) fast_1p32V_m40C
foreach corner $corners {
  read_spef -corner $corner [file join $::env(SIGNOFF_SPEF_DIR) $spef_corner($corner).spef]
}
report_checks -path_delay max -corner slow -to [get_ports test_scan_out*] -digits 3 \
  > [file join $report_dir eco1_before_scan_out.rpt]
foreach corner $corners {
  foreach side {max min} {
    puts [format "eco1: before, %s %s worst slack %.3f ns" $corner $side [sta::worst_slack -$side -corner $corner]]
  }
}

# Pins and places of every net, to find the nets that the edit touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Place a new cell in place of the filler cell nearest x in the row that
# holds y, among those at least as wide, and remove that filler
proc place_in_fill {inst x_um y_um} {
  global block dbu
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set best ""
  foreach filler [$block getInsts] {
    if {![string match sg13g2_fill_* [[$filler getMaster] getName]]} continue
    set box [$filler getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || [$box dx] < $width} continue
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$box xMin] < [[$best getBBox] xMin])} {
      set best $filler
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no filler cell takes [$inst getName] near $x_um $y_um"
  }
  set removed [$best getName]
  lassign [$best getLocation] left bottom
  $inst setOrient [$best getOrient]
  odb::dbInst_destroy $best
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  puts [format "eco1: %s (%s) at %.2f %.2f in place of %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] $removed]
  return $removed
}

set before [net_pins $block]
set removed_fillers {}
global_route -start_incremental

# Find the buffered test_mode net and the scan output port buffers
set mode_port [$block findBTerm test_mode]
set mode_port_buffer [lindex [[$mode_port getNet] getITerms] 0]
if {[llength [[$mode_port getNet] getITerms]] != 1} {
  error "eco1: test_mode does not drive exactly one port buffer"
}
set mode_net [[[$mode_port_buffer getInst] findITerm X] getNet]
puts "eco1: test_mode reaches its loads on [$mode_net getName], [expr {[llength [$mode_net getITerms]] - 1}] of them"

# Add the test_mode buffer for the gates, in the row below the port buffers
set mode_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco1_test_mode_buf]
set gate_mode_net [odb::dbNet_create $block eco1_test_mode]
[$mode_buffer findITerm A] connect $mode_net
[$mode_buffer findITerm X] connect $gate_mode_net
lappend removed_fillers [place_in_fill $mode_buffer 91.0 1475.0]

# Gate each scan output with test_mode ahead of its port buffer
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "test_scan_out\[$chain\]"]
  set port_buffer [[[$port getNet] getFirstOutput] getInst]
  set buffer_input [$port_buffer findITerm A]
  set chain_net [$buffer_input getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "eco1_scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "eco1_scan_out_$chain"]
  $buffer_input disconnect
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $gate_mode_net
  [$gate findITerm X] connect $gated_net
  $buffer_input connect $gated_net
  set box [$port_buffer getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin]) / $dbu - 1.0}]
  lappend removed_fillers [place_in_fill $gate $x $y]
}
global_connect
require_supply_connections
check_placement -verbose
puts "eco1: [llength $removed_fillers] fillers removed: [join $removed_fillers { }]"

# Drop the wires of every net whose pins changed, then route them again
set after [net_pins $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "eco1: [llength $touched] nets to route: [join $touched { }]"
global_route -end_incremental -congestion_report_file [file join $report_dir eco1_congestion.rpt]
detailed_route -output_drc [file join $report_dir eco1_drc.rpt] \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# Protect the new wires with diodes where needed, and route the diodes before fill
set antenna_diode sg13g2_antennanp
set antenna_count [check_antennas -report_file [file join $report_dir eco1_antenna_routed.rpt]]
puts "eco1: $antenna_count antenna violations after routing"
if {$antenna_count} {
  repair_antennas $antenna_diode -ratio_margin 10
  check_placement -verbose
  global_connect
  detailed_route -output_drc [file join $report_dir eco1_drc.rpt] \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}

# Fill the gaps beside the new cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix eco1_fill_ $filler_cells
check_placement -verbose
global_connect
require_supply_connections

# Count the router's markers and the antenna violations on the final wires
drt::check_drc -output_file [file join $report_dir eco1_final_drc.rpt]
set antenna_count [check_antennas -report_file [file join $report_dir eco1_antenna.rpt]]
puts "eco1: $antenna_count antenna violations"

# Write the views before extraction, which drops the router's patches
write_stage
write_verilog -remove_cells $filler_cells $out_root.v
puts "wrote $out_root.v"

# Time the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out_root.spef
read_spef $out_root.spef
set report [open [file join $report_dir eco1_timing.rpt] w]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set line [format "%-5s %-5s worst %8.3f ns  TNS %10.3f ns" $corner $check \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    puts $report $line
    puts "eco1: $line"
  }
}
close $report
report_checks -path_delay max -corner slow -to [get_ports test_scan_out*] -digits 3 \
  > [file join $report_dir eco1_after_scan_out.rpt]
report_design_area
