# MACRO PLACEMENT
# Macros are found by master, and ordered by instance path so that bank and way numbers run west to
# east. Each pair is mirrored about its shared pin channel: the west macro is MY with its pins on
# its east edge, the east macro R0 with its pins on its west edge. All pins stay on M4, across the
# M4 tracks' direction of travel into the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Places a mirrored pair with its west edge at x and returns the x of its east edge.
proc place_pair {west east x y channel} {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x_east [expr {$x + [macro_width $west] + $channel}]
  place_macro -macro_name $east -location [list $x_east $y] -orientation R0
  return [expr {$x_east + [macro_width $east]}]
}

set context [macros_of fakeram_256x128]
set hash [macros_of fakeram_256x64]
set events [macros_of fakeregfile_128x64]
set staging [macros_of fakeram7_64x256]
foreach {group count} [list context 8 hash 4 events 2 staging 2] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 910 "Expected $count $group macros, found [llength [set $group]]: [set $group]"
  }
}

# CHANNELS
# The west channel holds the ingress port flops under the 430 rx_ pins. A context pair's channel
# carries 534 pins north and a hash pair's 278.
set ingress_channel 15.0
set context_channel 12.0
set hash_channel 12.0

# SOUTH EDGE
# Context banks 0 to 3 from the west channel eastwards, pairs back to back.
set x [expr {$core_left + $ingress_channel}]
foreach {west east} $context {
  set x [place_pair $west $east $x $core_bottom $context_channel]
}
set context_east $x

# The staging pair abuts bank 3 and ends at the east edge. Its channel takes what is left and
# carries 1,042 pins north, so it must not fall below about 22 um.
set staging_width [expr {[macro_width [lindex $staging 0]] + [macro_width [lindex $staging 1]]}]
set staging_channel [expr {$core_right - $context_east - $staging_width}]
if {$staging_channel < 22.0} {
  utl::error FLW 911 "Staging channel of [format %.1f $staging_channel] um is below 22 um; the core is too narrow"
}
place_pair {*}$staging $context_east $core_bottom $staging_channel

# NORTH EDGE
# Hash ways 0 to 3 from the west channel, against the north edge. place_macro puts the pins on
# the M4 tracks and may move a macro up by part of a track pitch, so one pitch is kept free.
set track_pitch 0.048
set x [expr {$core_left + $ingress_channel}]
set y [expr {$core_top - [macro_height [lindex $hash 0]] - $track_pitch}]
foreach {west east} $hash {
  set x [place_pair $west $east $x $y $hash_channel]
}
set hash_east $x

# The event queue starts near 55% of the width, so the setup port flops have the span between the
# hash ways and it, and the R2T scheduler the north-east beyond it. Its macros are narrower than
# the 10.8 um pitch of the M9 straps in pdn.tcl (1.6 um wide, VSS centred 2.7 um and VDD 8.1 um
# into each pitch from the core's west edge), and a macro that no M9 strap of each supply crosses
# is left off the grid. Each macro therefore starts 1.2 um into a pitch, so that it covers one
# strap of each supply, and the pair spans two pitches.
set supply_pitch 10.8
set x [expr {$core_left + $supply_pitch * round(0.55 * ($core_right - $core_left) / $supply_pitch) + 1.2}]
set event_channel [expr {2 * $supply_pitch - [macro_width [lindex $events 0]]}]
set y [expr {$core_top - [macro_height [lindex $events 0]] - $track_pitch}]
place_pair {*}$events $x $y $event_channel

foreach name [concat $context $staging $hash $events] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "Macro %-50s %-20s %s at %.3f %.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# CONTEXT CHANNELS
# Logic placed in a context pair's channel wires across the macros beside it, where M6 is the only
# horizontal layer, and a global route of the placed design overflowed there (24,000 horizontal
# overflows, nearly all over the context banks). The global placer ignores placement blockages, so
# the rows across each channel are cut instead, and the read multiplexers and SRAM input drivers sit
# north of the banks.
proc cut_rows_across {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_max || [$box yMax] <= $y_min || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr {($x_min - $row_left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_left [expr {$row_left + (($x_max - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_right - $east_left) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_left $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

foreach {west east} $context {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  cut_rows_across [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
}
