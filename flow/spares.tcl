# Spare cells and metal revision ties

# Names: spare_<cluster>_<kind>_<index> for each spare cell, spare_<cluster>_tie_<index>
# with net spare_<cluster>_tie_net_<index> for the cluster's ties, and
# revision_alt_<bit> for the tie of the other kind beside each revision bit.

# Boxes of the TopMetal1 straps, widened by the placement margin, in database units
proc strap_zones {} {
  global power_net ground_net strap_blockage_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($strap_blockage_margin * $dbu)}]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set zones {}
  foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box dy] <= [$box dx]} continue
        lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
  return [lsort -integer -index 0 $zones]
}

# Gaps between strap zones as {x0 x1} in database units
proc strap_gaps {} {
  set core [[ord::get_db_block] getCoreArea]
  set gaps {}
  set x [$core xMin]
  foreach zone [strap_zones] {
    lassign $zone x0 x1
    if {$x0 > $x} {
      lappend gaps [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$core xMax]} {
    lappend gaps [list $x [$core xMax]]
  }
  return $gaps
}

# Rows as {y x0 x1 site_width orient}, and the free stretches of each row
proc spare_rows {} {
  global spare_free
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $site_width [$row getOrient]]
    dict lappend spare_free [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 0 $rows]
}

# Take the fixed cells out of the free stretches
proc spare_occupy_fixed {} {
  global spare_free
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    spare_occupy [$box yMin] [$box xMin] [$box xMax]
  }
}

proc spare_occupy {y x0 x1} {
  global spare_free
  if {![dict exists $spare_free $y]} return
  set stretches {}
  foreach stretch [dict get $spare_free $y] {
    lassign $stretch a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend stretches $stretch
      continue
    }
    if {$x0 > $a} {
      lappend stretches [list $a $x0]
    }
    if {$x1 < $b} {
      lappend stretches [list $x1 $b]
    }
  }
  dict set spare_free $y $stretches
}

# First free place for a width between x0 and x1 of a row, or -1
proc spare_fit {row width x0 x1} {
  global spare_free
  lassign $row y row_x0 row_x1 site_width
  foreach stretch [dict get $spare_free $y] {
    lassign $stretch a b
    set start [expr {max($a, $x0)}]
    set start [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    if {$start + $width <= min($b, $x1)} {
      return $start
    }
  }
  return -1
}

# Cells of a cluster as {kind master} in placement order, widest first
proc cluster_cells {contents} {
  set cells {}
  foreach {kind master count} $contents {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $master $index]
    }
  }
  set db [ord::get_db]
  return [lsort -decreasing -command [list apply {{db a b} {
    expr {[[$db findMaster [lindex $a 1]] getWidth] - [[$db findMaster [lindex $b 1]] getWidth]}
  }} $db] $cells]
}

# Number of tie cells that a cluster's tied pins need, at most fanout each
proc cluster_tied_pins {contents} {
  set pins 0
  foreach {kind master count} $contents {
    set inputs 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    if {[string match *sdf* $master]} {
      set inputs 1
    } elseif {[string match *antenna* $master]} {
      set inputs 0
    }
    incr pins [expr {$inputs * $count}]
  }
  return $pins
}

# Gaps between strap zones inside a window, clipped to it
proc window_gaps {x0 x1} {
  set result {}
  foreach gap [strap_gaps] {
    lassign $gap g0 g1
    if {$g1 <= $x0 || $g0 >= $x1} continue
    lappend result [list [expr {max($g0, $x0)}] [expr {min($g1, $x1)}]]
  }
  return $result
}

