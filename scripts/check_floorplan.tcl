# Floorplan and scan check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set layout_dir [file join $build_dir layout]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : [file join $layout_dir 1_floorplan.def]}]
set place_def [expr {[info exists ::env(PLACE_DEF)] ? $::env(PLACE_DEF) : [file join $layout_dir 3_place.def]}]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Read a layout into a database of its own
proc read_layout {def_file} {
  global tech_lef cell_lef macro_lefs
  if {![file readable $def_file]} {
    error "cannot read $def_file"
  }
  set db [odb::dbDatabase_create]
  foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def_file]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $def_file"
  }
  return [$chip getBlock]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Starting utilization, flops counted as scan flops
puts "reading $floorplan_def"
set block [read_layout $floorplan_def]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [[$block getDataBase] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {![$master isBlock] && [string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set master $twin
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $aspect_ratio) <= 0.01}] [format "core aspect ratio %.3f" $aspect]

# Switch to the placed layout
puts "reading $place_def"
set block [read_layout $place_def]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set halo [expr {round($macro_halo * $dbu)}]
set tolerance [expr {round(1.0 * $dbu)}]

# Macros by master and name
set logger {}
set signature ""
set schedule ""
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[string match u_logger* $name]} {
    lappend logger [list [macro_sort_key $name] $inst]
  } elseif {[regexp -nocase "^u_search.*($signature_pattern)" $name]} {
    set signature $inst
  } elseif {[regexp -nocase "^u_search.*($schedule_pattern)" $name]} {
    set schedule $inst
  }
}
set logger [lsort -index 0 $logger]
result [expr {[llength $macros] == 10 && [llength $logger] == 8 && $signature ne "" && $schedule ne ""}] \
  "ten macros found: eight logger words, signature and schedule"
set index 0
foreach entry $logger {
  set macro([expr {$index / 4}][expr {$index % 4}]) [lindex $entry 1]
  incr index
}

# Halos: 40 um between macros, no row and no cell inside a halo
set clear 1
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] - $halo < [$obox xMax] + $halo && [$obox xMin] - $halo < [$box xMax] + $halo &&
        [$box yMin] - $halo < [$obox yMax] + $halo && [$obox yMin] - $halo < [$box yMax] + $halo} {
      set clear 0
      puts "  [$inst getName] is within [expr {2 * $macro_halo}] um of [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      set clear 0
      puts "  row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
result $clear "macro halos of $macro_halo um are kept"

# Placement and orientation of each macro, with its pins facing the logic
proc macro_at {inst orientation pin_side} {
  set box [$inst getBBox]
  set pins_ok 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    switch $pin_side {
      south { set distance [expr {[$pin yMin] - [$box yMin]}] }
      north { set distance [expr {[$box yMax] - [$pin yMax]}] }
    }
    if {$distance > $::tolerance} {
      set pins_ok 0
    }
  }
  set ok [expr {[$inst getOrient] eq $orientation && $pins_ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result $ok "[$inst getName] is $orientation, pins facing $pin_side"
  return $box
}
proc near {a b} {
  return [expr {abs($a - $b) <= $::tolerance}]
}
proc neighbours {west east} {
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  return [expr {$gap >= 2 * $::halo && $gap <= 2 * $::halo + $::tolerance}]
}

if {[llength $logger] == 8 && $signature ne "" && $schedule ne ""} {
  foreach word {0 1 2} {
    set box [macro_at $macro(0$word) R0 south]
    result [near [$box yMax] [$core yMax]] "bank 0 word $word is flush with the north edge"
  }
  result [expr {[near [[$macro(02) getBBox] xMax] [$core xMax]] && [neighbours $macro(00) $macro(01)] && [neighbours $macro(01) $macro(02)]}] \
    "bank 0 words 0 to 2 form a row flush east"
  foreach word {0 1 2 3} {
    set box [macro_at $macro(1$word) MX north]
    result [near [$box yMin] [$core yMin]] "bank 1 word $word is flush with the south edge"
  }
  result [expr {[near [[$macro(13) getBBox] xMax] [$core xMax]] && [neighbours $macro(10) $macro(11)] &&
                [neighbours $macro(11) $macro(12)] && [neighbours $macro(12) $macro(13)]}] \
    "bank 1 words 0 to 3 form a row flush east"
  set box [macro_at $macro(03) MX north]
  result [expr {[near [$box xMax] [$core xMax]] && [$box yMin] >= $center_y + $halo && [$box yMin] <= $center_y + $halo + $tolerance}] \
    "bank 0 word 3 stands on the center line at the east edge"
  foreach inst [list $signature $schedule] {
    set box [macro_at $inst R0 south]
    result [expr {[$box yMax] <= $center_y - $halo && [$box yMax] >= $center_y - $halo - $tolerance}] \
      "[$inst getName] hangs below the center line"
  }
  result [expr {[near [[$schedule getBBox] xMax] [$core xMax]] && [neighbours $signature $schedule]}] \
    "signature and schedule macros stand side by side flush east"
}

# Signal pins: west and north only, the north ones in the window west of the north row
set north_row_west [$core xMax]
foreach word {0 1 2} {
  if {[info exists macro(0$word)]} {
    set north_row_west [expr {min($north_row_west, [[$macro(0$word) getBBox] xMin])}]
  }
}
set window_east [expr {$north_row_west - $halo}]
set window [um [expr {$window_east - [$die xMin]}]]
result [expr {$window >= $pin_window_min}] [format "north pin window %.1f um" $window]
set sides_ok 1
set west_count 0
set north_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  set side ""
  if {[$box xMin] == [$die xMin] && $layer eq $west_pin_layer} {
    set side west
  } elseif {[$box yMax] == [$die yMax] && $layer eq $north_pin_layer && [$box xMax] <= $window_east} {
    set side north
  }
  set wanted north
  foreach pattern $west_pin_order {
    if {[string match $pattern $name]} {
      set wanted west
    }
  }
  if {$side ne $wanted} {
    set sides_ok 0
    puts "  $name is not on the $wanted edge ([format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]] $layer)"
  } else {
    incr ${side}_count
  }
}
result $sides_ok "signal pins on their edges: $west_count west on $west_pin_layer, $north_count north on $north_pin_layer in the window"

# Supply pins: ten TopMetal2 taps on the center line, alternating VDD and VSS
set taps {}
set other_supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend taps [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] [[$bterm getNet] getName]]
      } else {
        incr other_supply_pins
      }
    }
  }
}
set taps [lsort -real -index 0 $taps]
result [expr {[llength $taps] == $tap_count && $other_supply_pins == 0}] \
  "[llength $taps] TopMetal2 supply pins and $other_supply_pins others"
