# SINGLE V8 CUTS BESIDE THE MACRO GRID
# Where a row begins under an M9 strap beside a macro's halo, as north of the staging pair, pdngen drops
# single V8 cuts on the sliver of rail under the strap. They stand within the V8 spacing of the macro
# grid's arrays (V8.S.1-2 and V8.W.1 at x = 200 um in runs full2 and close1). The rail reaches the
# same net at the next strap, so these cuts are removed.
set block [ord::get_db_block]
set clearance [expr {round(0.2 * [$block getDbUnitsPerMicron])}]

set arrays {}
set singles {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      lassign [split [[$box getBlockVia] getName] _] cut upper width height columns rows
      if {$cut ne "via8"} {
        continue
      }
      if {$columns * $rows >= 4} {
        lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$columns * $rows == 1} {
        lappend singles $box
      }
    }
  }
}

set removed 0
foreach box $singles {
  foreach array $arrays {
    lassign $array x0 y0 x1 y1
    if {[$box xMax] > $x0 - $clearance && [$box xMin] < $x1 + $clearance
        && [$box yMax] > $y0 - $clearance && [$box yMin] < $y1 + $clearance} {
      odb::dbSBox_destroy $box
      incr removed
      break
    }
  }
}
puts "Supply grid: $removed single V8 cuts removed beside the macro grid's arrays"
