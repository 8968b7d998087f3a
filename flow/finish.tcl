# Fill and final views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

load_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set report_dir [file dirname $::env(OUT_DB)]
set out_root [file rootname $::env(OUT_DB)]

set layout_stage finish
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Fill the rows with plain filler cells. Decap cells are left out because
# they break rule M1.b of the kit's deck.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
check_placement -verbose
global_connect
require_supply_connections

# Count the router's markers and the antenna violations on the final wires
drt::check_drc -output_file [file join $report_dir final_drc.rpt]
set antenna_count [check_antennas -report_file [file join $report_dir final_antenna.rpt]]
puts "final: $antenna_count antenna violations"

# Write the views before extraction, which drops the router's patches
write_stage
write_verilog -remove_cells $filler_cells $out_root.v
puts "wrote $out_root.v"

# Time the final wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out_root.spef
read_spef $out_root.spef
set report [open [file join $report_dir final_timing.rpt] w]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set line [format "%-5s %-5s worst %8.3f ns  TNS %10.3f ns" $corner $check \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    puts $report $line
    puts "final: $line"
  }
}
close $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > [file join $report_dir final_setup.rpt]
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 > [file join $report_dir final_hold.rpt]
report_design_area
