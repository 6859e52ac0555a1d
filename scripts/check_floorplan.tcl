set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  flow setting $name is not set"
    exit 1
  }
  return $::env($name)
}

# TARGETS
set target_utilization 54.0
set utilization_below 5.0       ;# tree and hold buffers still to come after placement
set utilization_above 1.0
set target_aspect 1.6
set ingress_channel 15.0
set chain_count 16
set chain_spread 0.02
set clock_corner 10.0
set port_flop_distance 25.0

set odb [setting CHECK_ODB]
if {![file exists $odb]} {
  puts "FAIL  no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# FLOW SETTINGS
check {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"} \
  "signal routing on M2 to M7 (flow: [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER])"
check {[setting CORE_TARGET_UTILIZATION] == $target_utilization} \
  "core sized for $target_utilization% (flow: [setting CORE_TARGET_UTILIZATION]%)"
check {[setting SCAN_CHAINS] == $chain_count} "flow stitches $chain_count chains (flow: [setting SCAN_CHAINS])"

# OUTLINE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - $target_aspect) < 0.01 * $target_aspect} \
  [format "core %.1f x %.1f um, aspect %.3f (target %.1f)" $core_width $core_height $aspect $target_aspect]

set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check {$utilization >= $target_utilization - $utilization_below && $utilization <= $target_utilization + $utilization_above} \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), placed target %.0f%% -%.0f/+%.0f" \
    $utilization $cell_area $macro_area $target_utilization $utilization_below $utilization_above]

# MACROS
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set bad_orientation {}
set loose {}
set outside {}
set in_channel {}
set overlapping {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend bad_orientation "$name [$macro getOrient]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "$name [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  if {[um [expr {[$box xMin] - [$core xMin]}]] < $ingress_channel - 0.01} {
    lappend in_channel $name
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlapping "$name/[$other getName]"
    }
  }
}
check {[llength $macros] == 16} "16 macros ([llength $macros] found)"
check {[llength $bad_orientation] == 0} "macro orientation R0 or MY only ($bad_orientation)"
check {[llength $loose] == 0} "macros fixed ($loose)"
check {[llength $outside] == 0} "macros inside the core ($outside)"
check {[llength $in_channel] == 0} "no macro within $ingress_channel um of the west edge ($in_channel)"
check {[llength $overlapping] == 0} "no macro overlaps another ($overlapping)"

# Keep-out: no cell other than taps and end caps within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo_x * $dbu && [$box xMin] < [$keep_out xMax] + $halo_x * $dbu &&
        [$box yMax] > [$keep_out yMin] - $halo_y * $dbu && [$box yMin] < [$keep_out yMax] + $halo_y * $dbu} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
check {$intruders == 0} "no cell inside a macro keep-out of $halo_x x $halo_y um ($intruders found)"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"

# PINS
# Each port group on its side, in its part of the side
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return {}
}

proc pin_side {bterm} {
  set shape [pin_box $bterm]
  if {$shape eq {}} {
    return none
  }
  lassign $shape layer x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$x0 <= [$die xMin]} {return west}
  if {$x1 >= [$die xMax]} {return east}
  if {$y1 >= [$die yMax]} {return north}
  if {$y0 <= [$die yMin]} {return south}
  return inside
}

set staging_top 0
set context_top 0
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
    set staging_top [expr {max($staging_top, [[$macro getBBox] yMax])}]
  }
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    set context_top [expr {max($context_top, [[$macro getBBox] yMax])}]
  }
}
set payload_top [$die yMin]
set header_bottom [$die yMax]
set sides [dict create]
set misplaced {}
set setup_east 0
set r2t_west [$die xMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  set layer_name [expr {$layer eq "" ? "none" : [$layer getName]}]
  switch -glob $name {
    rx_hdr_* {set expected west; set good [expr {$y0 >= $context_top}]; set header_bottom [expr {min($header_bottom, $y0)}]}
    rx_data* {set expected west; set good [expr {$y0 >= $context_top}]; set payload_top [expr {max($payload_top, $y1)}]}
    rx_* {set expected west; set good [expr {$y0 >= $context_top}]}
    setup_* {set expected north; set good 1; set setup_east [expr {max($setup_east, $x1)}]}
    r2t_* {set expected north; set good 1; set r2t_west [expr {min($r2t_west, $x0)}]}
    place_* {set expected east; set good [expr {$y0 >= $staging_top}]}
    rst_n - scan_* {set expected north; set good 1}
    clk {set expected north; set good [expr {$x1 >= [$die xMax] - $clock_corner * $::dbu}]}
    default {set expected none; set good 0}
  }
  set layers [expr {$expected eq "north" ? {M5 M7} : {M4 M6}}]
  if {$side ne $expected || !$good || $layer_name ni $layers} {
    lappend misplaced "$name ($side, $layer_name)"
  }
  dict incr sides "$expected"
}
check {[llength $misplaced] == 0} "every pin on its group's side and layers ([llength $misplaced] misplaced: [lrange $misplaced 0 9])"
check {$payload_top <= $header_bottom} "rx_data pins below the rx_hdr_ pins, both above the context banks"
check {$setup_east <= $r2t_west} "setup_ pins lie west of the r2t_ pins on the north edge"
puts "      pins per side: $sides"

