# Abstract readback

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set abstract_lef $::env(ABSTRACT_LEF)
if {![file readable $abstract_lef]} {
  puts "abstract readback: FAIL, cannot read $abstract_lef"
  exit 1
}

# Read the abstract as a block library on the kit's technology
read_lef $tech_lef
read_lef $abstract_lef
set master [[ord::get_db] findMaster $top_module]
if {$master eq "NULL" || $master eq ""} {
  puts "abstract readback: FAIL, no macro $top_module in $abstract_lef"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "abstract readback: %s %.2f x %.2f um, class %s" $top_module \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [$master getType]]

# Count the pins and their shapes by layer
set pin_count 0
array set shapes {}
foreach mterm [$master getMTerms] {
  incr pin_count
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      incr shapes($layer)
      lappend pin_layers([$mterm getSigType]) $layer
    }
  }
}
puts "abstract readback: $pin_count pins"
foreach layer [lsort [array names shapes]] {
  puts "abstract readback: $shapes($layer) pin shapes on $layer"
}
foreach type [lsort [array names pin_layers]] {
  puts "abstract readback: $type pins on [lsort -unique $pin_layers($type)]"
}

# Sum the obstructions by layer
array set rectangles {}
array set area {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  incr rectangles($layer)
  set area($layer) [expr {[info exists area($layer)] ? $area($layer) : 0.0}]
  set area($layer) [expr {$area($layer) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
if {[array size rectangles] == 0} {
  puts "abstract readback: FAIL, no obstruction"
  exit 1
}
foreach layer [lsort [array names rectangles]] {
  puts [format "abstract readback: %d obstruction rectangles on %s, %.4f um2" $rectangles($layer) $layer $area($layer)]
}
