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
set hub_padding_sites 3
set timing_driven_placement 0
set scan_chain_count 8
set tree_fanout 8
set tree_min_loads 64
set tree_leaf_span 100.0
set tie_span 100.0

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

# Repair slew, load and fanout only where a limit is broken, because the
# repair otherwise still splits nets that meet every limit
proc repair_design_where_needed {} {
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$violations == 0} {
    puts "no slew, load or fanout violations, design repair skipped"
    return
  }
  puts "$violations slew, load or fanout violations"
  repair_design
}

# Write the database and a DEF beside it
proc write_stage {} {
  set out_db $::env(OUT_DB)
  file mkdir [file dirname $out_db]
  write_db $out_db
  write_def [file rootname $out_db].def
  puts "wrote $out_db"
}
