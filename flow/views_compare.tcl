# Port timing of the views against the routed block, through make views-compare, at one corner in four
# sessions by VIEWS_SIDE. The block's port slacks under constraints/dataout_engine.sdc (mode) and under
# the boundary SDC (boundary) must agree. The port figures of the block (flat) and of a wrapper around
# the LEF and Liberty views (abstract) are taken under the SDC that the model was written from. The
# abstract session compares and prints.
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
set groups {rx_ setup_ r2t_ place_}
set work $::env(VIEWS_DIR)/work
file mkdir $work

proc figures_file {side} {
  return $::work/compare_${::corner}_$side.txt
}

# DESIGN
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($libraries) {
  read_liberty $library
}

if {$side eq "abstract"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_lef $::env(VIEWS_LEF)
  read_liberty $::env(VIEWS_LIBERTY)

  # The wrapper takes its port declarations from the final netlist.
  set netlist [open $::env(VIEWS_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([\w\[\]]+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Z])} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $work/dataout_engine_top.v
  set output [open $wrapper w]
  puts $output "module dataout_engine_top ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  dataout_engine block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design dataout_engine_top

  # Every signal pin of the LEF must reach a port of the Liberty cell.
  set master [[ord::get_db] findMaster dataout_engine]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signals
    set pin [sta::find_pin block/[$mterm getName]]
    if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
      error "views_compare: LEF pin [$mterm getName] has no port in the Liberty view"
    }
  }
  puts "views_compare $corner: $signals signal pins of the LEF found in the Liberty, wrapper of [llength $names] ports"
} else {
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
}

# CONSTRAINTS
# The model holds the SDC's input drive in its arcs, so the wrapper's inputs are left undriven.
if {$side eq "mode"} {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_MODE_SDC)
} elseif {$side eq "boundary"} {
  read_sdc $::env(VIEWS_SDC)
} elseif {$side eq "flat"} {
  read_sdc $::env(VIEWS_MODEL_SDC)
} else {
  set source [open $::env(VIEWS_MODEL_SDC)]
  set constraints [lsearch -all -inline -not [split [read $source] \n] set_driving_cell*]
  close $source
  set undriven $work/dataout_engine_func_${corner}_undriven.sdc
  set output [open $undriven w]
  puts $output [join $constraints \n]
  close $output
  read_sdc $undriven
}

# FIGURES
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "views_compare: no $delay path $args"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc ports {group direction} {
  return [get_ports -filter "direction == $direction" ${group}*]
}

# Slacks under the constraints as read, or the port figures against the clock edge at the clk port, with
# port delays and uncertainty at zero, with the SDC's derates and without them.
set figures [dict create]
if {$side in {mode boundary}} {
  foreach group $groups {
    dict set figures $group input_setup_slack [worst max -from [ports $group input]]
    dict set figures $group input_hold_slack [worst min -from [ports $group input]]
    dict set figures $group output_setup_slack [worst max -to [ports $group output]]
    dict set figures $group output_hold_slack [worst min -to [ports $group output]]
  }
} else {
  set period [get_property [get_clocks clk] period]
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  foreach derate {derated underated} {
    if {$derate eq "underated"} {
      unset_timing_derate
    }
    foreach group $groups {
      dict set figures $group setup_$derate [expr {$period - [worst max -from [ports $group input]]}]
      dict set figures $group hold_$derate [expr {-[worst min -from [ports $group input]]}]
      dict set figures $group clock_to_output_max_$derate [expr {$period - [worst max -to [ports $group output]]}]
      dict set figures $group clock_to_output_min_$derate [worst min -to [ports $group output]]
    }
  }
}

set output [open [figures_file $side] w]
puts $output $figures
close $output

# COMPARISON
if {$side ne "abstract"} {
  puts "views_compare $corner $side: figures in [file tail [figures_file $side]]"
  exit
}
proc load {side} {
  set input [open [figures_file $side]]
  set figures [read $input]
  close $input
  return $figures
}
set mode [load mode]
set boundary [load boundary]
set flat [load flat]

puts [format "views_compare %s: %-8s %-26s %9s %9s %9s" $corner group figure flat abstract difference]
foreach derate {derated underated} {
  foreach group $groups {
    foreach figure {setup hold clock_to_output_max clock_to_output_min} {
      set key ${figure}_$derate
      set flat_value [dict get $flat $group $key]
      set abstract_value [dict get $figures $group $key]
      puts [format "views_compare %s: %-8s %-26s %9.1f %9.1f %+9.1f" $corner $group $key $flat_value $abstract_value \
        [expr {$abstract_value - $flat_value}]]
    }
  }
}

puts [format "views_compare %s: %-8s %-26s %9s %9s %9s" $corner group slack mode boundary difference]
foreach group $groups {
  foreach check {input_setup_slack input_hold_slack output_setup_slack output_hold_slack} {
    set mode_value [dict get $mode $group $check]
    set boundary_value [dict get $boundary $group $check]
    puts [format "views_compare %s: %-8s %-26s %9.1f %9.1f %+9.1f" $corner $group $check $mode_value $boundary_value \
      [expr {$boundary_value - $mode_value}]]
  }
}
