# Timing abstract at one corner, through make views-liberty. Each corner needs a session of its own: with
# both loaded, write_timing_model gives the fast view the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]

read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($libraries) {
  read_liberty $library
}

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
write_timing_model -library_name dataout_engine_$corner -cell_name dataout_engine $::env(VIEWS_LIBERTY)

# The model lists the supplies as signal inputs. They become pg_pin groups at the corner's voltage.
set model [open $::env(VIEWS_LIBERTY)]
set text [read $model]
close $model
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
  error "views_liberty: no nom_voltage in [file tail $::env(VIEWS_LIBERTY)]"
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
    error "views_liberty: no pin $name in [file tail $::env(VIEWS_LIBERTY)]"
  }
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1[join $supplies \n]\n" text
set model [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $model $text
close $model

set pins [regexp -all {\n\s*pin\s*\(} $text]
set arcs [regexp -all {\n\s*timing\s*\(} $text]
if {!$pins || !$arcs} {
  error "views_liberty: [file tail $::env(VIEWS_LIBERTY)] holds $pins pins and $arcs arcs"
}
puts "views_liberty $corner: $pins pins, [llength $supplies] supplies, $arcs timing groups, [file tail $::env(VIEWS_LIBERTY)]"
