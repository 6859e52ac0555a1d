# Boundary SDC of one mode at one corner, through make views-sdc. The mode's constraints count the port
# budgets from a register's clock pin, so each such delay is moved to the clock at the clk port by that
# pin's arrival at this corner, with sign-off's parasitics.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# DESIGN
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(FLOW_DIR)/views_libraries.tcl
set mended [read_corner_libraries $corner $::env(VIEWS_DIR)/work/liberty_sdc_${mode}_$corner]

# The parasitics come first, because the SDC picks its reference register from the clock arrivals.
read_spef $::env(VIEWS_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
sta::find_timing_cmd 1
set registers [check_register_clocks "views_boundary $mode $corner"]
puts "views_boundary $mode $corner: $registers register clock pins clocked, $mended clock gate arcs mended"

# MODE AS WRITTEN
set written $::env(VIEWS_DIR)/work/dataout_engine_${mode}_$corner.written.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp $written
set source [open $written]
set lines [split [read $source] \n]
close $source

# CLOCK ARRIVALS
# OpenSTA takes a reference pin's late arrival for a maximum delay and its early arrival for a minimum
# delay, on inputs and outputs alike.
proc arrival {name side} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "reference pin $name is not in the design"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    error "$name has no clock arrival"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# BOUNDARY
set output [open $::env(VIEWS_SDC) w]
puts $output "# Mode $mode at $corner, written by flow/views_boundary.tcl from constraints/dataout_engine.sdc and\
the routed database of variant $::env(FLOW_VARIANT)"
set moved 0
set references [dict create]
foreach line $lines {
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]} {
    continue
  }

  # The SRAM derates act only inside the block. No SRAM path reaches a port, since every port is registered.
  if {[string match set_timing_derate*get_lib_cells* $line]} {
    continue
  }

  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*)$} \
      $line -> command direction delay middle side flags pin ports]} {
    set late [expr {$side eq "max"}]
    set time [arrival $pin [expr {$late ? "max" : "min"}]]
    dict set references $pin [expr {$late ? "late" : "early"}] [format %.1f $time]
    if {$direction eq "input"} {
      set delay [expr {$delay + $time}]
    } else {
      set delay [expr {$delay - $time}]
    }
    set line [format "%s %.4f %s -%s %s%s" $command $delay $middle $side $flags $ports]
    incr moved
  }
  if {[string match *-reference_pin* $line]} {
    error "views_boundary: a reference pin is left in: $line"
  }
  puts $output $line
}
close $output

dict for {pin times} $references {
  puts "views_boundary $mode $corner: reference pin $pin, arrival in ps $times"
}
puts "views_boundary $mode $corner: $moved port delays moved to the clock port, [file tail $::env(VIEWS_SDC)]"
