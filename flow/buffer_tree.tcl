# Planned buffer trees and shared tie cells

# Split loads, each a list {iterm x y}, into groups of at most fanout loads
# whose half-perimeter stays within span database units (no bound at 0)
proc split_loads {loads fanout span} {
  set pending [list $loads]
  set groups {}
  while {[llength $pending]} {
    set part [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap load $part {lindex $load 1}]
    set ys [lmap load $part {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $part] == 1 || ([llength $part] <= $fanout && ($span == 0 || $width + $height <= $span))} {
      lappend groups $part
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $part]
    set count [expr {([llength $part] + $fanout - 1) / $fanout}]
    set cut [expr {$count > 1 ? ($count / 2) * $fanout : [llength $part] / 2}]
    lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $groups
}

# Centre of a group of loads
proc group_center {group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
  return [list $x $y]
}

# Input pins on a net with the centres of their cells
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      error "buffer tree: net [$net getName] drives port [$bterm getName]"
    }
  }
  return $loads
}

# Take out the buffers that layout put below a net, so that every sink hangs
# on the net again. Buffers from synthesis keep their place.
proc strip_buffer_tree {net} {
  set removed 0
  while {1} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![regexp {^(u_|_)} [$inst getName]]} {
        lappend buffers $inst
      }
    }
    if {![llength $buffers]} {
      return $removed
    }
    foreach inst $buffers {
      set out_net [[$inst findITerm X] getNet]
      [$inst findITerm A] disconnect
      if {$out_net ne "NULL"} {
        foreach load [$out_net getITerms] {
          if {[$load getInst] eq $inst} continue
          $load disconnect
          $load connect $net
        }
        [$inst findITerm X] disconnect
        odb::dbNet_destroy $out_net
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Buffer a net into a tree of at most fanout loads on each net, with the
# leaves grouped within span um. The buffer grows with the spread of its
# loads, so that repair finds little left to do. The buffers and the nets
# below them are marked dont_touch, and the root net is left to repair,
# because a weak driver of the root may need a larger size.
proc plan_buffer_tree {net prefix fanout span} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set loads [net_loads $net]
  set level 0
  set buffers 0
  set created {}
  while {[llength $loads] > $fanout} {
    set groups [split_loads $loads $fanout [expr {$level == 0 ? round($span * $dbu) : 0}]]
    set next {}
    set index 0
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      set master [expr {$spread < 80 ? "sg13g2_buf_1" : $spread < 250 ? "sg13g2_buf_2" : $spread < 700 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set buffer [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${level}_$index"]
      set out_net [odb::dbNet_create $block "${prefix}_net_${level}_$index"]
      [$buffer findITerm X] connect $out_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $out_net
      }
      set input [$buffer findITerm A]
      $input connect $net
      lassign [group_center $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend created $buffer $out_net
      lappend next [list $input $x $y]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }
  foreach object $created {
    $object setDoNotTouch 1
  }
  return $buffers
}

# Mark or clear dont_touch on the planned tree buffers and the nets they
# drive. Setup repair otherwise rebuilds these trees into inverter pairs for
# area, on nets with many nanoseconds of slack, and the tree stages must
# clear the marks before they edit the nets.
proc mark_planned_trees {value} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match tree_* [$inst getName]]} continue
    $inst setDoNotTouch $value
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch $value
    }
    incr count
  }
  return $count
}

# Input pins that a constant net reaches through the buffers that synthesis
# put on it, which are taken out. The router's timer skips constant nets,
# but sign-off holds their slew to the limits: such a buffer of the smallest
# size drove eight SRAM mask pins 400 um apart at 0.74 ns.
proc constant_loads {net} {
  set loads {}
  foreach load [net_loads $net] {
    set inst [[lindex $load 0] getInst]
    set out_net NULL
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm X] getNet]
    }
    if {$out_net eq "NULL" || [llength [$out_net getBTerms]]} {
      lappend loads $load
      continue
    }
    set loads [concat $loads [constant_loads $out_net]]
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $out_net
    odb::dbInst_destroy $inst
  }
  return $loads
}

# Give every group of up to fanout tie pins within span um its own tie cell.
# Keep them from repair, which would split them again for wire length.
proc share_tie_cells {fanout span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie_nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
        dict lappend tie_nets [$master getName] [list $inst [$iterm getNet] [[$iterm getMTerm] getName]]
      }
    }
  }
  set before 0
  set after 0
  dict for {master_name ties} $tie_nets {
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    foreach tie $ties {
      lassign $tie inst net pin
      set loads [concat $loads [constant_loads $net]]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr before
    }
    set index 0
    foreach group [split_loads $loads $fanout [expr {round($span * $dbu)}]] {
      set tie [odb::dbInst_create $block $master "tie_${pin}_$index"]
      set net [odb::dbNet_create $block "tie_${pin}_net_$index"]
      [$tie findITerm $pin] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      lassign [group_center $group] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      incr index
      incr after
    }
  }
  return [list $before $after]
}

# Net behind the input buffer of a port
proc port_tree_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

# Plan a tree for every signal net with more than min_loads loads, leaving
# out clocks and tie cells
proc plan_high_fanout_trees {min_loads fanout span} {
  set planned 0
  set buffers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
        set clock 1
        break
      }
    }
    if {$clock || $loads <= $min_loads} continue
    set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
    incr buffers [plan_buffer_tree $net tree_$name $fanout $span]
    incr planned
  }
  return [list $planned $buffers]
}
