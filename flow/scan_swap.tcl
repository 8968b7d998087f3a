# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Map flops and clock gates to their scan twins
set scan_twin [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
  sg13g2_lgcp_1   sg13g2_slgcp_1]

# Find the scan enable net
set enable_port [$block findBTerm test_scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: port test_scan_en is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block test_scan_en]
  $enable_port connect $enable_net
}

# Collect the cells to swap, and scan cells that synthesis placed itself
set targets {}
set present {}
set latches 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    lappend targets $inst
  } elseif {[$master findMTerm SCE] ne "NULL"} {
    lappend present $inst
  } elseif {[string match sg13g2_dl* [$master getName]]} {
    incr latches
  }
}

# Follow buffers and inverter pairs from synthesis back to the net that
# drives them, and give that net only where the inversions cancel
proc buffer_source {net} {
  set inversions 0
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inversions % 2 ? "NULL" : $net}]
}

# Take over a scan cell only where its scan enable is tied off
foreach inst $present {
  set scan_enable [$inst findITerm SCE]
  set net [$scan_enable getNet]
  if {$net eq $enable_net || [buffer_source $net] eq $enable_net} {
    continue
  }
  if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"
      && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "scan swap: [$inst getName] uses its scan input for logic"
  }
  lappend targets $inst
}

set flops 0
set gates 0
set area_before 0.0
set area_after 0.0
foreach inst $targets {
  set master [$inst getMaster]
  set twin $master
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set name [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && $pin ni {SCD SCE}} {
      lappend connections $pin $net
    }
  }

  # Recreate under the same name, since the masters differ in pin count
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setOrigin {*}$origin
  $inst setPlacementStatus $status
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net

  # Hold the flop in shift until it is stitched
  if {[$twin findMTerm SCD] ne "NULL"} {
    set q_pin [$inst findITerm Q]
    set q_net [$q_pin getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "${name}_scan_q"]
      $q_pin connect $q_net
    }
    [$inst findITerm SCD] connect $q_net
    incr flops
  } else {
    incr gates
  }

  set area_before [expr {$area_before + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area_after [expr {$area_after + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
}

# Report the swap
set core_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set core_area [expr {$core_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "scan swap: %d flops and %d clock gates swapped, %d latches left as they are" \
  $flops $gates $latches]
puts [format "scan swap: cell area %+.1f um2 (%.1f to %.1f), instance area now %.1f um2" \
  [expr {$area_after - $area_before}] $area_before $area_after $core_area]
