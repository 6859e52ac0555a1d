source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The committed SDC is read afresh, so that a name matching nothing shows as an STA warning between
# the markers. ci_place.sh fails on that and on anything that check_setup prints.
puts "CI SDC BEGIN"
read_sdc $::env(CI_SDC)
puts "CI SDC END"

puts "CI CHECK_SETUP BEGIN"
check_setup -verbose
puts "CI CHECK_SETUP END"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0
proc fail {message} {
  upvar failures failures
  puts "FAIL  $message"
  incr failures
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  fail "expected 16 macros, found [llength $macros]"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$macro getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY CONNECTIONS
# Cells added since the grid was built (port and repair buffers) join their supply at the next
# global_connect, with the rules kept in the database. After it, every supply pin of every
# instance must be on VDD or VSS.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins not on their supply net"
}

# LEGAL PLACEMENT AND GRID
# The cells are legalized in this session only, for check_placement and check_power_grid, and the
# result is written for the floorplan check.
detailed_placement
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    fail "check_power_grid $net: $result"
  }
}
write_db $::env(CI_LEGAL_ODB)

puts "CI CHECKS [expr {$failures == 0 ? "PASSED" : "FAILED: $failures"}]"
