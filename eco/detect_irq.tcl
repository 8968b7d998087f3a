# DETECT interrupt ECO

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

load_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_global_route_layer-$max_signal_layer
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir [file dirname $::env(OUT_DB)]
set out_root [file rootname $::env(OUT_DB)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set layout_stage eco_trial
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# ID's metal revision after the ECO, and DECODE's code in whb_ctrl's state_t
set metal_revision 2
set decode_state 1

# Repair hold on the new paths below this margin (ns), as the routed repair
# of the flow does, because the sign-off extraction reads hold a little
# worse than this one
set hold_margin 0.05

# Grid clusters lend a cell only within this reach (um), once the u_ctrl
# clusters have none of a kind left
set grid_reach 300.0

# A new input joins no net that drives this many loads already, the default
# fanout limit of the kit's Liberty
set max_fanout 8

# Random vectors for the functional tests of the traced nets
set vectors 256
expr {srand(1)}

proc say {message} {
  puts "eco-trial: $message"
}

proc fail {message} {
  error "eco-trial: $message"
}

# Names and places

proc plain_name {name} {
  string map {\\ ""} $name
}

proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

proc distance_um {a b} {
  global dbu
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

proc point_um {point} {
  global dbu
  format "%.1f %.1f" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

# Registers by the RTL name in front of the cell's suffix, such as
# u_ctrl.irq_status[0] for u_ctrl.irq_status[0]$_DFF_PP0_
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    fail "no single register $name in the database"
  }
  lindex [dict get $registers $name] 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  $iterm getNet
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A net and its copies behind buffers
proc repeated_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      set copy [[output_iterm $inst] getNet]
      if {$copy ne "NULL" && $copy ni $nets} {
        lappend nets $copy
      }
    }
  }
  return $nets
}

# Pin of a net nearest a point
proc nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set place [center [$iterm getInst]]
    if {$best eq "" || [distance_um $place $point] < [distance_um $best $point]} {
      set best $place
    }
  }
  if {$best eq ""} {
    fail "net [$net getName] has no pins"
  }
  return $best
}

# Cell functions on random vectors

# Output function as a Tcl expression over in(PIN), or nothing for a
# register, latch, clock gate or macro
proc cell_function {master pin} {
  global cell_functions
  set key $master/$pin
  if {[info exists cell_functions($key)]} {
    return $cell_functions($key)
  }
  set result ""
  set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$lib_pin ne ""} {
    set function [get_property $lib_pin function]
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    set known 1
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {$name ni $inputs} {
        set known 0
      }
    }
    if {$function ne "" && $known} {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} result
      set result [string map {* && + ||} $result]
    }
  }
  set cell_functions($key) $result
}

proc driver_function {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]
}

# Nets within a depth of cells above a net, each with its depth
proc fanin_cone {net depth} {
  global cones
  if {[info exists cones($net/$depth)]} {
    return $cones($net/$depth)
  }
  set cone [dict create $net 0]
  set frontier [list $net]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach upper $frontier {
      if {[driver_function $upper] eq ""} continue
      foreach iterm [[[$upper getFirstOutput] getInst] getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL" || [dict exists $cone $input]} continue
        dict set cone $input $level
        lappend next $input
      }
    }
    set frontier $next
  }
  set cones($net/$depth) $cone
}

# Value of a net in the current vector. A forced net takes its value, a net
# inside the cone follows its driver, and any other net a random value that
# holds for the whole vector.
proc net_value {net} {
  global net_values forced_values leaf_values value_cone
  if {[info exists net_values($net)]} {
    return $net_values($net)
  }
  if {[info exists forced_values($net)]} {
    return [set net_values($net) $forced_values($net)]
  }
  set function [expr {[dict exists $value_cone $net] ? [driver_function $net] : ""}]
  if {$function eq ""} {
    if {![info exists leaf_values($net)]} {
      set leaf_values($net) [expr {rand() < 0.5}]
    }
    return [set net_values($net) $leaf_values($net)]
  }
  foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [net_value $input]}]
    }
  }
  set net_values($net) [expr $function]
}

