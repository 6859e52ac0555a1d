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

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|rst_n|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set flops [input_flops [$bterm getNet]]
  } else {
    set flops [output_flop [$bterm getNet]]
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach flop $flops {
    set master [$flop getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr moved
  }
}
puts "Port flops: $moved moved to their pins"

