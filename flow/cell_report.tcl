# CELLS BY UNIT
# Counts cells, flops and area under each unit of the top (the head of the instance path, kept by
# hierarchical synthesis) and the threshold-voltage mix. Cells that the flow adds without a unit
# path (port and repair buffers, taps) count as "flow".
read_db $::env(CELL_REPORT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set units {}
set vt_counts [dict create L 0 R 0 SL 0]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
    set unit taps
  } elseif {[string first / [$inst getName]] > 0} {
    set unit [lindex [split [$inst getName] /] 0]
  } else {
    set unit flow
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict update units $unit counts {
    if {![info exists counts]} {
      set counts {0 0 0.0}
    }
    lassign $counts cells flops unit_area
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    set counts [list $cells $flops [expr {$unit_area + $area}]]
  }
  if {$unit ne "taps" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
    incr logic_cells
  }
}

puts [format "%-16s %8s %8s %10s" unit cells flops "area um2"]
set total {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells flops area
  puts [format "%-16s %8d %8d %10.1f" $unit $cells $flops $area]
  if {$unit ne "taps"} {
    set total [list [expr {[lindex $total 0] + $cells}] [expr {[lindex $total 1] + $flops}] [expr {[lindex $total 2] + $area}]]
  }
}
puts [format "%-16s %8d %8d %10.1f" "total" {*}$total]
puts [format "threshold mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $logic_cells \
  [expr {100.0 * [dict get $vt_counts L] / $logic_cells}] [expr {100.0 * [dict get $vt_counts R] / $logic_cells}] \
  [expr {100.0 * [dict get $vt_counts SL] / $logic_cells}]]
