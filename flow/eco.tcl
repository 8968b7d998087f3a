# Repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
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
set setup_margin 0.02
set hold_margin 0.05
set block [ord::get_db_block]

source [file join $flow_dir spares.tcl]

set layout_stage eco
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

proc extract_wires {name} {
  global platform_dir report_dir
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef_file [file join $report_dir $name.spef]
  write_spef $spef_file
  read_spef $spef_file
}

# Pins and places of every net, to find the nets that a repair touched
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Time the routed wires. Hold is repaired below its margin too, because
# the extraction of the sign-off run reads hold a little worse than this one.
define_process_corner -ext_model_index 0 X
extract_wires 5_eco_before
set misses 0
foreach corner $corners {
  foreach {side margin} [list max 0.0 min $hold_margin] {
    set worst [sta::worst_slack -$side -corner $corner]
    puts [format "eco: before, %s %s worst slack %.3f ns" $corner $side $worst]
    if {$worst < $margin} {
      incr misses
    }
  }
}

if {$misses} {
  # Repair setup first, then hold, and legalize only the changed cells
  set before [net_shapes $block]
  global_route -start_incremental
  repair_design_where_needed
  repair_setup_where_needed $setup_margin
  hold_spares 0
  repair_hold $hold_margin
  hold_spares 1
  detailed_placement
  check_placement -verbose

  # Drop the wires of every net whose pins changed or moved, then reroute them
  set after [net_shapes $block]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  global_connect
  require_supply_connections
  extract_wires 5_eco
} else {
  puts "eco: timing is met on the routed wires, nothing to repair"
}

# Report the routed timing
set antenna_count [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
puts "eco: $antenna_count antenna violations"
set report [open [file join $report_dir eco_timing.rpt] w]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set line [format "%-5s %-5s worst %8.3f ns  TNS %10.3f ns" $corner $check \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    puts $report $line
    puts "eco: $line"
  }
}
close $report
report_design_area

write_stage
