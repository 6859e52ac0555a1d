# ROUTED DATABASE AND SIGN-OFF PARASITICS
# The ECO reads the final database of the source variant with the parasitics that sign-off
# extracted from it, and writes 5_route.odb and 5_route.sdc of its own variant, from which
# eco.mk runs the flow's finishing steps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# No extract_parasitics in this session before detailed routing. Its wire ordering rewrites the
# wires of about 14,000 routed nets, and an earlier ECO that routed after it failed.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/eco.rpt
set report [open $report_file w]

source $::env(FLOW_DIR)/eco_report.tcl
report_state before

# INCREMENTAL GLOBAL ROUTE
remove_fillers

# CELLS AND PINS BEFORE THE CHANGE
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK DRIVER SPLITS
# eco_clock_slew.tcl chose the clock gates and buffers to split from the slew at TT, the corner at
# which sign-off limits it. Each driver's registers are halved across the longer side of their box,
# and a copy of the driver, with the same inputs, takes the half farther from it. The copy goes to
# the centre of its half, as the tree step places gate copies, and the driver stays where it is.
# Moved, the driver was left off the site grid by detailed_placement (DPL-0006). An ICGx4 becomes
# two ICGx2, which at half the load give the same output slew and delay as the ICGx4 at the whole,
# so the halves' clock arrives about as before while the leaf wire's share falls. The smaller gates
# keep the ECO inside the 54% utilization, which it otherwise exceeded by 0.05 um2.
set split_clock {}
set channel [open $::env(RESULTS_DIR)/eco_clock_split.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 943 "ECO: clock driver $name not found"
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    utl::error FLW 944 "ECO: clock driver $name has [llength $sinks] sinks to split"
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set centres [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
  }]
  lassign [$inst getLocation] x0 y0
  set distances [lmap centre $centres {
    expr {abs([lindex $centre 0] - $x0) + abs([lindex $centre 1] - $y0)}
  }]
  set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  set near [expr {1 - $far}]

  set master [[$inst getMaster] getName]
  if {[string match ICGx4_* $master]} {
    replace_cell $name [string map {ICGx4_ ICGx2_} $master]
    set output [$inst getFirstOutput]
  }
  set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  $copy setLocation {*}[lindex $centres $far]
  $copy setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach sink [lindex $groups $far] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend split_clock "$name $master to two [[$inst getMaster] getName], [llength [lindex $groups $near]] and\
    [llength [lindex $groups $far]] registers"
}
close $channel

# SLEW AND TIMING
# The delay cells serve hold repair alone. repair_design times a new net without wire, and in run rel6 it
# took HB1xp67 as the repeater of two scan enable nets, which then drove their routed wire at 375 ps.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
set_dont_use $delay_cells
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists placed($name)]
      && [lindex $placed($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Only a net whose pins changed, or whose cells were resized or moved, loses its wires. The others
# keep their wires and guides.
set added {}
set resized {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists placed($name)]} {
    lappend added "$name [lindex $now 0]"
    lappend changed_insts $inst
  } elseif {$placed($name) ne $now} {
    if {[lindex $placed($name) 0] ne [lindex $now 0]} {
      lappend resized "$name [lindex $placed($name) 0] to [lindex $now 0]"
    }
    lappend changed_insts $inst
  }
}
set removed [llength [lmap name [array names placed] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
# A cell beside a new or moved cell can lose the access point of a pin whose net keeps its wires,
# and detailed routing then stops with DRT-1231. The nets of cells within a micron and a row of a
# changed cell are routed again as well.
set dbu [$block getDbUnitsPerMicron]
set reach_x $dbu
set reach_y [[lindex [$block getRows] 0] getSite]
set reach_y [$reach_y getHeight]
set boxes [lmap inst $changed_insts {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]
}]
set neighbours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [lsearch -exact $changed_insts $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend neighbours $inst
      break
    }
  }
}
set rerouted [dict create]
foreach inst [concat $changed_insts $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net])} {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

puts $report "cells added [llength $added], resized [llength $resized], removed $removed"
puts $report "clock drivers split [llength $split_clock]"
puts $report "nets routed again [dict size $rerouted], with those of [llength $neighbours] neighbouring cells"
foreach line $split_clock {
  puts $report "clock split $line"
}
foreach line $resized {
  puts $report "resize $line"
}
foreach line $added {
  puts $report "add $line"
}
foreach name [dict keys $rerouted] {
  puts $report "reroute $name"
}
puts "ECO: cells added [llength $added], resized [llength $resized], removed $removed,\
  clock drivers split [llength $split_clock], nets routed again [dict size $rerouted]"

# EDITED DATABASE
# eco_route.tcl routes it in sessions of its own, so that a route stopped by DRT-1231 can start again.
close $report
orfs_write_db $::env(RESULTS_DIR)/5_eco_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_edit.sdc