# Whether a root follows a data net in any vector, with some nets forced
proc depends_on {root data force} {
  global net_values forced_values leaf_values value_cone vectors
  set value_cone [fanin_cone $root 10]
  for {set vector 0} {$vector < $vectors} {incr vector} {
    array unset leaf_values
    set results {}
    foreach level {0 1} {
      array unset net_values
      array unset forced_values
      array set forced_values $force
      set forced_values($data) $level
      lappend results [net_value $root]
    }
    if {[lindex $results 0] != [lindex $results 1]} {
      return 1
    }
  }
  return 0
}

# A net gates data into a root when the root ignores the data while the net
# is off and can follow it while the net is at its active level
proc gates {net root data level} {
  expr {![depends_on $root $data [list $net [expr {!$level}]]] && [depends_on $root $data [list $net $level]]}
}

# Whether a root equals another net in every vector, with some nets forced
proc follows {root other force} {
  global net_values forced_values leaf_values value_cone vectors
  set value_cone [fanin_cone $root 10]
  for {set vector 0} {$vector < $vectors} {incr vector} {
    array unset leaf_values
    array unset net_values
    array unset forced_values
    array set forced_values $force
    if {[net_value $root] != [net_value $other]} {
      return 0
    }
  }
  return 1
}

# Whether a net equals a function of some leaves on every value of those
# leaves, with the other leaves random
proc computes {net leaves function} {
  global net_values forced_values leaf_values value_cone
  set value_cone [fanin_cone $net 8]
  set count [llength $leaves]
  for {set repeat 0} {$repeat < 8} {incr repeat} {
    for {set code 0} {$code < (1 << $count)} {incr code} {
      array unset leaf_values
      array unset net_values
      array unset forced_values
      set bits {}
      set index 0
      foreach input $leaves {
        set forced_values($input) [expr {($code >> $index) & 1}]
        lappend bits $forced_values($input)
        incr index
      }
      if {[net_value $net] != [apply $function {*}$bits]} {
        return 0
      }
    }
  }
  return 1
}

# Nets in the cones of every root, nearest first, without the roots and
# the register outputs
proc common_nets {roots depth} {
  set common [fanin_cone [lindex $roots 0] $depth]
  foreach root [lrange $roots 1 end] {
    set cone [fanin_cone $root $depth]
    set kept [dict create]
    dict for {net level} $common {
      if {[dict exists $cone $net]} {
        dict set kept $net [expr {max($level, [dict get $cone $net])}]
      }
    }
    set common $kept
  }
  set result {}
  dict for {net level} $common {
    if {$level > 0 && [driver_function $net] ne ""} {
      lappend result [list $net $level]
    }
  }
  lsort -integer -index 1 $result
}

# The nearest common net that passes a check, with the check's result
proc nearest_common {what roots depth check} {
  set found {}
  set found_level 0
  foreach entry [common_nets $roots $depth] {
    lassign $entry net level
    if {[llength $found] && $level > $found_level} break
    set result [apply $check $net]
    if {$result ne ""} {
      lappend found [list $net $result]
      set found_level $level
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] nets found for $what"
  }
  say "$what is [[lindex $found 0 0] getName], $found_level cells above the existing bits"
  lindex $found 0
}

# The net that gates a register into every existing read-data bit, at the
# cell where the register enters that bit's cone, with its active level
proc read_select {what roots datas} {
  set common {}
  set first 1
  foreach root $roots data $datas {
    set cone [fanin_cone $root 10]
    set passed {}
    foreach iterm [$data getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [[output_iterm $inst] getNet]
      if {$output eq "NULL" || ![dict exists $cone $output]} continue
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {![$other isInputSignal] || $net eq "NULL" || $net eq $data} continue
        foreach level {1 0} {
          if {[list $net $level] ni $passed && [gates $net $root $data $level]} {
            lappend passed [list $net $level]
          }
        }
      }
    }
    set common [expr {$first ? $passed : [lmap entry $common {expr {$entry in $passed ? $entry : [continue]}}]}]
    set first 0
  }
  if {[llength $common] != 1} {
    fail "[llength $common] nets found for $what"
  }
  lassign [lindex $common 0] net level
  say "$what is [$net getName], active [expr {$level ? "high" : "low"}]"
  lindex $common 0
}

# Connections

