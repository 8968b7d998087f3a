# Windhover-BHA synthesis

lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set_thread_count $::env(THREADS)

# read cells, then macros
puts "synth: reading libraries ($corner)"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# read layout views for wire estimates
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Aim for the 5% late derate of sign-off, which the layout estimate
# otherwise leaves out
set_layout_estimate -figures {derate 0.05}

# bar cells
# Scan flops are left to the scan step, which swaps them in after the
# floorplan. The other three are barred by the kit's own flow.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register under its RTL name and polarity, because the
# sign-off RTL check pairs registers by name and cannot follow merges.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells

# Group cells by unit for counting while still optimizing across units
set_keep_hierarchy -all -across

# Keep the segment borders, so that the reference readback stays a chain
# through the segments and is not gathered into one multiplexer at the
# register file
set_keep_hierarchy whb_correlator_segment

# read design
puts "synth: reading [llength $rtl_files] RTL files"
read_rtl -top $top {*}$rtl_files
link_design $top

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the metal revision ties
set revision_ties [concat [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi" *u_cell] \
  [get_cells -hierarchical -filter "ref_name == sg13g2_tielo" *u_cell]]
puts "synth: [llength $revision_ties] revision ties kept"
if {[llength $revision_ties] != 4} {
    error "synth: expected 4 metal revision ties, found [llength $revision_ties]"
}
set_dont_touch $revision_ties

# Keep the instantiated clock gates, including any whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_cell]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# synthesize
puts "synth: mapping"
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# write netlist
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 5 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 -digits 3 > $out_dir/setup_paths.txt
report_worst_slack -max -digits 3 > $out_dir/worst_slack.txt
report_tns -max -digits 3 >> $out_dir/worst_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt

# count cells by unit
set groups {
    correlator u_correlator
    search u_search
    detector u_detector
    logger u_logger
    apb_bist {u_apb u_bist}
    ctrl_events {u_ctrl u_events}
}
set unit_group {}
foreach {group instances} $groups {
    dict set count $group 0
    foreach instance $instances { dict set unit_group $instance $group }
}
dict set count other 0
set total 0
foreach cell [get_cells -hierarchical *] {
    set unit [lindex [split [get_full_name $cell] /.] 0]
    set group [expr {[dict exists $unit_group $unit] ? [dict get $unit_group $unit] : "other"}]
    dict incr count $group
    incr total
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-12s %8s" group cells]
dict for {group cells} $count {
    puts $report [format "%-12s %8d" $group $cells]
}
puts $report [format "%-12s %8d" total $total]
close $report
puts "synth: $total cells, [dict get $count correlator] in u_correlator"
puts "synth: worst setup slack [format %.3f [worst_slack -max]] ns"
