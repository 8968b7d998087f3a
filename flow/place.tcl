# Placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

load_libraries
read_db $::env(IN_DB)
read_constraints
require_constrained_endpoints
require_legal_macros
require_supply_connections
set_routing_layers -signal $min_global_route_layer-$max_signal_layer
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Let the router add its own options to this stage
set layout_stage place
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Each TopMetal1 strap reaches the Metal1 rails through a via stack as wide
# as the strap, which leaves 3 vertical tracks in a gcell beneath it. Every
# global route since release 1.1 overflowed only in such gcells (one edge
# above segment 1's reference words). Cap the cell density under every
# strap, so that fewer pins there ask for vertical tracks.
set strap_blockages {}
set strap_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net_name [list $power_net $ground_net] {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box dy] <= [$box dx]} continue
      set x0 [expr {max([$box xMin] / double($dbu) - $strap_blockage_margin, [$core xMin] / double($dbu))}]
      set x1 [expr {min([$box xMax] / double($dbu) + $strap_blockage_margin, [$core xMax] / double($dbu))}]
      lappend strap_blockages [create_blockage -region [list $x0 [expr {max([$box yMin], [$core yMin]) / double($dbu)}] $x1 [expr {min([$box yMax], [$core yMax]) / double($dbu)}]] \
        -max_density $strap_cell_density]
    }
  }
}
puts "placement: cell density at most $strap_cell_density% under [llength $strap_blockages] TopMetal1 straps"

# Fix the regular grid of spare clusters in the gaps between the straps
source [file join $flow_dir spares.tcl]
source [file join $flow_dir buffer_tree.tcl]
insert_spare_grid

# Spread the cells. Timing-driven placement gained 0.2 to 0.4 ns but left over
# 800 tracks of routing overflow on three of six netlists, so it stays off.
set placement_options [list -density $place_density]
if {$timing_driven_placement} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# The detailed placer takes a blockage with a density cap as a full one, so
# the caps serve global placement alone
foreach blockage $strap_blockages {
  odb::dbBlockage_destroy $blockage
}

# Fix the u_ctrl clusters and the revision ties where the interrupt and
# read-data registers came to lie, before legalization
place_ctrl_spares
report_spare_area

# Stitch the scan chains by location, spare flops included
source [file join $flow_dir scan_stitch.tcl]
require_constrained_endpoints

# Buffer every signal port so that no outside load reaches an inner net
buffer_ports -inputs -outputs

# Share tie cells among nearby pins, and plan the trees of the scan enable,
# the resets and other wide nets. Repair splits tie cells down to four pins
# or so each, and builds wide nets for slew from the smallest buffer, with
# about twice the cells of a tree planned for the fanout limit.
lassign [share_tie_cells $tree_fanout $tie_span] ties_before ties_after
puts "tie cells: $ties_after in place of $ties_before"
lassign [plan_high_fanout_trees $tree_min_loads $tree_fanout $tree_leaf_span] tree_nets tree_buffers
puts "planned trees: $tree_buffers buffers on $tree_nets nets"

# Repair slew, load and setup on placement wires
puts "spares: [hold_spares 1] spare and revision cells held"
estimate_parasitics -placement
repair_design_where_needed
repair_setup_where_needed 0.0
detailed_placement
check_placement -verbose

# Join the supply pins of new cells and recheck the grid
global_connect
require_supply_connections
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# Report timing at the slow corner
estimate_parasitics -placement
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : [file dirname $::env(OUT_DB)]}]
set worst [sta::worst_slack -max -corner $report_corner]
set tns [sta::total_negative_slack -max -corner $report_corner]
set report [open [file join $report_dir place_timing.rpt] w]
puts $report [format "worst setup slack, %s corner (ns) %10.3f" $report_corner $worst]
puts $report [format "setup TNS, %s corner (ns)         %10.3f" $report_corner $tns]
close $report
puts [format "worst setup slack %.3f ns, TNS %.3f ns at the %s corner" $worst $tns $report_corner]
report_checks -path_delay max -corner $report_corner -fields {slew cap fanout} -digits 3 > [file join $report_dir place_setup.rpt]
report_design_area

write_stage

# Estimate routing overflow on the saved placement
global_route -allow_congestion -congestion_report_file [file join $report_dir place_congestion.rpt]