# Lift dont_touch from the cell and both nets for the change, and set it
# again after, since the spare cells, their ties and the planned trees are
# held
proc connect {iterm net} {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  return $net
}

# Pins and places of every net. Cells go by their index, which a new name
# keeps.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getId]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Spare cells

set spare_kinds {dff nand2 nor2 inv aoi21 oai21 mux2 xor2 and2 or2 buf4 delay diode}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind index] && $kind in $spare_kinds} {
    lappend spares [list $inst $cluster $kind]
  }
}
set hub_points [lmap entry $spares {expr {[string match ctrl* [lindex $entry 1]] ? [center [lindex $entry 0]] : [continue]}}]
if {[llength $hub_points] == 0} {
  fail "the database holds no u_ctrl spare clusters"
}
set hub [centroid $hub_points]
say "[llength $spares] spare cells, the u_ctrl clusters centred at [point_um $hub] um"

# A spare is free while its output is open, or a flop's D is on its tie
proc is_free {inst kind} {
  if {$kind eq "dff"} {
    return [string match spare_*_tie_net_* [[pin_net $inst D] getName]]
  }
  if {$kind eq "diode"} {
    return [expr {[[$inst findITerm A] getNet] eq "NULL"}]
  }
  expr {[[output_iterm $inst] getNet] eq "NULL"}
}

# Take the free spare of a kind nearest a point, from the u_ctrl clusters
# and then from the grid clusters within reach
set used {}

proc take_spare {kind point role} {
  global spares used grid_reach
  set best ""
  set nearest_grid ""
  foreach group {ctrl grid} {
    foreach entry $spares {
      lassign $entry inst cluster entry_kind
      if {$entry_kind ne $kind || [dict exists $used $inst] || ![is_free $inst $kind]} continue
      if {[string match ctrl* $cluster] != ($group eq "ctrl")} continue
      set distance [distance_um [center $inst] $point]
      if {$group eq "grid" && ($nearest_grid eq "" || $distance < $nearest_grid)} {
        set nearest_grid $distance
      }
      if {$group eq "grid" && $distance > $grid_reach} continue
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $inst $cluster $distance]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    set nearest [expr {$nearest_grid eq "" ? "none is free in any cluster" : [format "the nearest free one is %.1f um away" $nearest_grid]}]
    fail "no free spare $kind for $role in the u_ctrl clusters or within $grid_reach um of [point_um $point]: $nearest"
  }
  lassign $best inst cluster
  dict set used $inst [list $cluster $kind $role [$inst getName]]
  return $inst
}

# Existing interrupt bits

set status_flops {}
set enable_flops {}
set read_flops {}
set data_nets {}
set status_nets {}
set enable_nets {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend status_flops [register "u_ctrl.irq_status\[$bit\]"]
  lappend enable_flops [register "u_ctrl.irq_enable\[$bit\]"]
  lappend read_flops [register "u_ctrl.reg_rdata\[$bit\]"]
  lappend data_nets [pin_net [register "u_apb.held_wdata\[$bit\]"] Q]
  lappend status_nets [pin_net [lindex $status_flops end] Q]
  lappend enable_nets [pin_net [lindex $enable_flops end] Q]
}
set status_roots [lmap flop $status_flops {pin_net $flop D}]
set enable_roots [lmap flop $enable_flops {pin_net $flop D}]
set read_roots [lmap flop $read_flops {pin_net $flop D}]

# IRQ_ST write strobe. While it is off no status bit follows its write data,
# and while it is on a bit written with 1 no longer holds.
lassign [nearest_common "the IRQ_ST write strobe" $status_roots 3 {{net} {
  global status_roots data_nets status_nets
  foreach level {1 0} {
    set all 1
    foreach root $status_roots data $data_nets held $status_nets {
      if {![gates $net $root $data $level] || [depends_on $root $held [list $net $level $data 1]]} {
        set all 0
        break
      }
    }
    if {$all} {
      return $level
    }
  }
  return ""
}}] signal(clear) clear_level
say "the IRQ_ST write strobe is active [expr {$clear_level ? "high" : "low"}]"

