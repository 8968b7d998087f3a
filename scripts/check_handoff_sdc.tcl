# Hand-off constraints read alone

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc fail {message} {
  puts "handoff sdc check: FAIL: $message"
  exit 1
}

set handoff [file normalize $::env(HANDOFF_SDC)]
set netlist $::env(NETLIST)
foreach file [list $handoff $netlist] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "handoff sdc check: reading [file tail $handoff] with the final netlist alone"

# Load the kit at slow and the final netlist, as chip integration would
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $liberty(slow) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top_module

# Refuse every file that the constraints source, because chip integration
# has no file of the block's own flow
rename ::source ::handoff_check_source
proc ::source {args} {
  set path [file normalize [lindex $args end]]
  if {$path eq $::handoff} {
    return [uplevel 1 [list ::handoff_check_source {*}$args]]
  }
  error "the constraints source [lindex $args end]"
}

# Stop at the first object that matches nothing
set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $commands {
  rename ::$command ::handoff_check_$command
  proc ::$command {args} [string map [list @CMD@ $command] {
    set objects [::handoff_check_@CMD@ {*}$args]
    if {[llength $objects] == 0 && "-quiet" ni $args} {
      error "@CMD@ $args matches nothing"
    }
    return $objects
  }]
}

if {[catch {read_sdc $handoff} message]} {
  fail "[file tail $handoff]: $message"
}
foreach command $commands {
  rename ::$command {}
  rename ::handoff_check_$command ::$command
}
rename ::source {}
rename ::handoff_check_source ::source

# Every port but the clocks needs a budget that counts from a register,
# as the timer holds it after reading
set written [file join $::env(WORK_DIR) [file rootname [file tail $handoff]]_as_read.sdc]
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [regsub -all {\\\n\s*} [read $file] { }] "\n"]
close $file
set budgeted {}
set propagated 0
foreach line $lines {
  if {[regexp {^set_propagated_clock } $line]} {
    incr propagated
  }
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\-reference_pin } $line]} {
    fail "a budget counts from the ideal clock edge: $line"
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> names]} {
    fail "unparsed line: $line"
  }
  foreach name $names {
    dict set budgeted $name 1
  }
}
if {$propagated == 0} {
  fail "[file tail $handoff] leaves the clocks ideal"
}
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk_core pclk}} {
    continue
  }
  if {![dict exists $budgeted [string map {\\ {}} $name]] && ![dict exists $budgeted $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] ports have no budget: [lrange $missing 0 9]"
}
puts "handoff sdc check: [dict size $budgeted] ports have budgets, each from a reference pin"

# Name the reference of every budget
set file [open $handoff]
set text [read $file]
close $file
set references [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
if {[llength $references] == 0} {
  fail "[file tail $handoff] gives no reference pin"
}
foreach {match pin} $references {
  dict incr counted $pin
}
dict for {pin count} $counted {
  puts "handoff sdc check: $count budgets count from $pin"
}
puts "handoff sdc check: pass"
