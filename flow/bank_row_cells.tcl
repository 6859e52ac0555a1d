# CELLS OUT OF THE BANK ROW
# The global placer puts some of the context read multiplexers over the context banks or in their
# channels, where macro_place.tcl cut the rows. The detailed placer then moved them to the nearest
# rows, which were up to 110 um away in the staging channel, and their outputs ran back across the
# die unbuffered (run close3: 16 slew misses at SS, worst 355 ps at context_store/wire25018/A).
# Every movable cell whose centre lies inside the context bank row is therefore moved north to the
# first row above it, at the same x, before detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 921 "[llength $banks] context banks found, 8 expected"
}
set row_left [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set row_right [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]

set moved 0
set distance 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $row_left || $x >= $row_right || $y <= $row_bottom || $y >= $row_top} {
    continue
  }
  incr distance [expr {$row_top - [$box yMin]}]
  $inst setLocation [$box xMin] $row_top
  incr moved
}
puts [format "Bank row: %d cells moved north of the context banks, %.1f um on average" $moved \
  [expr {$moved > 0 ? double($distance) / $moved / $dbu : 0.0}]]