# IRQ_EN select. At one level every enable bit takes its write data, at the
# other it holds; the bank's clock gate adds the write.
lassign [nearest_common "the IRQ_EN select" $enable_roots 3 {{net} {
  global enable_roots data_nets enable_nets
  foreach level {1 0} {
    set all 1
    foreach root $enable_roots data $data_nets held $enable_nets {
      if {![follows $root $data [list $net $level]] || ![follows $root $held [list $net [expr {!$level}]]]} {
        set all 0
        break
      }
    }
    if {$all} {
      return $level
    }
  }
  return ""
}}] signal(enable_select) enable_select_level
say "the IRQ_EN select is active [expr {$enable_select_level ? "high" : "low"}]"

# Bank write strobe, on the enables of the enable bits' clock gates
set signal(enable_write) {}
foreach flop $enable_flops {
  set gate [[[pin_net $flop CLK] getFirstOutput] getInst]
  if {[$gate findITerm GATE] eq "NULL"} {
    fail "[$flop getName] is clocked by [$gate getName], which is no clock gate"
  }
  set net [pin_net $gate GATE]
  if {$net ni $signal(enable_write)} {
    lappend signal(enable_write) $net
  }
}
say "the configuration bank's write strobe is [join [lmap net $signal(enable_write) {$net getName}] {, }]"

# Read selects of IRQ_ST and IRQ_EN
lassign [read_select "the IRQ_ST read select" $read_roots $status_nets] signal(read_status_select) read_status_level
lassign [read_select "the IRQ_EN read select" $read_roots $enable_nets] signal(read_enable_select) read_enable_level

# Local read answer of reg_rdata[5], DECODE without a write, or its complement
set read_flop [register "u_ctrl.reg_rdata\[5\]"]
set signal(read_old) [pin_net $read_flop D]
set state_nets [lmap bit {0 1 2} {pin_net [register "u_ctrl.state\[$bit\]"] Q}]
set write_net [pin_net [register u_apb.held_write] Q]
set signal(read_decode) ""
foreach entry [lsort -integer -index 1 [lmap {net level} [fanin_cone $signal(read_old) 3] {list $net $level}]] {
  set net [lindex $entry 0]
  if {[lindex $entry 1] == 0 || [driver_function $net] eq ""} continue
  foreach level {1 0} {
    set function [list {s0 s1 s2 write} \
      "expr {((\$s0 | \$s1 << 1 | \$s2 << 2) == $decode_state && !\$write) == $level}"]
    if {[computes $net [concat $state_nets [list $write_net]] $function]} {
      set signal(read_decode) $net
      set read_decode_level $level
      break
    }
  }
  if {$signal(read_decode) ne ""} break
}
if {$signal(read_decode) eq ""} {
  fail "no net of DECODE without a write in the cone of reg_rdata\[5\]"
}
say "the local read answer of reg_rdata\[5\] is [$signal(read_decode) getName],\
  active [expr {$read_decode_level ? "high" : "low"}]"

# Write data, the correlator's DETECT strobe and the two D nets that take a
# new term
set signal(write_data) [pin_net [register "u_apb.held_wdata\[5\]"] Q]
set signal(detect) [pin_net [register u_correlator.det_valid] Q]
set irq_flop [register u_ctrl.irq_core]
set signal(irq_old) [pin_net $irq_flop D]
foreach name {write_data detect irq_old read_old} {
  say "$name is [$signal($name) getName]"
}

# A new input may take any buffered copy of a signal
foreach name {clear enable_select enable_write read_status_select read_enable_select read_decode write_data detect} {
  set copies {}
  foreach net $signal($name) {
    foreach copy [repeated_nets $net] {
      if {$copy ni $copies} {
        lappend copies $copy
      }
    }
  }
  set signal($name) $copies
}

# Cell names of the new registers in the patched synthesis
set register_cells [dict create]
set stream [open $::env(REGISTERS)]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] rtl_name policy cell
  dict set register_cells $rtl_name $cell
}
close $stream
foreach name {irq_status irq_enable} {
  if {![dict exists $register_cells "u_ctrl/$name\[5\]"]} {
    fail "no u_ctrl/$name\[5\] in $::env(REGISTERS)"
  }
}

# Base timing

define_process_corner -ext_model_index 0 X

proc extract_wires {} {
  global platform_dir out_root
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $out_root.spef
  read_spef $out_root.spef
}

