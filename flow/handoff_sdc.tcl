# Hand-off constraints

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set mode_sdc $::env(MODE_SDC)
set out_sdc $::env(OUT_SDC)

# Load every corner, so that the reference register is the one nearest the
# mean arrival at all three, as the block's own constraints pick it
set handoff_corners {slow typ fast}
set cell_corner(typ) typ_1p20V_25C
set macro_corner(typ) typ_1p20V_25C
define_corners {*}$handoff_corners
foreach corner $handoff_corners {
  read_liberty -corner $corner [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $macro_masters {
    read_liberty -corner $corner [file join $kit_dir sg13g2_sram lib ${master}_$macro_corner($corner).lib]
  }
}
read_db $::env(IN_DB)
foreach corner $handoff_corners spef $::env(SPEFS) {
  read_spef -corner $corner $spef
}

# Read the mode's constraints as the sign-off does, with the tree built
if {[info exists ::env(PERIOD)]} {
  set ::CLK_CORE_PERIOD $::env(PERIOD)
}
set ::clock_tree_built 1
read_sdc $mode_sdc

set file [open $mode_sdc]
set text [read $file]
close $file

# Replace each clock reference by the words it gives on this layout
set references [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text]
if {[llength $references] == 0} {
  error "handoff sdc: $mode_sdc takes no clock reference from at_mean_arrival"
}
set replacements {}
foreach {line name clock} $references {
  lassign [at_mean_arrival $clock] clock_flag clock_name pin_flag pin
  if {$pin_flag ne "-reference_pin"} {
    error "handoff sdc: $clock has no reference register on this layout"
  }
  set pin_name [string map {[ \\[ ] \\]} [get_full_name $pin]]
  set words "-clock $clock_name -reference_pin \[get_pins {$pin_name}\]"
  puts "handoff sdc: $clock budgets count from [get_full_name $pin]"
  lappend replacements "$line\n" "" "{*}\$$name" $words
}
set text [string map $replacements $text]

# Drop the sign-off command's procedures. With the tree built they also
# propagate every clock, so the hand-off says that itself.
set text [regsub -all -line {^source .*sdc\.tcl\n} $text {}]
append text "\n# clocks through the block's own tree, as at sign-off\nset_propagated_clock \[all_clocks\]\n"
foreach word {at_mean_arrival mean_clock_arrival source} {
  if {[regexp -line "(^|\[\[ \])$word " $text]} {
    error "handoff sdc: $word still stands in the hand-off constraints"
  }
}

# Write the grade's period ahead of the constraints
set out [open $out_sdc w]
puts $out "# Windhover-BHA hand-off constraints, written by make views (flow/handoff_sdc.tcl)"
puts $out "# from [file tail $mode_sdc] on the final layout, with every port budget"
puts $out "# counted from the register clock pin that the block's own constraints take"
if {[info exists ::env(PERIOD)]} {
  puts $out "set CLK_CORE_PERIOD $::env(PERIOD)"
}
puts $out ""
puts -nonewline $out $text
close $out
puts "handoff sdc: wrote $out_sdc"