# Returns the loads as pairs: a port name, or the instance and pin name
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}

# PORT FLOPS
# Every port is registered at the edge. The distance runs from the pin to the port flop (through
# the port buffers), in x plus y. Clock, reset and scan ports have no port flop of their own.
set far {}
set port_count 0
set worst_distance 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|rst_n|scan_)} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  set pin_x [expr {($x0 + $x1) / 2.0}]
  set pin_y [expr {($y0 + $y1) / 2.0}]
  set flops {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach load [loads_through_buffers [$bterm getNet]] {
      lassign $load inst pin
      if {$inst ne "port" && $pin eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  } else {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        break
      }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  incr port_count
  set nearest ""
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst_distance [expr {max($worst_distance, $nearest)}]
  if {$nearest > $port_flop_distance} {
    lappend far [format "%s %.0f" $name $nearest]
  }
}
check {[llength $far] == 0} [format "port flops within %.0f um of their pins (%d of %d beyond, worst %.1f um: %s)" \
  $port_flop_distance [llength $far] $port_count $worst_distance [lrange $far 0 4]]

# SUPPLY LAYERS
# Signals own M2 to M7. Supply wires there are via stacks only, apart from the M5 straps over the
# macros, so a supply shape on M3 to M7 must be small or lie over a macro.
set stray 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "supply net $net_name exists"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M3 M4 M5 M6 M7}} {
        continue
      }
      set over_macro 0
      foreach macro $macros {
        set box [$macro getBBox]
        if {[$shape xMin] >= [$box xMin] - 2 * $dbu && [$shape xMax] <= [$box xMax] + 2 * $dbu &&
            [$shape yMin] >= [$box yMin] - 2 * $dbu && [$shape yMax] <= [$box yMax] + 2 * $dbu} {
          set over_macro 1
          break
        }
      }
      if {!$over_macro && max([$shape getDX], [$shape getDY]) > 2 * $dbu} {
        incr stray
      }
    }
  }
}
check {$stray == 0} "no supply strap on M3 to M7 outside the macros ($stray found)"
foreach net_name {VDD VSS} {
  set straps [dict create M8 0 M9 0]
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9} && max([$shape getDX], [$shape getDY]) > 10 * $dbu} {
        dict incr straps [[$shape getTechLayer] getName]
      }
    }
  }
  check {[dict get $straps M8] > 0 && [dict get $straps M9] > 0} "$net_name has straps on M8 and M9 ($straps)"
}

# SCAN CHAINS
# Follows each chain from scan_in[i] through SI and QN to scan_out[i], across buffers and
# inverters that repair may have put on the way.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_lengths {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      lassign $load inst pin
      if {$inst eq "port" && $pin eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {$inst ne "port" && $pin eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr length
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  if {!$ended} {
    lappend broken $chain
  }
  lappend chain_lengths $length
}
check {[llength $broken] == 0} "every chain runs from scan_in to scan_out (broken: $broken)"
set total [tcl::mathop::+ {*}$chain_lengths]
set mean [expr {$total / double($chain_count)}]
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
check {$total == $scan_flops} "chains hold every scan flop ($total of $scan_flops)"
check {$longest - $shortest <= max(2, $chain_spread * $mean)} \
  "chains of equal length within [expr {int($chain_spread * 100)}]% ($shortest to $longest flops)"

set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach load [loads_through_buffers $scan_enable] {
  if {[lindex $load 1] eq "SE"} {
    incr enabled
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
check {$enabled == $scan_flops + $gates} "scan_en reaches every scan flop's and clock gate's SE ($enabled of [expr {$scan_flops + $gates}])"

puts "\n[expr {$failures == 0 ? "FLOORPLAN CHECK PASSED" : "FLOORPLAN CHECK FAILED: $failures"}]"
exit [expr {$failures == 0 ? 0 : 1}]
