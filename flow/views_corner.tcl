# Timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Load the cells and SRAMs of this corner alone. With several corners in one
# session the fast model would get the slow clock-to-output delays.
set corner $::env(CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
foreach master $macro_masters {
  read_liberty [file join $kit_dir sg13g2_sram lib ${master}_$sram_corner.lib]
}

read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Report the slack that the model stands for
puts "views: $corner setup worst [format %.3f [sta::worst_slack -max]] ns"
puts "views: $corner hold worst [format %.3f [sta::worst_slack -min]] ns"

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $::env(OUT_LIB)
puts "views: wrote $::env(OUT_LIB)"
