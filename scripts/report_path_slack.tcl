# Worst setup and hold path between two groups of registers at the slow and
# fast corners, in the functional mode, on the final DEF with a sign-off
# run's parasitics.
#   DEF        final DEF
#   SPEF_DIR   folder of the run's CORNER.spef files
#   PERIOD     clk_core period of the grade (ns)
#   FROM, TO   cell name patterns of the launching and capturing registers
#   REPORT     file for the two paths in full

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

foreach name {DEF SPEF_DIR PERIOD FROM TO REPORT} {
  if {![info exists ::env($name)]} {
    error "path slack: $name is not set"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set corner_names {slow_1p08V_125C fast_1p32V_m40C}
define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
  foreach master $macro_masters {
    read_liberty -corner $corner [file join $kit_dir sg13g2_sram lib ${master}_[string map {m40C m55C} $corner].lib]
  }
  set spef [file join $::env(SPEF_DIR) $corner.spef]
  if {![file readable $spef]} {
    error "path slack: cannot read $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::CLK_CORE_PERIOD $::env(PERIOD)
read_sdc [file join $repo_dir constraints func.sdc]
set_propagated_clock [all_clocks]

set from [get_cells $::env(FROM)]
set to [get_cells $::env(TO)]
if {[llength $from] == 0 || [llength $to] == 0} {
  error "path slack: FROM matches [llength $from] cells and TO [llength $to]"
}
file delete $::env(REPORT)
foreach {corner side check} {slow_1p08V_125C max setup fast_1p32V_m40C min hold} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "path slack: no $check path from $::env(FROM) to $::env(TO)"
  }
  set path [lindex $paths 0]
  puts [format "path slack: %s at %s, period %s ns: %s ns, ends at %s" $check $corner $::env(PERIOD) \
    [sta::format_time [$path slack] 3] [get_full_name [$path pin]]]
  report_checks -from $from -to $to -path_delay $side -corner $corner -digits 3 -format full >> $::env(REPORT)
}
