# LIBRARIES
# The kit's clock gate puts a condition on its falling arc that disables the default arc, so a gate whose test
# enable is held high passes no rising edge in OpenSTA, and in shift no register behind a gate has a clock.
# Each session reads a copy of such a library without that condition, as sign-off does, in a folder of its own.
proc read_corner_libraries {corner folder} {
  set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
  set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set mended 0
  foreach library $::env($libraries) {
    if {[file extension $library] ne ".gz"} {
      set channel [open $library]
      set text [read $channel]
      close $channel
      set count [regsub -all $gate_condition $text {\1} text]
      if {$count} {
        file mkdir $folder
        set library $folder/[file tail $library]
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
        incr mended $count
      }
    }
    read_liberty $library
  }
  return $mended
}

# Every register clock pin must see the clock, or the mode's mean arrival and the port budgets that count
# from it come from a part of the design only.
proc check_register_clocks {label} {
  set pins [sta::all_registers -clock_pins]
  set missing {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing]} {
    error "$label: [llength $missing] of [llength $pins] register clock pins have no clock arrival, such as\
      [lrange $missing 0 2]"
  }
  return [llength $pins]
}
