# PORT FLOPS RELEASED
# port_flops.tcl held the port flops FIRM at their pins through global placement. The detailed
# placer legalizes only cells that are not fixed.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Port flops: $released released for detailed placement"