proc limit_violations {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

extract_wires
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    say [format "base: %-5s %-5s worst %8.3f ns" $corner $check [sta::worst_slack -$side -corner $corner]]
  }
}
set base_violations [limit_violations]
say "base: [join $base_violations /] slew, load and fanout violations"

# Edit

set before [net_pins]
global_route -start_incremental

# Spare flops for IRQ_ST[5] and IRQ_EN[5], nearest their bits
foreach {name flops register} [list status $status_flops IRQ_ST\[5\] enable $enable_flops IRQ_EN\[5\]] {
  set flop [take_spare dff [centroid [lmap inst $flops {center $inst}]] $register]
  set spare_flop($name) $flop
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    connect $q [new_net "detect_irq_$name"]
  }
  set signal($name) [$q getNet]
}

# Complement outputs for read selects that are active low
foreach {name level} [list status $read_status_level enable $read_enable_level] {
  if {!$level} {
    set signal(${name}_n) [new_net "detect_irq_${name}_n"]
    connect [$spare_flop($name) findITerm Q_N] $signal(${name}_n)
  }
}

# The new logic, one spare gate a line: name, kind and inputs. Each output
# drives a net named detect_irq_<name>.
set logic {}

# Status, cleared by a written 1 under the IRQ_ST strobe and set by DETECT
if {$clear_level} {
  lappend logic \
    status_hold    nand2 {A clear B write_data} \
    status_low     aoi21 {A1 status A2 status_hold B1 detect} \
    status_next    inv   {A status_low}
} else {
  lappend logic \
    status_cleared and2  {A status B clear} \
    status_kept    mux2  {A0 status A1 status_cleared S write_data} \
    status_next    or2   {A status_kept B detect}
}

# Enable, loaded with the write data under the select and the bank's gate
lassign [expr {$enable_select_level ? {enable write_data} : {write_data enable}}] select_off select_on
lappend logic \
  enable_pick mux2 [list A0 $select_off A1 $select_on S enable_select] \
  enable_next mux2 {A0 enable A1 enable_pick S enable_write}

# Interrupt
lappend logic \
  interrupt and2 {A status B enable} \
  irq_next  or2  {A irq_old B interrupt}

# Read data bit 5
foreach {term select source level} [list read_status_n read_status_select status $read_status_level \
    read_enable_n read_enable_select enable $read_enable_level] {
  if {$level} {
    lappend logic $term nand2 [list A $select B $source]
  } else {
    lappend logic $term or2 [list A $select B ${source}_n]
  }
}
if {$read_decode_level} {
  lappend logic \
    read_bit  nand2 {A read_status_n B read_enable_n} \
    read_term and2  {A read_decode B read_bit}
} else {
  lappend logic \
    read_none and2  {A read_status_n B read_enable_n} \
    read_term nor2  {A read_decode B read_none}
}
lappend logic read_next or2 {A read_old B read_term}

set sinks [list status_next [$spare_flop(status) findITerm D] enable_next [$spare_flop(enable) findITerm D] \
  irq_next [$irq_flop findITerm D] read_next [$read_flop findITerm D]]

# Place of a signal seen from a point: its new cell, or the nearest pin of
# its nearest copy
proc signal_point {name point} {
  global signal gate_of
  if {[info exists gate_of($name)]} {
    return [center $gate_of($name)]
  }
  set best ""
  foreach net $signal($name) {
    set place [nearest_pin $net $point]
    if {$best eq "" || [distance_um $place $point] < [distance_um $best $point]} {
      set best $place
    }
  }
  return $best
}

# Copy of a signal nearest a point, among those below the fanout limit
proc signal_net {name point} {
  global signal max_fanout
  set best ""
  foreach net $signal($name) {
    if {[load_count $net] >= $max_fanout} continue
    if {$best eq "" || [distance_um [nearest_pin $net $point] $point] < [distance_um [nearest_pin $best $point] $point]} {
      set best $net
    }
  }
  if {$best eq ""} {
    fail "every copy of $name drives $max_fanout loads already"
  }
  return $best
}

