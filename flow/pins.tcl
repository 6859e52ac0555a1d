# PIN PLACEMENT
# Each port group keeps its side and its bus order. West and east pins use the horizontal layers
# M4 and M6, north pins the vertical layers M5 and M7. Regions follow the macros placed before.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports_like {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc macro_box {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $left $bottom $right $top]
}

lassign [macro_box fakeram_256x64] - - hash_east -
lassign [macro_box fakeregfile_128x64] event_west - event_east -
lassign [macro_box fakeram7_64x256] - - - staging_top
lassign [macro_box fakeram_256x128] - - - context_top

# Spreads the ports evenly over an edge from one coordinate to another, in the order given, and
# alternates the two layers of that edge.
proc spread_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]; set layers {M4 M6}}
      east {set location [list $die_width $position]; set layers {M4 M6}}
      north {set location [list $position $die_height]; set layers {M5 M7}}
    }
    set layer [lindex $layers [expr {$index % 2}]]
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    set size [expr {$edge eq "north" ? [list $width 0.4] : [list 0.4 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

# WEST: INGRESS
# All rx_ pins lie north of the context bank row, payload nearest the middle band and headers beside
# the hash ways, rx_active between them. With the payload on the lower half of the edge, its nets ran
# east along the south edge over the banks, where no repeater can stand, and broke the slew limit.
set ingress_bottom [expr {$context_top + 2}]
set ingress_top [expr {$die_height - 2}]
set payload [ports_like rx_data*]
set headers [ports_like rx_hdr_*]
set ingress_step [expr {($ingress_top - $ingress_bottom) / double([llength $payload] + [llength $headers] + 1)}]
set payload_top [expr {$ingress_bottom + $ingress_step * [llength $payload]}]
spread_pins $payload west $ingress_bottom $payload_top
spread_pins [ports_like rx_active] west $payload_top [expr {$payload_top + $ingress_step}]
spread_pins $headers west [expr {$payload_top + $ingress_step}] $ingress_top

# NORTH: TASK SETUP, RESET AND TEST, R2T OUT
# Setup pins sit between the hash ways and the event queue, so their port flops are not held off
# by a macro. Reset and scan pins need no port flop of their own and go above the event queue.
spread_pins [ports_like setup_*] north [expr {$hash_east + 1}] [expr {$event_west - 1}]
spread_pins [ports_like rst_n scan_en scan_in* scan_out*] north $event_west $event_east
spread_pins [ports_like r2t_*] north [expr {$event_east + 1}] [expr {$die_width - 4}]

# EAST: PLACEMENT OUT
spread_pins [ports_like place_*] east [expr {$staging_top + 2}] [expr {$die_height - 2}]

# CLOCK
# The chip's clock spine reaches the block at its north-east corner.
place_pin -pin_name clk -layer M7 -location [list [expr {$die_width - 2}] $die_height] \
  -pin_size {0.032 0.4} -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 920 "Pins left unplaced: $unplaced"
}