set taps_ok [expr {[llength $taps] == $tap_count}]
set die_width [um [$die dx]]
for {set i 0} {$i < [llength $taps]} {incr i} {
  lassign [lindex $taps $i] x y net
  set wanted_x [expr {[um [$die xMin]] + ($i + 0.5) * $die_width / $tap_count}]
  set wanted_net [expr {$i % 2 ? $ground_net : $power_net}]
  if {abs([um $x] - $wanted_x) > $manufacturing_grid || abs($y - $center_y) > 1 || $net ne $wanted_net} {
    set taps_ok 0
    puts [format "  tap %d: %s at %.3f %.3f, wanted %s at x %.3f" $i $net [um $x] [um $y] $wanted_net $wanted_x]
  }
}
result $taps_ok "taps at x = (i + 0.5) W/10 on the center line, VDD at even i"

# Nets of test_mode: the port's own net and those that buffers alone reach from it
proc mode_nets {block} {
  set port [$block findBTerm test_mode]
  set pending [expr {$port eq "NULL" ? {} : [list [$port getNet]]}]
  set nets [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Scan chains from each scan input to its scan output. A chain may pass an
# AND gate whose other input is on a test_mode net, because test_mode is
# high during shift and the gate then passes the chain.
proc chain_step {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match test_scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dl)} $master] && $pin in {A D}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^sg13g2_and2_\d+$} $master] && $pin in {A B}} {
        set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
        set output [[$inst findITerm X] getNet]
        if {$other ne "NULL" && [dict exists $::mode_nets [$other getName]] && $output ne "NULL"} {
          incr ::mode_gates
          lappend pending $output
        }
      }
    }
  }
  return $found
}
set mode_nets [mode_nets $block]
set chains 0
set stitched 0
set gated_chains 0
set instance_count [llength [$block getInsts]]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set mode_gates 0
  set port [$block findBTerm "test_scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $instance_count} {
    set found [chain_step $net]
    if {[llength $found] != 1} {
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$end eq "test_scan_out\[$chain\]" && $length > 0} {
    incr chains
    incr stitched $length
    if {$mode_gates == 1} {
      incr gated_chains
    }
  }
  set gates [expr {$mode_gates ? ", through $mode_gates test_mode gate[expr {$mode_gates > 1 ? {s} : {}}]" : ""}]
  puts "  chain $chain: $length flops$gates, ends at [expr {$end eq {} ? {nothing} : $end}]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
result [expr {$chains == $scan_chain_count && $stitched == $scan_flops}] \
  "$chains of $scan_chain_count scan chains run from input to output, through $stitched of $scan_flops scan flops"

# test_scan_out is 0 while test_mode is low (interface, scan outputs), so
# each chain reaches its port through exactly one test_mode gate
result [expr {$gated_chains == $scan_chain_count}] \
  "$gated_chains of $scan_chain_count scan chains end through one test_mode gate"

# Signal routing layers in the flow settings
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
result [expr {$max_signal_layer eq "Metal5" && $min_signal_layer in $layers && $min_global_route_layer in $layers}] \
  "signal routing layers $min_signal_layer to $max_signal_layer"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
