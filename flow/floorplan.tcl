# Floorplan, pins and macros

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the netlist and its constraints
load_libraries
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : [file join $build_dir synth $top_module.v]}]
read_verilog $netlist
link_design $top_module
read_constraints
require_constrained_endpoints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area with every flop counted as its scan flop, since the
# swap comes after the outline is fixed
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    incr flop_count
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set scan_cell_area [expr {$scan_cell_area + $area}]
}
if {[llength $macros] != 10} {
  error "expected 10 macros, found [llength $macros]"
}

# Size the core on whole rows and sites
set core_target [expr {($scan_cell_area + $macro_area) / $target_utilization}]
set row_count [expr {round(sqrt($core_target / $aspect_ratio) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set site_count [expr {round($aspect_ratio * $core_height / $site_width)}]
set core_width [expr {$site_count * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set center_y [expr {$die_height / 2.0}]

# Find the macros by master and name
proc sort_by_index {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [macro_sort_key [$inst getName]] $inst]
  }
  return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}
set logger_macros {}
set search_macros {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [string match u_logger* $name]} {
    lappend logger_macros $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x16_c2_bm_bist" && [string match u_search* $name]} {
    lappend search_macros $inst
  }
}
if {[llength $logger_macros] != 8 || [llength $search_macros] != 2} {
  error "found [llength $logger_macros] logger and [llength $search_macros] search macros, expected 8 and 2"
}
set logger_macros [sort_by_index $logger_macros]
set bank0 [lrange $logger_macros 0 3]
set bank1 [lrange $logger_macros 4 7]
set signature_macro ""
set schedule_macro ""
foreach inst $search_macros {
  if {[regexp -nocase $signature_pattern [$inst getName]]} {
    set signature_macro $inst
  } elseif {[regexp -nocase $schedule_pattern [$inst getName]]} {
    set schedule_macro $inst
  }
}
if {$signature_macro eq "" || $schedule_macro eq "" || $signature_macro eq $schedule_macro} {
  error "cannot tell the signature macro from the schedule macro"
}
set wide_width [expr {double([[[lindex $bank0 0] getMaster] getWidth]) / $dbu}]
set narrow_width [expr {double([[$signature_macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$signature_macro getMaster] getHeight]) / $dbu}]

# Accept the outline only if the macro rows and the north pin window fit
set north_row_width [expr {3 * $wide_width + 2 * 2 * $macro_halo}]
set south_row_width [expr {4 * $wide_width + 3 * 2 * $macro_halo}]
set pin_window [expr {$core_width - $north_row_width - $macro_halo}]
set utilization [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : [file dirname $::env(OUT_DB)]}]
file mkdir $report_dir
set report [open [file join $report_dir floorplan_area.rpt] w]
foreach {label value} [list \
    "cell area, synthesized (um2)" $cell_area \
    "flops counted as scan flops" $flop_count \
    "cell area, scan flops (um2)" $scan_cell_area \
    "macro area (um2)" $macro_area \
    "core width (um)" $core_width \
    "core height (um)" $core_height \
    "core area (um2)" [expr {$core_width * $core_height}] \
    "die width (um)" $die_width \
    "die height (um)" $die_height \
    "die area (um2)" [expr {$die_width * $die_height}] \
    "aspect ratio" [expr {$core_width / $core_height}] \
    "utilization (%)" [expr {100.0 * $utilization}] \
    "north pin window (um)" $pin_window \
    "south row width (um)" $south_row_width] {
  puts $report [format "%-32s %12.3f" $label $value]
  puts [format "%-32s %12.3f" $label $value]
}
close $report
if {$pin_window < $pin_window_min} {
  error "outline rejected: the north pin window is [format %.1f $pin_window] um"
}
if {$south_row_width > $core_width} {
  error "outline rejected: the south macro row is wider than the core"
}

# Make the die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# Order ports by pattern, bus bits by index
proc ports_in_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $ordered} {
        regexp {\[(\d+)\]$} $name -> index
        lappend names [list [regsub {\[\d+\]$} $name {}] [expr {[info exists index] ? $index : -1}] $name]
        unset -nocomplain index
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $names]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Place the west pins around the center line, clock and reset in the middle
set west_pitch [expr {$west_pin_pitch_tracks * $track_y_pitch}]
set center_track [expr {round($center_y / $track_y_pitch) * $track_y_pitch}]
place_pin -pin_name clk_core -layer $west_pin_layer -location [list 0 $center_track] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $west_pin_layer -location [list 0 [expr {$center_track - $west_pitch}]] -force_to_die_boundary
set y $center_track
foreach name [ports_in_order {s_axis_tvalid s_axis_tdata*}] {
  set y [expr {$y + $west_pitch}]
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
}
set y [expr {$center_track - $west_pitch}]
foreach name [ports_in_order {evt_valid evt_data*}] {
  set y [expr {$y - $west_pitch}]
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
}

# Spread the north pins over the window west of the north macro row
set north_names [ports_in_order $north_pin_order]
set window_x0 $core_x0
set window_x1 [expr {$core_x1 - $north_row_width - $macro_halo}]
set north_pitch [expr {floor(($window_x1 - $window_x0) / [llength $north_names] / $track_x_pitch) * $track_x_pitch}]
set x [expr {ceil(($window_x0 + $north_pitch / 2.0) / $track_x_pitch) * $track_x_pitch}]
foreach name $north_names {
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
set placed_ports [concat [ports_in_order $west_pin_order] $north_names]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    error "port [get_full_name $port] has no side"
  }
}

# Place the macros flush with the core edges, origins on the track grid
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set_macro_halo -macro_name [$inst getName] -halo [list $::macro_halo $::macro_halo]
}
set gap [expr {2 * $macro_halo}]

# Bank 0 words 0 to 2 along the north edge, pins facing south
set y [snap_down [expr {$core_y1 - $macro_height}] $track_y_pitch]
set x [snap_down [expr {$core_x1 - $wide_width}] $track_x_pitch]
foreach inst [lreverse [lrange $bank0 0 2]] {
  put_macro $inst $x $y R0
  set x [snap_down [expr {$x - $gap - $wide_width}] $track_x_pitch]
}

# Bank 1 words 0 to 3 along the south edge, pins facing north
set y [snap_up $core_y0 $track_y_pitch]
set x [snap_down [expr {$core_x1 - $wide_width}] $track_x_pitch]
foreach inst [lreverse $bank1] {
  put_macro $inst $x $y MX
  set x [snap_down [expr {$x - $gap - $wide_width}] $track_x_pitch]
}

# Bank 0 word 3 above the center line, back to back with the search macros below it
put_macro [lindex $bank0 3] [snap_down [expr {$core_x1 - $wide_width}] $track_x_pitch] \
  [snap_up [expr {$center_y + $macro_halo}] $track_y_pitch] MX
set y [snap_down [expr {$center_y - $macro_halo - $macro_height}] $track_y_pitch]
set x [snap_down [expr {$core_x1 - $narrow_width}] $track_x_pitch]
put_macro $schedule_macro $x $y R0
put_macro $signature_macro [snap_down [expr {$x - $gap - $narrow_width}] $track_x_pitch] $y R0

require_legal_macros

# Keep cells out of the macro halos, channels included
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap flops for scan flops before the grid exists
source [file join $flow_dir scan_swap.tcl]

write_stage
