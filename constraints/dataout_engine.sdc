# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "dataout_engine.sdc: unknown mode $mode, expected func, shift or capture"
}

# CLOCK
# The flow takes the synthesis target from the first clk_period line, so the functional period comes first.
set clk_period 1111
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" place_*]

# The SRAM views limit input slew to 227 ps through default_max_transition, which OpenSTA does not apply
# to their pins. The whole design is held to it so that repair meets it at every SRAM pin, clock pins included.
set_max_transition 227 [current_design]

# TEST
# Scan shift holds scan_en high and the functional and capture modes hold it low, so each mode
# times only its own side of the scan muxes and the clock gates' test enable.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and scan ports take 40% of the period in every mode, and so does every port in scan shift.
set test_budget [expr {ceil(0.4 * $clk_period)}]
set ingress_budget 500
set setup_budget 445
set r2t_budget 445
set placement_budget 610
if {$mode eq "shift"} {
  set ingress_budget $test_budget
  set setup_budget $test_budget
  set r2t_budget $test_budget
  set placement_budget $test_budget
}

# INGRESS, WEST
set ingress_inputs [get_ports -filter "direction == input" rx_*]
set ingress_outputs [get_ports -filter "direction == output" rx_*]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# TASK SETUP, NORTH
set setup_inputs [get_ports -filter "direction == input" setup_*]
set setup_outputs [get_ports -filter "direction == output" setup_*]
set_input_delay {*}$outside -max $setup_budget $setup_inputs
set_input_delay {*}$outside -min 0 $setup_inputs
set_output_delay {*}$outside -max $setup_budget $setup_outputs
set_output_delay {*}$outside -min 0 $setup_outputs

# R2T OUT, NORTH
set r2t_inputs [get_ports -filter "direction == input" r2t_*]
set r2t_outputs [get_ports -filter "direction == output" r2t_*]
set_input_delay {*}$outside -max $r2t_budget $r2t_inputs
set_input_delay {*}$outside -min 0 $r2t_inputs
set_output_delay {*}$outside -max $r2t_budget $r2t_outputs
set_output_delay {*}$outside -min 0 $r2t_outputs

# PLACEMENT OUT, EAST
set placement_inputs [get_ports -filter "direction == input" place_*]
set placement_outputs [get_ports -filter "direction == output" place_*]
set_input_delay {*}$outside -max $placement_budget $placement_inputs
set_input_delay {*}$outside -min 0 $placement_inputs
set_output_delay {*}$outside -max $placement_budget $placement_outputs
set_output_delay {*}$outside -min 0 $placement_outputs

# RESET AND TEST, NORTH
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
