# Port timing of the views against the routed block at one corner, through make views-liberty and make
# views-compare, in one session for each VIEWS_SIDE.
#   mode, boundary  port slacks of the block in VIEWS_MODE under constraints/dataout_engine.sdc and under the
#                   boundary SDC, which must agree
#   flat            port figures of the block under the SDC that the model was written from, with its derates
#   raw, abstract   port figures of a wrapper around the LEF and the Liberty view that VIEWS_LIBERTY names,
#                   without derates; abstract also with them, and with the early view VIEWS_LIBERTY_EARLY
#                   for minimum delays where one is named, and compares
# A port figure is in ps from the clock edge at the clk port, with port delays and uncertainty at zero: the
# setup and hold time of an input, and the latest and earliest change of an output.
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set mode func
if {$side in {mode boundary}} {
  set mode $::env(VIEWS_MODE)
}
set groups {rx_ setup_ r2t_ place_}
set work $::env(VIEWS_DIR)/work
file mkdir $work

# DESIGN
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(FLOW_DIR)/views_libraries.tcl
read_corner_libraries $corner $work/liberty_compare_${side}_${mode}_$corner

if {$side in {raw abstract}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_lef $::env(VIEWS_LEF)
  read_liberty $::env(VIEWS_LIBERTY)
  if {$side eq "abstract" && $::env(VIEWS_LIBERTY_EARLY) ne ""} {
    read_liberty -min $::env(VIEWS_LIBERTY_EARLY)
  }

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
  set wrapper $work/dataout_engine_top_$side$corner.v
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
  puts "views_compare $corner $side: $signals signal pins of the LEF found in [file tail $::env(VIEWS_LIBERTY)],\
    wrapper of [llength $names] ports"
} else {
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
}

