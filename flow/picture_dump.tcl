read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc point_text {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return "$x $y"
}

# OUTLINE
puts $out "design [$block getName] [file tail [file dirname $::env(PICTURE_ODB)]] [file tail $::env(PICTURE_ODB)]"
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [box_text [$block getDieArea]]"

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $out "pin [$bterm getName] [box_text [$pin getBBox]]"
  }
}

# CLOCK TREE
# The tree is followed from the clock port through every buffer, inverter and clock gate. A
# driver's kind comes from the names that cts_pre.tcl, cts_post.tcl and the ECO give their cells.
proc clock_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *_split $name]} {
    return split
  }
  if {[string match clock_trunk_buffer_* $name]} {
    return trunk
  }
  if {[string match sram_clock_buffer_* $name]} {
    return sram_buffer
  }
  if {[string match leaf_balance_buffer_* $name]} {
    return balance
  }
  if {[string match ICG* $master]} {
    return [expr {[regexp {_copy[0-9]+$} $name] ? "gate_copy" : "gate"}]
  }
  return tree
}

set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set pending [list [list [$clock_port getNet] port $port_x $port_y]]
array set clock_cells {}
while {[llength $pending] > 0} {
  set pending [lassign $pending next]
  lassign $next net kind x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $out "link $kind $x $y sram [point_text $iterm]"
      continue
    }
    if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [$master getName]]} {
      puts $out "link $kind $x $y flop [point_text $iterm]"
      continue
    }
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    set sink_kind [clock_kind $inst]
    set sink_xy [point_text $output]
    puts $out "link $kind $x $y $sink_kind $sink_xy"
    puts $out "clock $sink_kind [$inst getName] $sink_xy"
    set clock_cells([$inst getName]) 1
    if {[$output getNet] ne "NULL" && ![info exists visited([$output getNet])]} {
      set visited([$output getNet]) 1
      lappend pending [list [$output getNet] $sink_kind {*}$sink_xy]
    }
  }
}

# CELLS
# Standard cells go by the unit at the head of their instance path. Clock tree cells, hold
# buffers and the flow's repair and port buffers form groups of their own. Taps and fill are left out.
set repair_names {^(input|output|split|wire|max_cap|max_length|load_slew|rebuffer|clone|gate_clone|place|fanout)[0-9]+$}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "macro $name [$master getName] [box_text [$inst getBBox]]"
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set leaf [lindex [split $name /] end]
  if {[info exists clock_cells($name)]} {
    set group clock
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    set group hold
  } elseif {[regexp $repair_names $leaf]} {
    set group repair
  } elseif {[string first / $name] > 0} {
    set group [lindex [split $name /] 0]
  } else {
    set group top
  }
  puts $out "cell $group [box_text [$inst getBBox]]"
}

# ROUTING
# Signal wires go out as centre lines on their layer, read with the wire decoder. Supply wires are
# left out.
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    puts $out "layer [$layer getName] [$layer getPitch]"
  }
}

set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set last {}
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation in $points} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {[llength $last] > 0 && [lindex $last 0] eq $layer && [lrange $last 1 2] ne $point} {
        puts $out "wire $layer [lrange $last 1 2] $point"
      }
      set last [list $layer {*}$point]
    } elseif {$operation == $odb::dbWireDecoder_JUNCTION} {
      set last [list [[$decoder getLayer] getName] {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$operation in $path_starts || $operation in $vias} {
      set last {}
    }
  }
}
close $out