# Place the cells of one cluster row by row inside the window from x0 to x1,
# nearest the given row first, and in the gaps between strap zones where the
# cell fits one. A cell wider than every gap (the flops under the doubled
# straps) may cross a zone. Return the placed instances, or nothing where
# they don't fit.
proc place_cluster {name contents x0 x1 y} {
  global spare_rows spare_tie_master tree_fanout spare_free spare_cluster_height
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells [cluster_cells $contents]
  set ties [expr {([cluster_tied_pins $contents] + $tree_fanout - 1) / $tree_fanout}]
  # Spread the ties through the cells, so that each row gets its own
  set count [llength $cells]
  for {set index [expr {$ties - 1}]} {$index >= 0} {incr index -1} {
    set cells [linsert $cells [expr {($index * $count + $count / 2) / $ties}] [list tie $spare_tie_master $index]]
  }

  set gaps [window_gaps $x0 $x1]
  set widest [tcl::mathfunc::max 0 {*}[lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]

  # Rows ordered by distance from y
  set order [lsort -integer -index 1 [lmap row $spare_rows {list $row [expr {abs([lindex $row 0] - $y)}]}]]
  set saved $spare_free
  set places {}
  set pending $cells
  foreach entry $order {
    if {[llength $pending] == 0} break
    set row [lindex $entry 0]
    if {[lindex $entry 1] > $spare_cluster_height * [$block getDbUnitsPerMicron]} break
    set left {}
    foreach cell $pending {
      set width [[$db findMaster [lindex $cell 1]] getWidth]
      set x -1
      foreach range [expr {$width <= $widest ? $gaps : [list [list $x0 $x1]]}] {
        set x [spare_fit $row $width {*}$range]
        if {$x >= 0} break
      }
      if {$x < 0} {
        lappend left $cell
        continue
      }
      spare_occupy [lindex $row 0] $x [expr {$x + $width}]
      lappend places [list $cell $x [lindex $row 0] [lindex $row 4]]
    }
    set pending $left
  }
  if {[llength $pending]} {
    set spare_free $saved
    return {}
  }

  # Create the cells and their ties
  set insts {}
  set tie_insts {}
  foreach place $places {
    lassign $place cell x row_y orient
    lassign $cell kind master index
    set inst_name [expr {$kind eq "tie" ? "spare_${name}_tie_$index" : "spare_${name}_${kind}_$index"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    if {$kind eq "tie"} {
      lappend tie_insts $inst
    } else {
      lappend insts [list $kind $inst]
    }
  }
  return [list $insts [lsort -command [list apply {{a b} {string compare [$a getName] [$b getName]}}] $tie_insts]]
}

# Connect a cluster: inputs on the cluster's ties, flops on the clock, scan
# enable and core reset, outputs open
proc connect_cluster {name insts ties clock_net enable_net reset_net} {
  global tree_fanout
  set block [ord::get_db_block]
  set tie_nets {}
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "spare_${name}_tie_net_$index"]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $net
    incr index
  }
  # Each tied pin goes to the nearest tie with a free place, so that the
  # tie nets stay inside a few rows
  set tie_loads [lrepeat [llength $ties] 0]
  set pins 0
  foreach entry $insts {
    lassign $entry kind inst
    if {$kind eq "diode"} continue
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch -- [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SCE { $iterm connect $enable_net }
        RESET_B { $iterm connect $reset_net }
        SCD { }
        default {
          set best -1
          set best_distance Inf
          set index 0
          foreach tie $ties {
            lassign [$tie getLocation] tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {[lindex $tie_loads $index] < $tree_fanout && $distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
            incr index
          }
          if {$best < 0} {
            error "spares: cluster $name has more tied pins than its ties take"
          }
          $iterm connect [lindex $tie_nets $best]
          lset tie_loads $best [expr {[lindex $tie_loads $best] + 1}]
          incr pins
        }
      }
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  foreach inst [concat $ties [lmap entry $insts {lindex $entry 1}]] {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Net at the root of a buffer chain above a pin. Inverters end it, since the
# reset comes in both polarities.
proc buffer_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Clock, scan enable and core reset nets for the spare flops
proc spare_flop_nets {} {
  global spare_reset_reference
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk_core] getNet]
  set enable_net [[$block findBTerm test_scan_en] getNet]
  set reference NULL
  foreach inst [$block getInsts] {
    if {[string match $spare_reset_reference [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      set reference $inst
      break
    }
  }
  if {$reference eq "NULL"} {
    error "spares: no flop $spare_reset_reference to take the core reset from"
  }
  set reset_net [buffer_root [$reference findITerm RESET_B]]
  foreach {what net} [list clock $clock_net "scan enable" $enable_net reset $reset_net] {
    if {$net eq "NULL"} {
      error "spares: no $what net"
    }
  }
  return [list $clock_net $enable_net $reset_net]
}

# Regular grid of clusters over the standard-cell area, fixed before global
# placement. Each cluster stands around its grid point, its cells in the gaps
# between strap zones. Grid points inside the macros and their halos get no
# cluster, so clusters are then added at the points of the rows farthest from
# any cluster until every point is within the grid's reach.
proc insert_spare_grid {} {
  global spare_pitch spare_edge_keepout spare_cluster spare_rows spare_free spare_window spare_grid_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set keepout [expr {round($spare_edge_keepout * $dbu)}]
  set spare_free [dict create]
  set spare_rows [spare_rows]
  spare_occupy_fixed
  set window [expr {round($spare_window * $dbu)}]
  lassign [spare_flop_nets] clock_net enable_net reset_net

  # Grid points
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
  set centers {}
  set skipped 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_start + $column * $pitch}]
      set y [expr {$y_start + $row * $pitch}]
      set name [format "g%02d_%02d" $column $row]
      if {[spare_cluster_at $name $x $y $clock_net $enable_net $reset_net]} {
        lappend centers [list $x $y]
      } else {
        incr skipped
      }
    }
  }
  puts "spares: [llength $centers] grid clusters at a pitch of $spare_pitch um, $skipped grid points without one"

  # Sample the rows every 15 um and add clusters where the grid leaves a
  # point out of reach
  set step [expr {round(15.0 * $dbu)}]
  set sampled_rows [dict create]
  set last_y ""
  foreach entry $spare_rows {
    set y [lindex $entry 0]
    if {$last_y eq "" || $y - $last_y >= $step} {
      dict set sampled_rows $y 1
      set last_y $y
    }
  }
  set samples {}
  foreach entry $spare_rows {
    lassign $entry y x0 x1
    if {![dict exists $sampled_rows $y]} continue
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lappend samples [list $x $y]
    }
  }
  set distances {}
  foreach sample $samples {
    lassign $sample sx sy
    set best Inf
    foreach center $centers {
      lassign $center cx cy
      set best [expr {min($best, abs($sx - $cx) + abs($sy - $cy))}]
    }
    lappend distances $best
  }
  set reach [expr {round($spare_grid_reach * $dbu)}]
  set added 0
  set refused {}
  while {1} {
    set worst -1
    set worst_index -1
    set index 0
    foreach distance $distances {
      if {$distance > $worst && [lsearch -exact -integer $refused $index] < 0} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $reach} break
    lassign [lindex $samples $worst_index] x y

    # Keep the new cluster's window clear of the pin edges
    set x [expr {max($x, [$core xMin] + $keepout + $window / 2)}]
    set y [expr {min($y, [$core yMax] - $keepout)}]
    set name [format "f%02d" $added]
    if {![spare_cluster_at $name $x $y $clock_net $enable_net $reset_net]} {
      lappend refused $worst_index
      continue
    }
    incr added
    set index 0
    foreach sample $samples {
      lassign $sample sx sy
      lset distances $index [expr {min([lindex $distances $index], abs($sx - $x) + abs($sy - $y))}]
      incr index
    }
  }
  set worst [tcl::mathfunc::max {*}$distances]
  puts [format "spares: %d clusters added where the grid left rows out of reach, farthest row point %.1f um from a cluster" \
    $added [expr {$worst / double($dbu)}]]
  return [expr {[llength $centers] + $added}]
}

