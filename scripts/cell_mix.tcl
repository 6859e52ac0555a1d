# INPUTS
# openroad -exit -no_init scripts/cell_mix.tcl, with REPORT_ODB set.
set hold_limit 10.0
set slvt_limit 28.0
set utilization_limit 54.0
set cell_limit 100000

proc fail {message} {
  puts "cell_mix: ERROR $message"
  exit 1
}

if {![info exists ::env(REPORT_ODB)] || $::env(REPORT_ODB) eq ""} {
  fail "REPORT_ODB is not set"
}
if {![file readable $::env(REPORT_ODB)]} {
  fail "REPORT_ODB: cannot read $::env(REPORT_ODB)"
}
if {[catch {read_db $::env(REPORT_ODB)} message]} {
  fail "$::env(REPORT_ODB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# Fill, decap and tap cells are not counted as cells. Hold repair names its buffers hold<N>, after the
# path of the module that it places them in.
set cells 0
set slvt_cells 0
set hold_buffers 0
set cell_area 0.0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
if {$cells == 0} {
  fail "no standard cells in $::env(REPORT_ODB)"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
  fail "$::env(REPORT_ODB) has no core area"
}

# FIGURES
set failed 0
proc figure {name value limit relation detail} {
  upvar failed failed
  set pass [expr "$value $relation $limit"]
  if {!$pass} {
    set failed 1
  }
  puts [format "cell_mix: %-22s %10s  limit %s %s  %s  %s" $name $value $relation $limit \
    [expr {$pass ? "PASS" : "FAIL"}] $detail]
}

figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]] $hold_limit < \
  "$hold_buffers hold buffers, [format %.1f $hold_area] of [format %.1f $cell_area] um2"
figure slvt_cell_pct [format %.2f [expr {100.0 * $slvt_cells / $cells}]] $slvt_limit <= \
  "$slvt_cells SLVT cells of $cells"
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  $utilization_limit <= "cells, taps and macros over a core of [format %.1f $core_area] um2"
figure cells $cells $cell_limit <= "standard cells without fill, decap and taps"

puts "cell_mix: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
