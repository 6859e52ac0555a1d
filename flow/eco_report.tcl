proc report_state {label} {
  global report
  set clock_slew 0.0
  set clock_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set clock_pin [get_full_name $pin]
    }
  }
  set lines [list \
    "$label setup worst slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps" \
    "$label setup total negative slack [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps" \
    "$label hold worst slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps" \
    "$label hold total negative slack [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps" \
    "$label max slew violations [sta::max_slew_violation_count]" \
    "$label max capacitance violations [sta::max_capacitance_violation_count]" \
    "$label worst register clock slew [format %.2f $clock_slew] ps at $clock_pin"]
  foreach line $lines {
    puts "ECO: $line"
    puts $report $line
  }
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}
