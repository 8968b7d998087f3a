# Clock tree check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc fail {message} {
  puts "clock check: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set def_file [setting DEF [file join $build_dir layout 6_final.def]]
set check_sdc [setting CHECK_SDC [file join $repo_dir constraints func.sdc]]
set clock_name [setting CHECK_CLOCK clk_core]
set latency_limit [setting MAX_LATENCY 3.0]
set skew_limit [setting MAX_SKEW 0.6]
set macro_pin_count 20
foreach file [list $def_file $check_sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach value [list $latency_limit $skew_limit] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "limit '$value' is not a positive number"
  }
}

# Sink pins by master
set sink_rules {
  sg13g2_*df*    CLK
  sg13g2_*lgcp*  CLK
  sg13g2_dlh*    GATE
  sg13g2_dll*    GATE_N
  RM_IHPSG13_*   {A_CLK A_BIST_CLK}
}

# Load all three corners
set check_corners {slow typ fast}
set cell_corner(typ) typ_1p20V_25C
set macro_corner(typ) typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$check_corners
foreach corner $check_corners {
  read_liberty -corner $corner [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $macro_masters {
    read_liberty -corner $corner [file join $kit_dir sg13g2_sram lib ${master}_$macro_corner($corner).lib]
  }
}
puts "clock check: reading $def_file"
read_def $def_file
read_sdc $check_sdc
source [file join $platform_dir setRC.tcl]
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "clock check: extracting parasitics"
  set spef_file [file join [file dirname [file normalize $def_file]] clock_check.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef_file
  read_spef $spef_file
} else {
  puts "clock check: placed layout, estimating parasitics"
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Collect the sink pins of every sequential cell and macro
set sinks {}
set unconnected {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern pins} $sink_rules {
    if {![string match $pattern $master]} continue
    foreach pin_name $pins {
      set iterm [$inst findITerm $pin_name]
      set label "[$inst getName]/$pin_name"
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend unconnected $label
      } else {
        lappend sinks [list $label [string match RM_* $master] [string match *lgcp* $master]]
      }
    }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] sink pins are not connected: [lrange $unconnected 0 9]"
}

# Read the latest rising arrival of each sink at each corner
set count(flop) 0
set count(gate) 0
set count(macro) 0
set other_clock 0
set unclocked {}
foreach sink $sinks {
  lassign $sink label is_macro is_gate
  set pin [get_pins $label]
  set found [dict create]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index corner side clock edge kind
      if {$clock ne $clock_name || $edge ne "^" || $kind ne "(clock"} continue
      set time [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
    $paths finish
  }
  if {[dict size $found] == 0} {
    if {[llength [sta::pin_property $pin clocks]] && !$is_macro} {
      incr other_clock
    } else {
      lappend unclocked $label
    }
    continue
  }
  if {[dict size $found] != [llength $check_corners]} {
    lappend unclocked $label
    continue
  }
  set kind [expr {$is_macro ? "macro" : ($is_gate ? "gate" : "flop")}]
  incr count($kind)
  dict for {corner time} $found {
    dict set latency $corner $kind $label $time
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no $clock_name arrival at every corner: [lrange $unclocked 0 9]"
}
if {$count(macro) != $macro_pin_count} {
  fail "$count(macro) macro clock pins are on $clock_name, expected $macro_pin_count"
}
puts [format "clock check: %s sinks: %d flip-flops, %d clock gates, %d macro pins (%d sinks on other clocks)" \
  $clock_name $count(flop) $count(gate) $count(macro) $other_clock]

# Tabulate latency and skew per corner
set failed 0
puts [format "%-6s %9s %9s %9s %9s %9s %9s  %s" corner flop_min flop_max gate_min macro_min insertion skew result]
foreach corner $check_corners {
  set all {}
  set kind_min {}
  set kind_max {}
  foreach kind {flop gate macro} {
    if {![dict exists $latency $corner $kind]} {
      dict set kind_min $kind NaN
      continue
    }
    set times [dict values [dict get $latency $corner $kind]]
    lappend all {*}$times
    dict set kind_min $kind [tcl::mathfunc::min {*}$times]
    dict set kind_max $kind [tcl::mathfunc::max {*}$times]
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  set result pass
  if {$insertion > $latency_limit || $skew > $skew_limit} {
    set result FAIL
    set failed 1
  }
  puts [format "%-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $corner \
    [dict get $kind_min flop] [dict get $kind_max flop] [dict get $kind_min gate] \
    [dict get $kind_min macro] $insertion $skew $result]
}

# Name the extreme sinks at the slow corner
set slow_times {}
foreach kind {flop gate macro} {
  if {[dict exists $latency slow $kind]} {
    dict for {label time} [dict get $latency slow $kind] {
      lappend slow_times [list $label $time]
    }
  }
}
set ordered [lsort -real -index 1 $slow_times]
puts [format "earliest at slow: %s %.3f ns" {*}[lindex $ordered 0]]
puts [format "latest at slow:   %s %.3f ns" {*}[lindex $ordered end]]

if {$failed} {
  fail "insertion delay over $latency_limit ns or skew over $skew_limit ns"
}
puts "clock check: pass (insertion at most $latency_limit ns, skew at most $skew_limit ns)"
