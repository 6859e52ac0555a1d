# LEF abstract, through make views-lef. write_abstract_lef covers every layer of the outline with an
# obstruction and gives the supplies their M9 straps only. Integration connects to the supplies on M8
# and M9 and routes over the block there, so the abstract is rewritten: the M8 straps join the supply
# pins, M9 keeps only the pins, M8 is obstructed under the M9 straps where the via stacks land, and
# M1 to M7 are obstructed over the whole outline.
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set units [$block getDbUnitsPerMicron]

set written $::env(VIEWS_DIR)/work/$design.written.lef
file mkdir [file dirname $written]
write_abstract_lef -bloat_occupied_layers $written

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::units} }
}

proc inside {box rectangles} {
  lassign [microns $box] x0 y0 x1 y1
  foreach rectangle $rectangles {
    lassign $rectangle left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

# SUPPLY SHAPES
set straps [dict create]
set footprints {}
set stack_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  dict set straps $name {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {"M8" in [lmap box [$via getBoxes] { [$box getTechLayer] getName }]} {
          lappend stack_shapes $wire
        }
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M8" && [$wire getWireShapeType] eq "STRIPE"} {
        dict lappend straps $name [microns $wire]
      } elseif {$layer eq "M8"} {
        lappend stack_shapes $wire
      } elseif {$layer eq "M9"} {
        lappend footprints [microns $wire]
      }
    }
  }
}
if {![llength $footprints]} {
  error "views_lef: no M9 supply straps in $::env(VIEWS_ODB)"
}

# Every other M8 supply shape must lie under an M9 strap or on an M8 strap, or it is obstructed alone.
set strap_rectangles [concat {*}[dict values $straps]]
set single {}
foreach box $stack_shapes {
  if {![inside $box $footprints] && ![inside $box $strap_rectangles]} {
    lappend single [microns $box]
  }
}

# REWRITE
set outline [microns [$block getDieArea]]
set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source

set output [open $::env(VIEWS_LEF) w]
set pin ""
set obstruction_layer ""
set in_obstructions 0
set pins 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    incr pins
  }
  if {[regexp {^    END$} $line] && [dict exists $straps $pin]} {
    puts $output "      LAYER M8 ;"
    foreach rectangle [dict get $straps $pin] {
      puts $output "        RECT  $rectangle ;"
    }
  }
  if {[regexp {^  END (\S+)} $line]} {
    set pin ""
  }

  if {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $line eq "  END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^    LAYER (\S+) ;} $line -> obstruction_layer]} {
    if {$obstruction_layer in {M1 M2 M3 M4 M5 M6 M7}} {
      puts $output $line
      puts $output "     RECT  $outline ;"
    } elseif {$obstruction_layer eq "M8"} {
      puts $output $line
      foreach rectangle [concat $footprints $single] {
        puts $output "     RECT  $rectangle ;"
      }
    } elseif {$obstruction_layer ne "M9"} {
      puts $output $line
    }
    continue
  } elseif {$in_obstructions && [string match *RECT* $line] && [regexp {^M[1-9]$} $obstruction_layer]} {
    continue
  }
  puts $output $line
}
close $output

if {$pins != [llength [$block getBTerms]]} {
  error "views_lef: $pins pins written for [llength [$block getBTerms]] ports"
}
dict for {name rectangles} $straps {
  puts "views_lef: $name on M8, [llength $rectangles] straps"
}
puts "views_lef: $pins pins, M8 obstructed under [llength $footprints] M9 straps and at [llength $single] other shapes,\
[file tail $::env(VIEWS_LEF)]"
