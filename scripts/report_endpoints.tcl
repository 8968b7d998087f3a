# Setup slack of every endpoint below a threshold, at the slow corner, on a
# saved layout stage: placement wires, global-route wires or a SPEF.
#   IN_DB      stage database
#   PARASITICS placement, global_route or the path of a slow-corner SPEF
#   SLACK_MAX  report endpoints with less slack than this (ns)
#   REPORT     output file; scripts/endpoint_units.py groups it by unit

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

foreach name {IN_DB PARASITICS SLACK_MAX REPORT} {
  if {![info exists ::env($name)]} {
    error "endpoint report: $name is not set"
  }
}
load_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set clock_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match *cts* [$inst getName]]} {
    set clock_built 1
    break
  }
}
if {$clock_built} {
  set ::clock_tree_built 1
}
read_constraints
if {$clock_built} {
  set_propagated_clock [all_clocks]
}
switch -- $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $min_global_route_layer-$max_signal_layer
    foreach {layer adjustment} $global_route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_spef -corner slow $::env(PARASITICS)
  }
}
puts [format "endpoint report: clock tree %s, worst setup slack %.3f ns" \
  [expr {$clock_built ? "propagated" : "ideal"}] [sta::worst_slack -max -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $::env(SLACK_MAX) -format end -digits 3 > $::env(REPORT)
puts "endpoint report: $::env(REPORT)"
