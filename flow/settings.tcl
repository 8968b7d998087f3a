# Layout settings

# Locate the checkout and the build folder
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [file join $repo_dir flow]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : [file join $repo_dir build]}]
set top_module windhover_bha

# Pin the thread count so that runs repeat exactly
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_tech.lef]
set cell_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_stdcell.lef]
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $kit_dir sg13g2_sram lef $master.lef]
}

# Timing corners
set corners {slow fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set report_corner slow
foreach corner $corners {
  set liberty($corner) [list [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$cell_corner($corner).lib]]
  foreach master $macro_masters {
    lappend liberty($corner) [file join $kit_dir sg13g2_sram lib ${master}_$macro_corner($corner).lib]
  }
}

# Constraints, functional mode with the scan controls left free
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : [file join $repo_dir constraints flow.sdc]}]

# Floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
set target_utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.3
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 20.0
set signature_pattern {sig|hist}
set schedule_pattern {sch}
set pin_window_min 400.0
set manufacturing_grid 0.005

# Tracks on the cell grid (vertical layers 0.48, horizontal 0.42)
set track_x_pitch 0.48
set track_y_pitch 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Pins
set west_pin_layer Metal3
set north_pin_layer Metal2
set west_pin_pitch_tracks 10
set west_pin_order {clk_core rst_core_n s_axis_* evt_*}
set north_pin_order {test_* pclk presetn apb_* irq}

# Routing layers
set min_signal_layer Metal1
set max_signal_layer Metal5
set min_global_route_layer Metal2
# Keep a third of Metal2 and Metal3 for pin access and vias. Reserves of 0.65
# and 0.5 overflowed the global route by about 400 gcell edges while detailed
# routing found room on the real tracks.
set global_route_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.1 Metal5 0.15}

# Cell density under the TopMetal1 straps' via stacks (percent), and how far
# past each strap's edge it holds (um). The spare clusters, fixed before
# global placement, pushed the density under the straps from 29.0% to 29.8%
# at a cap of 40% and left one edge over by a track; 38% brings it back.
set strap_cell_density 38
set strap_blockage_margin 1.2

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set topmetal1_width 5.0
set topmetal1_pitch 60.0
set topmetal1_spacing 25.0
set topmetal1_dense_share 0.65
set metal5_width 2.0
set metal5_pitch 105.84
set macro_metal5_width 4.0
set macro_metal5_pitch 20.0
set tap_count 10
set tap_length 150.0
set tap_width 10.0

# Placement
set place_density 0.55
set timing_driven_placement 0
set scan_chain_count 8
set tree_fanout 8
set tree_min_loads 64
set tree_leaf_span 100.0
set tie_span 100.0

# Spare cells: grid pitch, the farthest that a row may lie from a cluster
# and the keep-out along the pin edges (um), the
# contents of a grid cluster and of a u_ctrl cluster (each u_ctrl cluster
# alone holds twice the cells of the planned first ECO) as kind, cell and count,
# and the rows and width that a cluster may take around its grid point (um)
set spare_pitch 140.0
set spare_grid_reach 140.0
set spare_edge_keepout 30.0
set spare_cluster_height 20.0
set spare_window 45.0
set spare_tie_master sg13g2_tielo
set spare_cluster {
  dff   sg13g2_sdfrbp_1      2
  nand2 sg13g2_nand2_1       2
  nor2  sg13g2_nor2_1        2
  inv   sg13g2_inv_1         2
  aoi21 sg13g2_a21oi_1       1
  oai21 sg13g2_o21ai_1       1
  mux2  sg13g2_mux2_1        1
  xor2  sg13g2_xor2_1        1
  and2  sg13g2_and2_1        1
  or2   sg13g2_or2_1         1
  buf4  sg13g2_buf_4         1
  delay sg13g2_dlygate4sd3_1 1
  diode sg13g2_antennanp     1
}
set spare_ctrl_cluster {
  dff   sg13g2_sdfrbp_1      4
  nand2 sg13g2_nand2_1       6
  nor2  sg13g2_nor2_1        2
  inv   sg13g2_inv_1         4
  aoi21 sg13g2_a21oi_1       2
  oai21 sg13g2_o21ai_1       2
  mux2  sg13g2_mux2_1        6
  xor2  sg13g2_xor2_1        1
  and2  sg13g2_and2_1        6
  or2   sg13g2_or2_1         6
  buf4  sg13g2_buf_4         1
  delay sg13g2_dlygate4sd3_1 4
  diode sg13g2_antennanp     3
}
set spare_ctrl_groups {
  interrupt {u_ctrl.irq_*}
  read-data {u_ctrl.reg_rdata*}
}
set spare_reset_reference u_ctrl.irq_core*
set spare_revision_pattern u_ctrl.g_revision*

# Order the logger macros by bank, then word
proc macro_sort_key {name} {
  if {[regexp {bank\D*(\d+)} $name -> bank] && [regexp {word\D*(\d+)} $name -> word]} {
    return [format "%04d%04d" $bank $word]
  }
  set key ""
  foreach number [regexp -all -inline {\d+} $name] {
    append key [format "%06d" $number]
  }
  return $key
}

