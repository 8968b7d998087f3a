# Standard-cell density under the TopMetal1 straps against the rest of the
# rows, on a saved layout stage (IN_DB). Fill, taps and macros are left out.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_layer [[[ord::get_db] getTech] findLayer TopMetal1]

# x ranges of the vertical straps
set columns {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box dy] <= [$box dx]} continue
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
}
set columns [lsort -unique $columns]
if {[llength $columns] == 0} {
  error "strap density: no vertical TopMetal1 straps"
}

# overlap of [a0, a1] with the strap columns
proc under_straps {a0 a1} {
  set sum 0
  foreach column $::columns {
    lassign $column c0 c1
    set overlap [expr {min($a1, $c1) - max($a0, $c0)}]
    if {$overlap > 0} {
      incr sum $overlap
    }
  }
  return $sum
}

# row area, with the parts under macros taken out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set row_under 0.0
set row_total 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach macro $macros {
    if {[$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin] && [$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]} {
      set covered 1
    }
  }
  if {$covered} continue
  set height [$box dy]
  set row_total [expr {$row_total + double([$box dx]) * $height}]
  set row_under [expr {$row_under + double([under_straps [$box xMin] [$box xMax]]) * $height}]
}

# cell area in the same rows
set cell_under 0.0
set cell_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set box [$inst getBBox]
  set height [$box dy]
  set cell_total [expr {$cell_total + double([$box dx]) * $height}]
  set cell_under [expr {$cell_under + double([under_straps [$box xMin] [$box xMax]]) * $height}]
}
puts [format "strap density: %d strap columns; rows under straps %.0f um2 of %.0f um2 (%.1f%%)" [llength $columns] \
  [expr {$row_under / $dbu / $dbu}] [expr {$row_total / $dbu / $dbu}] [expr {100 * $row_under / $row_total}]]
puts [format "strap density: cell density under straps %.1f%%, elsewhere %.1f%%, overall %.1f%%" \
  [expr {100 * $cell_under / $row_under}] [expr {100 * ($cell_total - $cell_under) / ($row_total - $row_under)}] \
  [expr {100 * $cell_total / $row_total}]]