# Place and connect a grid cluster around a point, unless it lies in the
# keep-out along the pin edges, away from the rows or without room
proc spare_cluster_at {name x y clock_net enable_net reset_net} {
  global spare_edge_keepout spare_cluster spare_rows spare_window
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keepout [expr {round($spare_edge_keepout * $dbu)}]
  set window [expr {round($spare_window * $dbu)}]
  if {$x - [$core xMin] < $keepout || [$core yMax] - $y < $keepout} {
    return 0
  }
  set g0 [expr {$x - $window / 2}]
  set g1 [expr {$x + $window / 2}]
  set covered 0
  foreach entry $spare_rows {
    lassign $entry row_y row_x0 row_x1
    if {abs($row_y - $y) < 20 * $dbu && $row_x0 <= $x && $row_x1 >= $x} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    return 0
  }
  set result [place_cluster $name $spare_cluster $g0 $g1 $y]
  if {$result eq ""} {
    return 0
  }
  lassign $result insts ties
  connect_cluster $name $insts $ties $clock_net $enable_net $reset_net
  return 1
}

# Clusters for the register map and interrupt, and the revision ties, at the
# placed centroid of the interrupt and read-data registers of u_ctrl
proc place_ctrl_spares {} {
  global spare_ctrl_groups spare_ctrl_cluster spare_rows spare_free
  global spare_revision_pattern spare_window
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Free stretches with the grid clusters taken
  set spare_free [dict create]
  set spare_rows [spare_rows]
  spare_occupy_fixed
  lassign [spare_flop_nets] clock_net enable_net reset_net
  set window [expr {round($spare_window * $dbu)}]

  # One cluster at the centroid of each register group, or in a window
  # beside it where the centroid has no room
  set index 0
  foreach {group patterns} $spare_ctrl_groups {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
          break
        }
      }
    }
    if {[llength $xs] == 0} {
      error "spares: no cell matches $patterns"
    }
    set center_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set center_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    puts [format "spares: centroid of %d u_ctrl %s registers at %.1f %.1f um" \
      [llength $xs] $group [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
    set placed 0
    foreach shift {0 1 -1 2 -2 3 -3} {
      set g0 [expr {$center_x + $shift * $window - $window / 2}]
      set result [place_cluster "ctrl$index" $spare_ctrl_cluster $g0 [expr {$g0 + $window}] $center_y]
      if {$result eq ""} continue
      lassign $result insts ties
      connect_cluster "ctrl$index" $insts $ties $clock_net $enable_net $reset_net
      set placed 1
      break
    }
    if {!$placed} {
      error "spares: no room for the u_ctrl $group cluster"
    }
    incr index
  }

  # Each revision bit straight on its tie, with a tie of the other kind beside it
  set revision_ties {}
  foreach inst [$block getInsts] {
    if {[string match $spare_revision_pattern [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend revision_ties $inst
    }
  }
  set revision_ties [lsort -command [list apply {{a b} {string compare [$a getName] [$b getName]}}] $revision_ties]
  if {[llength $revision_ties] == 0} {
    error "spares: no revision tie matches $spare_revision_pattern"
  }
  set bit 0
  foreach tie $revision_ties {
    set master [[$tie getMaster] getName]
    set pin [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set net [[$tie findITerm $pin] getNet]
    set loads [constant_loads $net]
    foreach load $loads {
      set iterm [lindex $load 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set other_master [expr {$master eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set other [odb::dbInst_create $block [[ord::get_db] findMaster $other_master] "revision_alt_$bit"]
    set pair [list [list revision $master $bit] [list alternate $other_master $bit]]
    set width [expr {2 * [[$tie getMaster] getWidth]}]
    set done 0
    set gaps [window_gaps [expr {$center_x - 2 * $window}] [expr {$center_x + 2 * $window}]]
    foreach row [lsort -integer -index 1 [lmap row $spare_rows {list $row [expr {abs([lindex $row 0] - $center_y)}]}]] {
      set row [lindex $row 0]
      foreach gap $gaps {
        lassign $gap g0 g1
        set x [spare_fit $row $width $g0 $g1]
        if {$x < 0} continue
        spare_occupy [lindex $row 0] $x [expr {$x + $width}]
        foreach inst [list $tie $other] offset [list 0 [[$tie getMaster] getWidth]] {
          $inst setOrient [lindex $row 4]
          $inst setLocation [expr {$x + $offset}] [lindex $row 0]
          $inst setPlacementStatus FIRM
          $inst setDoNotTouch 1
        }
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} {
      error "spares: no room for revision bit $bit"
    }
    $net setDoNotTouch 1
    puts "spares: revision bit $bit on [$tie getName] ($master), [llength $loads] loads, [$other getName] beside it"
    incr bit
  }
  return $index
}

# Hold or free the spare cells. The flops are freed while the tree builder
# and hold repair rewire their clock and scan pins, and their masters are
# checked when they are held again.
proc hold_spares {flops} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![string match revision_alt_* $name]} continue
    if {[string match *_dff_* $name]} {
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
        error "spares: $name became [[$inst getMaster] getName]"
      }
      $inst setDoNotTouch $flops
    } else {
      $inst setDoNotTouch 1
    }
    incr count
  }
  return $count
}

# Count the spare cells and revision alternates, and the starting
# utilization with them beside the design's own
proc report_spare_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spare_area 0.0
  set design_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]] || [string match revision_alt_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    } else {
      set design_area [expr {$design_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "spares: %d spare cells and revision alternates, %.0f um2" $spares $spare_area]
  puts [format "spares: starting utilization %.3f%% without them, %.3f%% with them" \
    [expr {100 * $design_area / $core_area}] [expr {100 * ($design_area + $spare_area) / $core_area}]]
}
