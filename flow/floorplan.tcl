# CORE SIZE
# The core holds the macros and the cells at their routed size at the target utilization, as a
# rectangle of CORE_ASPECT (width over height). The routed cell area is the synthesized area with
# every plain flop swapped for its scan twin, grown by the clock tree, hold buffers and repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro_area 0.0
set cell_area 0.0
set scan_delta 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_delta [expr {$scan_delta + $twin_area - $area}]
    incr flop_count
  }
}

# Tree, hold buffers at the macro inputs, scan hold and repair, as planned
set routed_growth 1.15
set routed_cell_area [expr {($cell_area + $scan_delta) * $routed_growth}]
set core_area [expr {($routed_cell_area + $macro_area) / ($::env(CORE_TARGET_UTILIZATION) / 100.0)}]

set site_width 0.054
set row_height 0.270
set core_width [format %.3f [expr {$site_width * round(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width)}]]
set core_height [format %.3f [expr {$row_height * round($core_width / $::env(CORE_ASPECT) / $row_height)}]]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign [split $::env(CORE_SIZE) "x"] core_width core_height
}

set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts "Core sizing: cells [format %.0f $cell_area] um2 with $flop_count flops to swap (+[format %.0f $scan_delta] um2),\
routed estimate [format %.0f $routed_cell_area] um2, macros [format %.0f $macro_area] um2"
puts "Core sizing: [format %.1f $core_area] um2 at $::env(CORE_TARGET_UTILIZATION)%, core $core_width x $core_height um,\
utilization of that core [format %.1f [expr {100.0 * ($routed_cell_area + $macro_area) / ($core_width * $core_height)}]]%"
