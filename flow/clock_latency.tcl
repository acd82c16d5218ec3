# Clock latency at pins, midway between early and late arrival as the port budgets take it

proc clock_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-.0-9\]+):(\[-.0-9\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Latencies of the registers on the rising edge of a clock, macros left out
proc register_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set latency [clock_latency $pin $clock $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  lsort -real $latencies
}
