# HOLD BUFFERS BY CLASS
# Counts the hold buffers that repair inserted (instances named hold*, in any module) by what they
# finally feed: scan inputs of the shift paths, data inputs of flops and clock gates, SRAM pins, or
# other logic on the way to those. A buffer that feeds several classes is counted under each.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_classes {net depth} {
  set classes {}
  if {$net eq "NULL" || $depth > 64} {
    return unknown
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend classes port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_hold $inst]} {
      lappend classes {*}[sink_classes [output_net $inst] [expr {$depth + 1}]]
    } elseif {[$master isBlock]} {
      lappend classes sram
    } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend classes scan
    } elseif {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
      lappend classes flop
    } else {
      lappend classes logic
    }
  }
  return [lsort -unique $classes]
}

set count [dict create]
set area [dict create]
set total_count 0
set total_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $inst_area}]
  if {![is_hold $inst]} {
    continue
  }
  incr total_count
  set total_area [expr {$total_area + $inst_area}]
  foreach class [sink_classes [output_net $inst] 0] {
    dict incr count $class
    dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) + $inst_area}]
  }
}
if {$total_count == 0} {
  puts "hold_report: ERROR no hold buffer found in $::env(HOLD_ODB)"
  exit 1
}
puts [format "hold_report: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $total_count $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]
foreach class {scan flop sram logic port unknown} {
  if {[dict exists $count $class]} {
    puts [format "hold_report: %-8s %6d buffers %8.1f um2" $class [dict get $count $class] [dict get $area $class]]
  }
}
