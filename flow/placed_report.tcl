# PLACED TIMING
# Reads the placed database with the flow's constraints (functional mode) and both corners, and
# reports the block's slack and the paths that the plan budgets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] [file tail $::env(REPORT_SDC)]
estimate_parasitics -placement

proc header {title} {
  puts "\n==== $title"
}

proc macros_of {master_name} {
  return [get_cells -quiet -filter "ref_name == $master_name" *]
}

# Registers whose instance path matches one of the patterns
proc registers_like {args} {
  set names {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [get_cells $names]
}

proc worst_path {title args} {
  header $title
  report_checks -path_delay max -scenes slow -format full -fields {fanout capacitance slew} -digits 1 {*}$args
}

header "SUMMARY"
puts "design [file tail $::env(REPORT_ODB)]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"
report_design_area

# PLANNED PATHS
# The farthest context bank is bank 0, at the south-west end of the row.
set context [lsort -dictionary [lmap cell [macros_of fakeram_256x128] {get_full_name $cell}]]
worst_path "Context bank 0 read (farthest bank)" -from [get_cells [lrange $context 0 1]]
worst_path "Context read, worst bank" -from [macros_of fakeram_256x128]
worst_path "Hash read and way compare" -from [macros_of fakeram_256x64]
worst_path "Staging read" -from [macros_of fakeram7_64x256]
worst_path "Rotator and merge into the place_ registers" -to [registers_like placement/place_data* placement/carry*]
worst_path "Event queue read" -from [macros_of fakeregfile_128x64]

# S5 starts at the S4 register after the bank mux and ends in the seq_check registers.
worst_path "S5 forwarding, add and compare" -to [registers_like seq_check/*]

header "WORST PATHS"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
