# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $::env(IN_DB)
set view_dir $::env(VIEW_DIR)
set view_root [file join $view_dir $top_module]
file mkdir $view_dir

# Write the abstract with every used layer closed over the block. The writer
# closes the pin layers over the pins as well and has no option to leave
# them open, so the views rule cuts these obstructions back afterwards.
set closed_lef [file join $view_dir work ${top_module}_closed.lef]
file mkdir [file dirname $closed_lef]
write_abstract_lef -bloat_occupied_layers $closed_lef
puts "views: wrote $closed_lef"

# Write the netlist without fillers
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $filler_cells $view_root.v
puts "views: wrote $view_root.v"

# Extract the final wires at nominal RC
extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]

# The kit's extraction rules are nominal only. Each corner's SPEF therefore
# gets the sign-off spread as a capacitance unit (1.12 at slow, 0.88 at
# fast) and keeps the nominal resistance, as the sign-off extraction does.
set capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
foreach corner $::env(VIEW_CORNERS) {
  set spef ${view_root}_$corner.spef
  write_spef $spef.tmp
  set input [open $spef.tmp]
  set output [open $spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT [dict get $capacitance_scale $corner] PF"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $spef.tmp
  if {!$scaled} {
    error "no *C_UNIT 1 PF line in the SPEF for $corner"
  }
  puts "views: wrote $spef"
}
