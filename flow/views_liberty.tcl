# Timing abstract at one corner as write_timing_model gives it, through make views-liberty, before the margins
# of flow/views_margin.py. Each corner needs a session of its own: with both loaded, write_timing_model gives
# the fast view the slow clock-to-output.
set corner $::env(VIEWS_CORNER)

read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(FLOW_DIR)/views_libraries.tcl
read_corner_libraries $corner $::env(VIEWS_DIR)/work/liberty_model_$corner

read_spef $::env(VIEWS_SPEF)

# The clock port loses its driving cell, since write_timing_model would add that cell to every arc.
set source [open $::env(VIEWS_SDC)]
set constraints [lsearch -all -inline -not -glob [split [read $source] \n] {set_driving_cell*\[get_ports {clk}\]}]
close $source
file mkdir [file dirname $::env(VIEWS_MODEL_SDC)]
set output [open $::env(VIEWS_MODEL_SDC) w]
puts $output [join $constraints \n]
close $output
read_sdc $::env(VIEWS_MODEL_SDC)

# The model keeps the tree's latency in its arcs, and sets the SDC's derates, port delays and loads aside.
# flow/views_margin.py then adds what the derates add to the block's port figures.
write_timing_model -library_name dataout_engine_$corner -cell_name dataout_engine $::env(VIEWS_LIBERTY_RAW)

# The model lists the supplies as signal inputs. They become pg_pin groups at the corner's voltage.
set model [open $::env(VIEWS_LIBERTY_RAW)]
set text [read $model]
close $model
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
  error "views_liberty: no nom_voltage in [file tail $::env(VIEWS_LIBERTY_RAW)]"
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
  set name [$bterm getName]
  set level [expr {[$bterm getSigType] eq "POWER" ? $voltage : 0.0}]
  lappend supplies "  voltage_map ($name, $level);"
  set pin [format {\n    pin\("%s"\) \{[^\}]*\}} $name]
  set pg_pin [format "\n    pg_pin(\"%s\") \{\n      pg_type : %s;\n      voltage_name : \"%s\";\n    \}" $name $type $name]
  if {![regsub $pin $text $pg_pin text]} {
    error "views_liberty: no pin $name in [file tail $::env(VIEWS_LIBERTY_RAW)]"
  }
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1[join $supplies \n]\n" text
set model [open $::env(VIEWS_LIBERTY_RAW) w]
puts -nonewline $model $text
close $model

set pins [regexp -all {\n\s*pin\s*\(} $text]
set arcs [regexp -all {\n\s*timing\s*\(} $text]
if {!$pins || !$arcs} {
  error "views_liberty: [file tail $::env(VIEWS_LIBERTY_RAW)] holds $pins pins and $arcs arcs"
}
puts "views_liberty $corner: $pins pins, [llength $supplies] supplies, $arcs timing groups, [file tail $::env(VIEWS_LIBERTY_RAW)]"
