# Figures of a stage, on the log and in reports/<stage>.rpt

set report [open $::env(REPORTS_DIR)/$stage.rpt w]
proc say {report line} {
  puts $line
  puts $report $line
}

# Slack by corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    say $report [format "%-5s %-4s worst slack %8.1f ps, total negative slack %10.1f ps" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

# Utilization over the core less the keep-out, taps counted, fill not
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
lassign $::env(KEEP_OUT_AREA) keep_x1 keep_y1 keep_x2 keep_y2
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - ($keep_x2 - $keep_x1) * ($keep_y2 - $keep_y1)}]
say $report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, %d cells)" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}] $cell_area $macro_area $cells]

# Insertion delay and skew of the register trees by corner
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $::env(CORNERS) {
    set latencies [register_latencies $name $corner]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    say $report [format "%-8s %-4s %5d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $name $corner [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
      [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    dict set clock_means $name $corner $mean
  }
}

# Slowest edge at a register or SRAM clock pin, at SS
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  foreach side {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $side]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
say $report [format "clock pin slew at most %.1f ps (%s)" $worst_slew $worst_pin]

# SRAM clock pins against the mean of the registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {![$iterm isInputSignal] || ![sta::is_clock $pin]} {
      continue
    }
    set line [format "%-52s" [get_full_name $pin]]
    foreach corner $::env(CORNERS) {
      set latency [clock_latency $pin core_clk $corner]
      if {$latency eq ""} {
        error "[get_full_name $pin] gets no rising core_clk"
      }
      append line [format " %s %.1f ps (%+.1f)" $corner $latency [expr {$latency - [dict get $clock_means core_clk $corner]}]]
    }
    say $report $line
  }
}

# Buffer tree of scan_en, which no timing repair sees in the functional mode
set tree_buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta [$iterm getInst]]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr tree_buffers
      lappend nets [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
say $report "scan_en tree: $tree_buffers buffers and inverters, at most $widest loads on a net"

# Figures that the stage adds
if {[info exists stage_notes]} {
  foreach line $stage_notes {
    say $report $line
  }
}
close $report
