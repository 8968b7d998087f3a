# Power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

load_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin, the macros' array supply included
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Lay rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Center the Metal5 straps between two rails. A strap over a rail of the
# other net blocks that rail's via stack to TopMetal1 and leaves it open.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$metal5_pitch / 4 + $row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing $topmetal1_spacing -offset [expr {$topmetal1_pitch / 4}]

# Double the TopMetal1 straps over the correlator on the west side
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set dense_pairs [expr {int($topmetal1_dense_share * $core_width / $topmetal1_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing $topmetal1_spacing -offset [expr {$topmetal1_pitch / 2}] \
  -number_of_straps $dense_pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
  -offset [expr {$macro_metal5_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Feed the block through ten TopMetal2 taps on the center line, the only supply pins
set tech [[ord::get_db] getTech]
set tap_layer [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set half_width [expr {round($tap_width * $dbu / 2)}]
set grid_dbu [expr {round($manufacturing_grid * $dbu)}]
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $strap_layer && [$box yMin] < $center_y - $half_width && [$box yMax] > $center_y + $half_width} {
        lappend straps($name) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSpecial
  $bterm setIoType INOUT
  $bterm setSigType [expr {$name eq $power_net ? "POWER" : "GROUND"}]
  set pins($name) $bterm
}
for {set i 0} {$i < $tap_count} {incr i} {
  set name [expr {$i % 2 ? $ground_net : $power_net}]
  set center_x [expr {round(($i + 0.5) * $die_width / $tap_count * $dbu / $grid_dbu) * $grid_dbu}]
  set x0 [expr {$center_x - round($tap_length * $dbu / 2)}]
  set x1 [expr {$center_x + round($tap_length * $dbu / 2)}]

  # Stretch the ends over any strap that they would cut, keeping the tap centered
  set stretch 0
  foreach strap $straps($name) {
    lassign $strap strap_x0 strap_x1
    if {$strap_x0 < $x0 && $x0 < $strap_x1} { set stretch [expr {max($stretch, $x0 - $strap_x0)}] }
    if {$strap_x0 < $x1 && $x1 < $strap_x1} { set stretch [expr {max($stretch, $strap_x1 - $x1)}] }
  }
  set x0 [expr {$x0 - $stretch}]
  set x1 [expr {$x1 + $stretch}]
  set covered 0
  foreach strap $straps($name) {
    lassign $strap strap_x0 strap_x1
    if {$x0 <= $strap_x0 && $strap_x1 <= $x1} { incr covered }
  }
  if {$covered < 2} {
    error "tap $i spans $covered $name straps, needs two"
  }
  set net [$block findNet $name]
  odb::dbSBox_create [lindex [$net getSWires] 0] $tap_layer $x0 [expr {$center_y - $half_width}] $x1 [expr {$center_y + $half_width}] STRIPE
  set bpin [odb::dbBPin_create $pins($name)]
  odb::dbBox_create $bpin $tap_layer $x0 [expr {$center_y - $half_width}] $x1 [expr {$center_y + $half_width}]
  $bpin setPlacementStatus FIRM
  puts [format "tap %d %s at x %.3f um over %d straps" $i $name [expr {double($center_x) / $dbu}] $covered]
}

# Join the taps to the TopMetal1 straps below them
pdngen -reset
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# Stop on a floating supply pin or an open grid
require_supply_connections
foreach name [list $power_net $ground_net] {
  check_power_grid -net $name -floorplanning
}

write_stage
