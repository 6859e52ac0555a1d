# Netlist with supply connections for integration LVS, through make views-netlist. It keeps every
# instance, fill and tap cells included, since the layout holds them all.
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "views_netlist: $unconnected supply pins are on no net"
}
puts "views_netlist: [llength [$block getInsts]] instances, every supply pin connected, [file tail $::env(VIEWS_NETLIST)]"
