# EDITED DATABASE
# The edit session of eco.tcl wrote the changed database with its changed nets' wires removed and
# their new guides.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_edit.odb
read_sdc $::env(RESULTS_DIR)/5_eco_edit.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A pin named in eco_pins.txt, one that stopped an earlier round, loses its net's wires.
set pin_file $::env(RESULTS_DIR)/eco_pins.txt
set pin_names {}
if {[file exists $pin_file]} {
  set channel [open $pin_file]
  set pin_names [split [string trim [read $channel]] "\n"]
  close $channel
}
set extra_nets 0
foreach pin_name $pin_names {
  set split_at [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split_at - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 942 "ECO: cell of pin $pin_name in $pin_file not found"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr extra_nets
  }
}
puts "ECO: wires removed from $extra_nets more nets, on the pins of earlier rounds' DRT-1231"

# DETAILED ROUTE
# A pin beside the change can lose its access point while its net keeps its wires, and the router
# then stops with DRT-1231. eco.mk then adds the pins that the log names to eco_pins.txt and starts
# another round.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[catch {detailed_route {*}$route_args} message]} {
  if {$message eq "DRT-1231"} {
    exit 3
  }
  error $message
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 940 "ECO: nets are left unrouted"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# RESULT ON NEW PARASITICS
# Only the rerouted nets lack sign-off's parasitics, so the whole design is extracted once more,
# after the database is written. This uses the platform's extraction rules, one model for both
# corners, which are not sign-off's, so the figures are a guide only and sign-off judges the result.
set report [open $::env(REPORTS_DIR)/eco.rpt a]
source $::env(FLOW_DIR)/eco_report.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_state "after, platform extraction,"
source $::env(FLOW_DIR)/eco_driver_swap.tcl
close $report
