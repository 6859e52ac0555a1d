# BANK ROW CROSSINGS
# No repeater can stand over the context banks or in their channels, which hold no rows. A net that
# has no pin on a bank but whose global route runs more than CROSSING_LIMIT_UM east or west across
# the bank row therefore has a wire that no repair can buffer. The report lists such nets from the
# routing guides and fails if there are any. Nets to the banks' own pins must enter the row and are
# left to the slew checks.
read_db $::env(CROSSING_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(CROSSING_LIMIT_UM) * $dbu}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 8} {
  puts "bank_crossings: ERROR [llength $banks] context banks found, 8 expected"
  exit 1
}
set row_left [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set row_right [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]

set guided 0
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set on_bank 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
      set on_bank 1
      break
    }
  }
  if {$on_bank} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr guided
  set spans {}
  foreach guide $guides {
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMax] <= $row_bottom || [$box yMin] >= $row_top} {
      continue
    }
    set left [expr {max([$box xMin], $row_left)}]
    set right [expr {min([$box xMax], $row_right)}]
    if {$right > $left} {
      lappend spans [list $left $right]
    }
  }
  set longest 0
  set span_left ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$span_left eq "" || $left > $span_right} {
      set span_left $left
      set span_right $right
    } else {
      set span_right [expr {max($span_right, $right)}]
    }
    set longest [expr {max($longest, $span_right - $span_left)}]
  }
  if {$longest > $limit} {
    lappend crossings [list [$net getName] [expr {$longest / double($dbu)}]]
  }
}

if {$guided == 0} {
  puts "bank_crossings: ERROR no net has routing guides in $::env(CROSSING_ODB)"
  exit 1
}
puts [format "bank_crossings: bank row x %.1f to %.1f um, y %.1f to %.1f um, %d routed nets off the banks" \
  [expr {$row_left / double($dbu)}] [expr {$row_right / double($dbu)}] \
  [expr {$row_bottom / double($dbu)}] [expr {$row_top / double($dbu)}] $guided]
foreach crossing [lrange [lsort -real -decreasing -index 1 $crossings] 0 19] {
  puts [format "bank_crossings: %-60s %6.1f um" {*}$crossing]
}
if {[llength $crossings] > 0} {
  puts "bank_crossings: FAIL [llength $crossings] nets run more than $::env(CROSSING_LIMIT_UM) um across the bank row"
  exit 1
}
puts "bank_crossings: PASS no net runs more than $::env(CROSSING_LIMIT_UM) um across the bank row"
