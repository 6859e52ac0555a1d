# DRIVER SWAP
# Swaps each driver named in ECO_SWAP for its SLVT twin on a routed database. A twin has the same
# footprint and pins, so no wire changes, and the database goes straight to the flow's finishing steps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

foreach name $::env(ECO_SWAP) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO swap: no instance $name"
  }
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    utl::error FLW 951 "ECO swap: $name is a [$master getName], which has no SLVT twin to take"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::error FLW 952 "ECO swap: $twin_name does not share the footprint of [$master getName]"
  }
  $inst swapMaster $twin
  puts "ECO: $name [$master getName] to $twin_name"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
