# Placed cells by origin

set report_path $::env(REPORT)

# Collect the instance names of the synthesized netlist
set synthesized [dict create]
set stream [open $::env(SYNTH_NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(} $line -> master name]} {
    dict set synthesized [string map {\\ ""} $name] $master
  }
}
close $stream
puts "cell count: [dict size $synthesized] cells in the synthesized netlist"

read_db $::env(IN_DB)

# Sort every cell of the layout by where it came from
set origins {
  synthesized  "synthesized logic"
  macro        "SRAM macros"
  tie          "tie cells"
  port         "port buffers"
  planned      "planned trees (scan enable, reset, gate enables)"
  design       "design repair (slew, load, fanout)"
  setup        "setup repair"
  gate_copy    "clock-gate copies"
  clock        "clock tree buffers"
  hold         "hold buffers"
  antenna      "antenna diodes"
  scan         "scan output buffers and test_mode gates"
  spare_flop   "spare flops"
  spare_gate   "spare gates"
  spare_diode  "spare antenna diodes"
  spare_tie    "spare cluster ties"
  revision     "metal revision ties"
  revision_alt "revision ties of the other kind, open"
}
set count [dict create]
foreach {key label} $origins {
  dict set count $key 0
}
set fill 0
set present 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    incr fill
    continue
  }
  if {[dict exists $synthesized $name]} {
    incr present
  }

  # Spare and revision cells ahead of the tie and diode masters they share
  if {[regexp {^spare_(?:g\d+_\d+|f\d+|ctrl\d+)_([a-z0-9]+)_\d+$} $name -> kind]} {
    switch -- $kind {
      dff { set origin spare_flop }
      tie { set origin spare_tie }
      diode { set origin spare_diode }
      default { set origin spare_gate }
    }
  } elseif {[regexp {^u_ctrl\.g_revision\[\d+\]\.u_bit\.} $name] && [string match sg13g2_tie* $master]} {
    set origin revision
  } elseif {[regexp {^revision_alt_\d+$} $name]} {
    set origin revision_alt
  } elseif {[string match RM_* $master]} {
    set origin macro
  } elseif {[string match sg13g2_tie* $master]} {
    set origin tie
  } elseif {[string match *antenna* $master]} {
    set origin antenna
  } elseif {[dict exists $synthesized $name]} {
    set origin synthesized
  } elseif {[regexp {_copy\d+$} $name]} {
    set origin gate_copy
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set origin port
  } elseif {[regexp {^tree_} $name]} {
    set origin planned
  } elseif {[regexp {^(fanout|load_slew|max_cap|max_length|wire)\d+$} $name]} {
    set origin design
  } elseif {[regexp {^(rebuffer|remap|split|clone|gate_clone)\d+$} $name]} {
    set origin setup
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|clkinv)_} $name]} {
    set origin clock
  } elseif {[regexp {^hold\d+$} $name]} {
    set origin hold
  } elseif {[regexp {^scan_out_(buffer|gate)_\d+$|^scan_out_mode_buffer$} $name]} {
    set origin scan
  } else {
    lappend unknown "$name ($master)"
    continue
  }
  dict incr count $origin
}

# Write the table
set report [open $report_path w]
set total 0
foreach {key label} $origins {
  if {$key eq "macro"} continue
  puts $report [format "%-52s %7d" $label [dict get $count $key]]
  incr total [dict get $count $key]
}
puts $report [format "%-52s %7d" "placed cells without fill" $total]
puts $report [format "%-52s %7d" "SRAM macros" [dict get $count macro]]
puts $report [format "%-52s %7d" "fill and decap cells" $fill]
puts $report [format "%-52s %7d" "synthesized cells that repair removed or rebuilt" \
  [expr {[dict size $synthesized] - $present}]]
close $report
puts [exec cat $report_path]

if {[llength $unknown]} {
  puts "cell count: FAIL, [llength $unknown] cells of no known origin, such as [lrange $unknown 0 4]"
  exit 1
}
