# PORT FLOPS AT THEIR PINS
# Every port is registered at the block edge, and its flop should sit within about 20 um of its pin.
# The placer pulls port flops towards their logic and leaves the wire on the port path, so before
# any placement each port flop moves to its pin, just inside the core, and is held there (FIRM)
# through the rough placement, scan stitching and global placement. port_release.tcl frees them
# for the detailed placer. Moved after global placement instead, they left their buffers and chain
# neighbours behind, and rx_data nets ran to the east edge and back across the context banks. A
# port flop is one whose D comes from an input port, or whose QN drives an output port, directly or
# through buffers and inverters. Inclusive regions along the edges did not serve: the placer kept
# the flow's port buffers out of them and could not legalize.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

# Flops reached from an input port, across buffers and inverters
proc input_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
        foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[input_flops [$output getNet]]
        }
      }
    }
  }
  return $flops
}

# The flop that drives an output port, across buffers and inverters
proc output_flop {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Flops at closely spaced pins would overlap, so each takes the first column from the edge inwards
# in which it clears the flop placed before it. Pins are taken in order along their edge.
set die [$block getDieArea]
set column_gap [expr {round(0.2 * $dbu)}]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|rst_n|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pin_x <= [$die xMin] + $dbu} {
    set edge west
  } elseif {$pin_x >= [$die xMax] - $dbu} {
    set edge east
  } elseif {$pin_y >= [$die yMax] - $dbu} {
    set edge north
  } else {
    set edge south
  }
  lappend ports [list $bterm $edge $pin_x $pin_y [expr {$edge in {west east} ? $pin_y : $pin_x}]]
}

set moved 0
set columns 0
set column_ends [dict create]
foreach port [lsort -integer -index 4 $ports] {
  lassign $port bterm edge pin_x pin_y
  if {[$bterm getIoType] eq "INPUT"} {
    set flops [input_flops [$bterm getNet]]
  } else {
    set flops [output_flop [$bterm getNet]]
  }
  foreach flop $flops {
    set master [$flop getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
    set along [expr {$edge in {west east} ? $y : $x}]
    set extent [expr {$edge in {west east} ? $height : $width}]
    set depth [expr {$edge in {west east} ? $width : $height}]
    for {set column 0} {[dict exists $column_ends $edge,$column] && [dict get $column_ends $edge,$column] > $along} {incr column} {}
    dict set column_ends $edge,$column [expr {$along + $extent}]
    set columns [expr {max($columns, $column + 1)}]
    set offset [expr {$column * ($depth + $column_gap)}]
    switch $edge {
      west {set x [expr {$x + $offset}]}
      east {set x [expr {$x - $offset}]}
      north {set y [expr {$y - $offset}]}
      south {set y [expr {$y + $offset}]}
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr moved
  }
}
puts "Port flops: $moved moved to their pins, in up to $columns columns"