# Take each gate nearest its inputs and sink, and connect it
foreach {name kind inputs} $logic {
  set points [lmap {pin source} $inputs {signal_point $source $hub}]
  if {[dict exists $sinks $name]} {
    lappend points [center [[dict get $sinks $name] getInst]]
  }
  set gate [take_spare $kind [centroid $points] $name]
  set gate_of($name) $gate
  foreach {pin source} $inputs {
    connect [$gate findITerm $pin] [signal_net $source [center $gate]]
  }
  set signal($name) [new_net "detect_irq_$name"]
  connect [output_iterm $gate] $signal($name)
}

# Move the D pins of the two flops, irq_core and reg_rdata[5]
dict for {name iterm} $sinks {
  connect $iterm $signal($name)
}

# Name the flops as the patched synthesis names the new registers, so that
# the equivalence pairs them
foreach {name register} {status irq_status enable irq_enable} {
  set cell [db_name [dict get $register_cells "u_ctrl/$register\[5\]"]]
  set flop $spare_flop($name)
  if {[$block findInst $cell] ne "NULL" || ![$flop rename $cell]} {
    fail "cannot rename [$flop getName] to $cell"
  }
  say "[lindex [dict get $used $flop] 3] renamed $cell"
}

# Move each revision bit that changes to the tie of the other kind beside it
foreach tie [$block getInsts] {
  if {![string match $spare_revision_pattern [$tie getName]] || ![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
  if {![regexp {g_revision\\?\[([0-9]+)\\?\]} [$tie getName] -> bit]} {
    fail "no bit index in [$tie getName]"
  }
  set tie_value [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
  if {$tie_value == (($metal_revision >> $bit) & 1)} continue
  set alternate [$block findInst "revision_alt_$bit"]
  if {$alternate eq "NULL"} {
    fail "no revision_alt_$bit beside [$tie getName]"
  }
  set loads [lmap iterm [[[output_iterm $tie] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set alternate_net [new_net "revision_alt_net_$bit"]
  connect [output_iterm $alternate] $alternate_net
  foreach iterm $loads {
    connect $iterm $alternate_net
  }
  say "revision bit $bit: [llength $loads] load moved from [$tie getName] ([[$tie getMaster] getName])\
    to revision_alt_$bit ([[$alternate getMaster] getName])"
}

# Route, check and repair

# Drop the wires of every net whose pins changed, and route them again
proc route_touched {round} {
  global before block report_dir min_signal_layer max_signal_layer routed
  set after [net_pins]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  say "round $round: [llength $touched] nets to route: [join $touched { }]"
  global_route -end_incremental -congestion_report_file [file join $report_dir eco_trial_congestion.rpt]
  detailed_route -output_drc [file join $report_dir eco_trial_drc.rpt] \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set before $after
  foreach name $touched {
    dict set routed $name 1
  }
  return $touched
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slack to a pin through another, or nothing without a timed path
proc path_slack {side corner to through} {
  set ends [find_timing_paths -path_delay $side -corner $corner -through [sta_pin $through] -to [sta_pin $to]]
  if {[llength $ends] == 0} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# Put a spare delay cell in front of a pin
set delays 0

proc insert_delay {iterm} {
  global delays
  set net [$iterm getNet]
  set delay [take_spare delay [center [$iterm getInst]] "hold delay"]
  connect [$delay findITerm A] $net
  set delayed [new_net "detect_irq_delay_$delays"]
  connect [$delay findITerm X] $delayed
  connect $iterm $delayed
  incr delays
  say "[$delay getName] delays [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Connect a spare diode to a net
proc add_diode {net} {
  set diode [take_spare diode [nearest_pin $net [center [[$net getFirstOutput] getInst]]] "antenna diode"]
  connect [$diode findITerm A] $net
  say "[$diode getName] protects [$net getName]"
}

set endpoints [list "IRQ_ST\[5\]" status_next "IRQ_EN\[5\]" enable_next irq_core irq_next "reg_rdata\[5\]" read_next]

set routed [dict create]
set round 1
while {1} {
  set touched [route_touched $round]

  # Rerouted nets that break an antenna rule
  set antenna_nets {}
  if {[check_antennas] > 0} {
    foreach name $touched {
      if {[check_antennas -net $name] > 0} {
        lappend antenna_nets [$block findNet $name]
      }
    }
    if {[llength $antenna_nets] == 0} {
      fail "antenna violations on nets that the ECO did not touch"
    }
  }

  # New paths that miss hold at the fast corner
  extract_wires
  set late {}
  foreach {name gate} $endpoints {
    set slack [path_slack min fast [dict get $sinks $gate] [output_iterm $gate_of($gate)]]
    if {$slack ne "" && $slack < $hold_margin} {
      say [format "round %d: hold at %s misses the margin of %.3f ns by %.3f ns" $round $name $hold_margin \
        [expr {$hold_margin - $slack}]]
      lappend late [dict get $sinks $gate]
    }
  }
  if {[llength $antenna_nets] == 0 && [llength $late] == 0} break
  if {$round == 3} {
    fail "antennas or hold still fail after $round rounds"
  }

  # Repair with spare diodes and delay cells, and route again
  incr round
  global_route -start_incremental
  foreach net $antenna_nets {
    add_diode $net
  }
  foreach iterm $late {
    insert_delay $iterm
  }
}
check_placement -verbose

# Slew, load and fanout against the base
set violations [limit_violations]
say "[join $violations /] slew, load and fanout violations"
foreach count $violations base $base_violations {
  if {$count > $base} {
    fail "the ECO adds slew, load or fanout violations"
  }
}

# Router markers and antenna violations on the final wires
drt::check_drc -output_file [file join $report_dir eco_trial_final_drc.rpt]
set antenna_count [check_antennas -report_file [file join $report_dir eco_trial_antenna.rpt]]
say "$antenna_count antenna violations, [dict size $routed] nets routed again in $round rounds"

write_stage
write_verilog -remove_cells $filler_cells $out_root.v
puts "wrote $out_root.v"

# Spare cells used, and how far each reaches

# Distance from a pin's cell to the nearest other pin of its net
proc pin_reach {iterm} {
  set own [center [$iterm getInst]]
  set best ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other getInst] eq [$iterm getInst]} continue
    set distance [distance_um [center [$other getInst]] $own]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set report [open [file join $report_dir eco_trial_spares.rpt] w]
puts $report [format "%-22s %-8s %-6s %-14s %9s  %s" cell cluster kind role "reach um" \
  "pins: net and distance to its nearest other pin (um)"]
dict for {inst entry} $used {
  lassign $entry cluster kind role original
  set pins {}
  set reach 0.0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || $pin in {SCE SCD RESET_B CLK}} continue
    set distance [pin_reach $iterm]
    if {$distance eq ""} continue
    lappend pins [format "%s %s %.1f" $pin [[$iterm getNet] getName] $distance]
    set reach [expr {max($reach, $distance)}]
  }
  set line [format "%-22s %-8s %-6s %-14s %9.1f  %s" $original $cluster $kind $role $reach [join $pins ", "]]
  puts $report $line
  say "spare $line"
}
close $report

# Slack of the layout and of the new paths at both corners
set report [open [file join $report_dir eco_trial_timing.rpt] w]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set line [format "%-5s %-5s worst %8.3f ns  TNS %10.3f ns" $corner $check \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    puts $report $line
    say $line
  }
}
puts $report ""
puts $report [format "%-14s %-14s %10s %10s %10s %10s" endpoint through "setup slow" "setup fast" "hold slow" "hold fast"]
foreach {name gate} $endpoints {
  set figures {}
  foreach {side corner} {max slow max fast min slow min fast} {
    set slack [path_slack $side $corner [dict get $sinks $gate] [output_iterm $gate_of($gate)]]
    if {$slack eq ""} {
      lappend figures none
    } else {
      lappend figures [format "%+.3f" $slack]
    }
  }
  set line [format "%-14s %-14s %10s %10s %10s %10s" $name $gate {*}$figures]
  puts $report $line
  say "new path $line"
}
close $report
report_checks -path_delay max -corner slow -through [sta_pin [output_iterm $gate_of(read_next)]] \
  -fields {slew cap fanout} -digits 3 > [file join $report_dir eco_trial_setup.rpt]
report_checks -path_delay min -corner fast -through [sta_pin [output_iterm $gate_of(status_next)]] \
  -fields {slew cap fanout} -digits 3 > [file join $report_dir eco_trial_hold.rpt]
