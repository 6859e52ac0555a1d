# DRIVER SWAPS
# Sourced by eco_route.tcl once the routed database has been extracted. A net whose load pins read
# over the slew limit less ECO_SWAP_MARGIN gets the SLVT twin of its driver. The twin shares the
# footprint and pins, so no wire changes. The ECO's slew repair sees a rerouted net only as an
# estimate, and in run rel6 one scan enable net then read 227.5 ps at FF against 227.
set swap_limit [expr {[sta::max_slew_check_limit] - $::env(ECO_SWAP_MARGIN)}]
set swap_drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $swap_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "ECO: [get_full_name $pin] at [format %.1f $slew] ps has no single cell driver, kept"
    continue
  }
  dict set swap_drivers [get_full_name [get_cells -of_objects $driver]] [format %.1f $slew]
}

set db [ord::get_db]
set swapped 0
dict for {name slew} $swap_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin_name]} {
    puts "ECO: driver $name ($master) of a pin at $slew ps has no SLVT twin, kept"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]
      || [$twin getHeight] != [[$inst getMaster] getHeight]} {
    puts "ECO: driver $name ($master) of a pin at $slew ps has no twin of its footprint, kept"
    continue
  }
  replace_cell $name $twin_name
  puts "ECO: driver $name $master to $twin_name, for a pin at $slew ps"
  puts $report "swap $name $master to $twin_name, pin at $slew ps"
  incr swapped
}
puts "ECO: drivers swapped $swapped, for pins over [format %.1f $swap_limit] ps"

if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  report_state "after driver swaps,"
}
