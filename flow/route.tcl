# Global and detailed routing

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
set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set hold_margin 0.1
set antenna_diode sg13g2_antennanp

source [file join $flow_dir spares.tcl]

set layout_stage route_$route_step
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

proc report_slack {stage} {
  global corners report_dir
  set report [open [file join $report_dir ${stage}_timing.rpt] w]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set line [format "%-5s %-5s worst %8.3f ns  TNS %10.3f ns" $corner $check \
        [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
      puts $report $line
      puts "$stage: $line"
    }
  }
  close $report
}

if {$route_step eq "global"} {
  # Route globally and stop on any overflow
  global_route -congestion_iterations 100 -congestion_report_file [file join $report_dir groute_congestion.rpt] -verbose
  estimate_parasitics -global_routing
  report_slack groute_before_repair

  # Repair what the routed wires broke and update their routes
  global_route -start_incremental
  repair_design_where_needed
  repair_setup_where_needed 0.0
  hold_spares 0
  repair_hold $hold_margin
  hold_spares 1
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $report_dir groute_congestion.rpt]

  # Protect long nets with diodes where the antenna ratio is over its limit
  repair_antennas $antenna_diode -ratio_margin 10
  check_placement -verbose
  global_connect
  require_supply_connections
  set antenna_count [check_antennas -report_file [file join $report_dir groute_antenna.rpt]]
  puts "groute: $antenna_count antenna violations left for the detailed router"

  estimate_parasitics -global_routing
  report_slack groute
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > [file join $report_dir groute_setup.rpt]
  report_design_area
} elseif {$route_step eq "detailed"} {
  # Route in detail on the global guides
  detailed_route -output_drc [file join $report_dir route_drc.rpt] \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set antenna_count [check_antennas -report_file [file join $report_dir route_antenna.rpt]]
  puts "route: $antenna_count antenna violations"

  # Time the routed wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef_file [file join $report_dir 5_route.spef]
  write_spef $spef_file
  read_spef $spef_file
  report_slack route
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > [file join $report_dir route_setup.rpt]
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 > [file join $report_dir route_hold.rpt]
  report_design_area
} else {
  error "ROUTE_STEP must be global or detailed, not $route_step"
}

write_stage
