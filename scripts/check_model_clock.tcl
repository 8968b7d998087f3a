# Model clock insertion against the block

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

proc fail {message} {
  puts "model clock: FAIL: $message"
  exit 1
}

set corner $::env(CORNER)
set model_lib $::env(MODEL_LIB)
set func_sdc [file join $repo_dir constraints func.sdc]
set tolerance 0.002
foreach file [list $::env(IN_DB) $::env(SPEF) $sdc_file $func_sdc $model_lib] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the model's clk_core tree paths at zero input slew
proc first_value {text start timing_type} {
  set at [string first "timing_type : $timing_type;" $text $start]
  if {$at < 0} {
    fail "no $timing_type on clk_core"
  }
  set rise [string first "cell_rise" $text $at]
  if {![regexp -start $rise {values\("([-0-9.eE]+)} $text -> value]} {
    fail "no cell_rise values for $timing_type"
  }
  return $value
}
set file [open $model_lib]
set text [read $file]
close $file
set clock_pin [string first {pin("clk_core")} $text]
if {$clock_pin < 0} {
  fail "no clk_core pin in $model_lib"
}
set model(max) [first_value $text $clock_pin max_clock_tree_path]
set model(min) [first_value $text $clock_pin min_clock_tree_path]
puts [format "model clock: %s model %s, latest %.3f ns, earliest %.3f ns at zero slew" \
  $corner [file tail $model_lib] $model(max) $model(min)]

# Load this corner alone, as the model session does
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
foreach master $macro_masters {
  read_liberty [file join $kit_dir sg13g2_sram lib ${master}_$sram_corner.lib]
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Sort the clock pins into registers and clock gates
set sink_rules {
  sg13g2_*df*    CLK
  sg13g2_*lgcp*  CLK
  sg13g2_dlh*    GATE
  sg13g2_dll*    GATE_N
  RM_IHPSG13_*   {A_CLK A_BIST_CLK}
}
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern pins} $sink_rules {
    if {![string match $pattern $master]} continue
    set kind [expr {[string match RM_* $master] ? "macro" : ([string match *lgcp* $master] ? "gate" : "flop")}]
    foreach pin_name $pins {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin ne ""} {
        lappend sinks [list $kind $pin]
      }
    }
  }
}

# Find the latest or earliest rising clk_core arrival of every sink
proc arrivals {sinks side} {
  set times {}
  foreach sink $sinks {
    lassign $sink kind pin
    set best ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [$path tag] index path_corner path_side clock edge path_kind
        if {$clock ne "clk_core" || $edge ne "^" || $path_kind ne "(clock"} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
          set best $time
        }
      }
      $paths finish
    }
    if {$best ne ""} {
      dict lappend times $kind $best
    }
  }
  if {[dict size $times] == 0} {
    fail "no clock pin has a clk_core arrival"
  }
  return $times
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  expr {$total / [llength $values]}
}

# Print one row of register and clock gate arrivals
proc report_row {label sinks} {
  set late [arrivals $sinks max]
  set early [arrivals $sinks min]
  set registers {}
  set early_registers {}
  foreach kind {flop macro} {
    lappend registers {*}[dict get $late $kind]
    lappend early_registers {*}[dict get $early $kind]
  }
  set gates [dict get $late gate]
  puts [format "model clock: %-26s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $label \
    [tcl::mathfunc::max {*}$registers] [mean $registers] [tcl::mathfunc::min {*}$early_registers] \
    [tcl::mathfunc::max {*}[dict get $late flop]] [tcl::mathfunc::max {*}[dict get $late macro]] \
    [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}[concat $registers $gates]]]
  return [list [tcl::mathfunc::max {*}$registers] [tcl::mathfunc::min {*}$early_registers]]
}
puts [format "model clock: %-26s %7s %7s %7s %7s %7s %7s %7s" "$corner (ns)" latest mean earliest \
  flop_max macro_max gate_min all_max]

# Keep the derates of the model's constraints and the input drivers of the
# functional ones
proc sdc_lines {file_name pattern} {
  set file [open $file_name]
  set lines [lsearch -all -inline [split [read $file] \n] $pattern]
  close $file
  if {[llength $lines] == 0} {
    fail "no $pattern in $file_name"
  }
  return $lines
}
set derates [sdc_lines $sdc_file set_timing_derate*]
set drivers [sdc_lines $func_sdc set_driving_cell*]

# Time the tree from the pin without derates, as the model holds it
unset_timing_derate
lassign [report_row "pin, no derate" $sinks] latest earliest

# Put the derates back, then the input drivers of the functional constraints
foreach line $derates {
  eval $line
}
report_row "pin, derated" $sinks
foreach line $drivers {
  eval $line
}
report_row "input driver, derated" $sinks

# Compare the model with the block at the model's own conditions
set failed 0
foreach {side block} [list max $latest min $earliest] {
  set difference [expr {$model($side) - $block}]
  puts [format "model clock: %s_clock_tree_path %.3f ns, block %.3f ns, difference %+.3f ns" \
    $side $model($side) $block $difference]
  if {abs($difference) > $tolerance} {
    set failed 1
  }
}
if {$failed} {
  fail "the $corner model's clock tree paths differ from the block by more than $tolerance ns"
}
puts "model clock: pass, $corner model within $tolerance ns of the block"
