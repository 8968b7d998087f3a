# Port path slack under the block's constraints and under a hand-off SDC
#   CORNER     slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#   DEF        final DEF, for the block's own constraints
#   NETLIST    hand-off netlist, for the hand-off SDC
#   SPEF       hand-off parasitics of the corner
#   MODE_SDC   the block's constraints of the mode
#   HANDOFF    the hand-off SDC of the same mode
#   PERIOD     clk_core period of the grade, for the functional mode
#   SIDE       block or handoff

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

foreach name {CORNER SPEF SIDE} {
  if {![info exists ::env($name)]} {
    error "handoff timing: $name is not set"
  }
}
set corner $::env(CORNER)

# Load one corner, as the sign-off does
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
foreach master $macro_masters {
  read_liberty [file join $kit_dir sg13g2_sram lib ${master}_[string map {m40C m55C} $corner].lib]
}

# The block with the sign-off command's procedures, or the hand-off netlist
# with its SDC alone
if {$::env(SIDE) eq "block"} {
  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  if {[info exists ::env(PERIOD)]} {
    set ::CLK_CORE_PERIOD $::env(PERIOD)
  }
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_verilog $::env(NETLIST)
  link_design $top_module
  read_spef $::env(SPEF)
  read_sdc $::env(HANDOFF)
}

# Worst slack of the paths that start or end at each port group
set groups {
  samples {s_axis_*} in
  events {evt_*} out
  apb_in {apb_p*} in
  apb_out {apb_prdata* apb_pready apb_pslverr irq} out
  test_in {test_*} in
  test_out {test_*} out
}
foreach {name pattern side} $groups {
  set ports [get_ports $pattern]
  set ports [lsearch -all -inline -exact -not [lmap port $ports {
    expr {[get_property $port direction] eq [dict get {in input out output} $side] ? $port : ""}
  }] ""]
  foreach check {max min} {
    if {$side eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $check -group_path_count 1]
    }
    set slack "none"
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.3f $slack]
    }
    puts "handoff timing: $::env(SIDE) $corner $name [dict get {max setup min hold} $check] $slack"
  }
}