# Load the kit views of every corner
proc load_libraries {} {
  global tech_lef cell_lef macro_lefs corners liberty
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the constraints and stop on any pattern that matches nothing
proc read_constraints {} {
  global sdc_file platform_dir
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::lenient_$command
    proc ::$command {args} [string map [list @CMD@ $command] {
      set objects [::lenient_@CMD@ {*}$args]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        error "SDC: @CMD@ $args matches nothing"
      }
      return $objects
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::lenient_$command ::$command
  }
  if {$failed} {
    error "reading $sdc_file failed: $message"
  }
  source [file join $platform_dir setRC.tcl]
}

# Stop on any timing endpoint that the constraints leave out
proc require_constrained_endpoints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "unconstrained endpoints or unclocked registers"
  }
}

# Stop on a macro that is loose, off the grids, outside the core or inside another one's halo
proc require_legal_macros {} {
  global macro_halo manufacturing_grid track_x_pitch track_y_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set grid [expr {round($manufacturing_grid * $dbu)}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] % round($track_x_pitch * $dbu) || [$box yMin] % round($track_y_pitch * $dbu)} {
      error "macro $name is off the track grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] - $halo < [$obox xMax] + $halo && [$obox xMin] - $halo < [$box xMax] + $halo &&
          [$box yMin] - $halo < [$obox yMax] + $halo && [$obox yMin] - $halo < [$box yMax] + $halo} {
        error "macro $name overlaps the halo of [$other getName]"
      }
    }
  }
  puts "[llength $macros] macros are legal"
}

# Stop on a supply pin that no net reaches
proc require_supply_connections {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins are not connected"
  }
}

# Buffers, inverters and delay cells
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Add to a dictionary of net names every net of the repeater trees that
# those nets belong to, from the driver above the first repeater down to
# the last loads
proc add_repeater_trees {names} {
  set block [ord::get_db_block]
  set result [dict create]
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }

    # Climb to the root of the tree
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }

    # Collect every net below it through repeaters
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $result [$net getName]]} continue
      dict set result [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_repeater [$iterm getInst]]} continue
        set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]] ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $result
}

# Mark dont_touch on every signal net outside the repeater trees of the
# named nets that is not held already, and return the nets so marked. A
# repair rebuilds the whole tree of a net and does nothing where any of it
# is held.
proc hold_other_nets {free} {
  set free [add_repeater_trees $free]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    if {[dict exists $free [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Repair slew, load and fanout only on the nets that break a limit. The
# repair otherwise also splits nets that meet every limit (at placement in
# release 1.0, 2,089 buffers on 1,984 nets for 492 nets that broke one), so
# every other net is held dont_touch while it runs.
proc repair_design_where_needed {} {
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$violations == 0} {
    puts "no slew, load or fanout violations, design repair skipped"
    return
  }

  # Collect the nets of the violating pins
  set report_file "[file rootname $::env(OUT_DB)]_design_violations.rpt"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
  set broken [dict create]
  set stream [open $report_file]
  while {[gets $stream line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex [split [string trim $line]] 0]
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {[llength $net] != 1} {
      close $stream
      error "design repair: no net found for the violating pin $name"
    }
    dict set broken [get_full_name $net] 1
  }
  close $stream
  if {[dict size $broken] == 0} {
    error "design repair: $violations violations counted, none read from $report_file"
  }

  puts "$violations slew, load or fanout violations on [dict size $broken] nets"
  set held [hold_other_nets $broken]
  repair_design
  release_nets $held
}

# Repair setup only on the nets of paths that miss the margin. Left free,
# the repair rebuffers and rebuilds nets on paths that meet timing (at
# placement in release 1.0, 2,093 buffers for 128 failing endpoints), so
# every net whose driver has at least the margin of slack is held
# dont_touch meanwhile. Sizing stays free on every path.
proc repair_setup_where_needed {margin} {
  set worst [sta::worst_slack -max]
  if {$worst >= $margin} {
    puts [format "worst setup slack %.3f ns meets the margin of %.3f ns, setup repair skipped" $worst $margin]
    return
  }
  set failing [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "setup repair: the timer has no pin $name"
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $margin} {
      dict set failing [$net getName] 1
    }
  }
  puts [format "worst setup slack %.3f ns, %d nets on paths under the margin of %.3f ns" \
    $worst [dict size $failing] $margin]
  set held [hold_other_nets $failing]
  repair_timing -setup -setup_margin $margin
  release_nets $held
}

# Repair hold with the kit's delay cells alone. At the same margin they
# took 729 cells against 754 with buffers allowed and 3,547 with buffers
# alone (SRAM inputs, clock tree stage).
proc repair_hold {margin} {
  set buffers [get_lib_cells */sg13g2_buf_*]
  set_dont_use $buffers
  repair_timing -hold -hold_margin $margin
  unset_dont_use $buffers
}

# Write the database and a DEF beside it
proc write_stage {} {
  set out_db $::env(OUT_DB)
  file mkdir [file dirname $out_db]
  write_db $out_db
  write_def [file rootname $out_db].def
  puts "wrote $out_db"
}