# CONSTRAINTS
# The model holds the SDC's input drive in its arcs, so the wrapper's inputs are left undriven.
if {$side eq "mode"} {
  set ::env(SIGNOFF_MODE) $mode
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

# Worst slack of the paths through a port, or the empty string where none is timed. A port on no cell pin,
# such as the unread rx_data_last, has a path of zero slack in OpenSTA and is left out.
proc port_slack {port delay} {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set edges [expr {[get_property $port direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set connected [$edges has_next]
  $edges finish
  if {!$connected} {
    return ""
  }
  set path [sta::vertex_worst_slack_path $vertex $delay]
  if {$path eq "NULL"} {
    return ""
  }
  set slack [sta::time_sta_ui [$path slack]]
  if {abs($slack) > 1e9} {
    return ""
  }
  return $slack
}

# Port figures: {port {figure ps}} of every timed port.
proc port_figures {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  sta::find_requireds
  set period [get_property [get_clocks clk] period]
  set figures [dict create]
  foreach group $::groups {
    foreach port [ports $group input] {
      set max [port_slack $port max]
      set min [port_slack $port min]
      if {$max ne ""} {
        dict set figures [get_full_name $port] setup [expr {$period - $max}]
      }
      if {$min ne ""} {
        dict set figures [get_full_name $port] hold [expr {-$min}]
      }
    }
    foreach port [ports $group output] {
      set max [port_slack $port max]
      set min [port_slack $port min]
      if {$max ne ""} {
        dict set figures [get_full_name $port] latest [expr {$period - $max}]
      }
      if {$min ne ""} {
        dict set figures [get_full_name $port] earliest $min
      }
    }
  }
  return $figures
}

proc write_figures {name figures} {
  set output [open $::work/$name w]
  dict for {port values} $figures {
    dict for {figure value} $values {
      puts $output [format "%s %s %.2f" $port $figure $value]
    }
  }
  close $output
}

proc read_figures {name} {
  set input [open $::work/$name]
  set figures [dict create]
  foreach line [split [string trim [read $input]] \n] {
    lassign $line port figure value
    dict set figures $port $figure $value
  }
  close $input
  return $figures
}

if {$side in {mode boundary}} {
  set slacks [dict create]
  foreach group $groups {
    dict set slacks $group input_setup_slack [worst max -from [ports $group input]]
    dict set slacks $group input_hold_slack [worst min -from [ports $group input]]
    dict set slacks $group output_setup_slack [worst max -to [ports $group output]]
    dict set slacks $group output_hold_slack [worst min -to [ports $group output]]
  }
  set output [open $work/compare_${corner}_${mode}_$side.txt w]
  puts $output $slacks
  close $output
  puts "views_compare $corner $mode $side: slacks in compare_${corner}_${mode}_$side.txt"
  if {$side eq "mode"} {
    exit
  }

  # BOUNDARY AGAINST MODE
  set input [open $work/compare_${corner}_${mode}_mode.txt]
  set mode_slacks [read $input]
  close $input
  puts [format "views_compare %s %s: %-8s %-20s %9s %9s %9s" $corner $mode group slack mode boundary difference]
  set worst_difference 0.0
  foreach group $groups {
    foreach check {input_setup_slack input_hold_slack output_setup_slack output_hold_slack} {
      set mode_value [dict get $mode_slacks $group $check]
      set boundary_value [dict get $slacks $group $check]
      set difference [expr {$boundary_value - $mode_value}]
      set worst_difference [expr {max($worst_difference, abs($difference))}]
      puts [format "views_compare %s %s: %-8s %-20s %9.1f %9.1f %+9.1f" $corner $mode $group $check $mode_value \
        $boundary_value $difference]
    }
  }
  if {$worst_difference > 0.5} {
    error "views_compare $corner $mode: the boundary SDC moves a port slack by [format %.1f $worst_difference] ps"
  }
  exit
}

set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
if {$side eq "flat"} {
  write_figures compare_${corner}_flat.txt [port_figures]
  puts "views_compare $corner flat: port figures in compare_${corner}_flat.txt"
  exit
}

if {$side eq "abstract"} {
  set derated_model [port_figures]
}
unset_timing_derate
set model [port_figures]
if {$side eq "raw"} {
  write_figures compare_${corner}_raw.txt $model
  puts "views_compare $corner raw: port figures of [file tail $::env(VIEWS_LIBERTY)] in compare_${corner}_raw.txt"
  exit
}

# MODEL AGAINST BLOCK
# The model must not be optimistic at any port: its setup and hold times and latest output change at least the
# derated block's, its earliest output change no later. It is judged as read, and with the SDC's derates, which
# a chip run may apply to the block's cell as well.
set block [read_figures compare_${corner}_flat.txt]

set optimistic 0
puts [format "views_compare %s: %-8s %-9s %-9s %9s %9s %9s %11s" $corner group figure model block_worst \
  model_worst model-block least_margin]
foreach group $groups {
  foreach figure {setup hold latest earliest} {
    set sign [expr {$figure eq "earliest" ? -1 : 1}]
    foreach {label figures} [list plain $model derated $derated_model] {
      set block_worst ""
      set model_worst ""
      set least ""
      set missing 0
      dict for {port values} $block {
        if {![string match ${group}* $port] || ![dict exists $values $figure]} {
          continue
        }
        set block_value [dict get $values $figure]
        if {![dict exists $figures $port $figure]} {
          incr missing
          continue
        }
        set model_value [dict get $figures $port $figure]
        set margin [expr {$sign * ($model_value - $block_value)}]
        if {$least eq "" || $margin < $least} {
          set least $margin
        }
        if {$block_worst eq "" || $sign * $block_value > $sign * $block_worst} {
          set block_worst $block_value
        }
        if {$model_worst eq "" || $sign * $model_value > $sign * $model_worst} {
          set model_worst $model_value
        }
        if {$margin < 0} {
          incr optimistic
        }
      }
      if {$missing} {
        error "views_compare $corner: $missing ports of $group have a $figure in the block and none in the model"
      }
      if {$least eq ""} {
        continue
      }
      puts [format "views_compare %s: %-8s %-9s %-9s %9.1f %9.1f %+9.1f %+11.1f" $corner $group $figure $label \
        $block_worst $model_worst [expr {$model_worst - $block_worst}] $least]
    }
  }
}
if {$optimistic} {
  error "views_compare $corner: FAIL, the model is optimistic in $optimistic port figures"
}
puts "views_compare $corner: PASS, no port figure of the model is optimistic"
