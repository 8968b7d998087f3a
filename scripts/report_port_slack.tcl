# Port slack by corner

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file $::env(DEF)
set spef_dir $::env(SPEF_DIR)
set sdc $::env(MODE_SDC)
set pattern $::env(PORTS)
set corner_names {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# Read the layout and every corner's views and parasitics
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
define_corners {*}$corner_names
foreach corner $corner_names {
  set macro_view [string map {m40C m55C} $corner]
  read_liberty -corner $corner [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
  foreach master $macro_masters {
    read_liberty -corner $corner [file join $kit_dir sg13g2_sram lib ${master}_$macro_view.lib]
  }
}
foreach corner $corner_names {
  set spef [file join $spef_dir $corner.spef]
  if {![file readable $spef]} {
    error "port slack: cannot read $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report the worst setup and hold slack at each port
set ports [get_ports $pattern]
if {[llength $ports] == 0} {
  error "port slack: no port matches $pattern"
}
puts [format "port slack: %s, %s" [file tail $sdc] $def_file]
puts [format "%-18s %-16s %9s %9s" port corner setup_ns hold_ns]
foreach port $ports {
  foreach corner $corner_names {
    set slacks {}
    foreach side {max min} {
      set path [find_timing_paths -to $port -path_delay $side -corner $corner]
      if {[llength $path] == 0} {
        error "port slack: no $side path to [get_full_name $port] at $corner"
      }
      lappend slacks [format %.3f [get_property [lindex $path 0] slack]]
    }
    puts [format "%-18s %-16s %9s %9s" [get_full_name $port] $corner {*}$slacks]
  }
}
