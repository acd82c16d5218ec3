# Hand-off views read back, one view and corner a session

set check $::env(VIEW_CHECK)
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {name} {
  if {[llength $::failures]} {
    puts "$name check failed: [llength $::failures] faults"
    exit 1
  }
  puts "$name check passed"
  exit 0
}

proc read_corner_libraries {} {
  foreach file $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
    read_liberty $file
  }
}

proc corner_tag {} {
  return [expr {$::env(VIEW_CORNER) eq "slow" ? "ss" : "ff"}]
}

# Ports compared between the block and its timing view, by edge
set view_ports {
  vis_valid vis_data[0] vis_data[63] fill_valid fill_last fill_data[0] fill_data[255]
  vis_ready fill_ready
  pred_valid pred_data[0] pred_data[63]
  cfg_req cfg_we cfg_addr[0] cfg_wdata[0] cfg_wdata[31]
  cfg_ack cfg_err cfg_rdata[0] cfg_rdata[31]
}

# One path report, cut into the figures we compare: the time at the port, the slack,
# the clock uncertainty and whether an SRAM is on the data path. The report's command is
# built as a list, because with_output_to_variable runs it in a scope of its own.
proc port_path {port side} {
  set from [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $from [get_ports $port] -path_delay $side -digits 3]
  set port_time ""
  set slack ""
  set uncertainty 0
  set clock ""
  set sram 0
  set data_part 1
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: .*clocked by (\S+)\)} $line -> name] || [regexp {^Endpoint: .*output port clocked by (\S+)\)} $line -> name]} {
      set clock $name
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((in|out)\)} $line -> delay time name]} {
      if {$name eq $port} {
        set port_time $time
      }
    }
    if {$data_part && [string match "*(fakeram*" $line]} {
      set sram 1
    }
    if {[string match "*data arrival time*" $line]} {
      set data_part 0
    }
    regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $line -> uncertainty
    regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack
  }
  if {$port_time eq "" || $slack eq ""} {
    return {}
  }
  return [list $clock $port_time $slack $uncertainty $sram]
}

# Setup and hold of an input against its clock pin, and clock-to-output of an output
proc port_figures {port} {
  set figures {}
  foreach side {max min} {
    set path [port_path $port $side]
    if {![llength $path]} {
      return {}
    }
    lassign $path clock port_time slack uncertainty sram
    set period [get_property [get_clocks $clock] period]
    if {[get_property [get_ports $port] direction] eq "input"} {
      set figure [expr {$side eq "max" ? $period + $uncertainty - $port_time - $slack : $port_time - $slack - $uncertainty}]
    } else {
      set figure $port_time
    }
    lappend figures [list $side $clock $port_time $slack [format %.3f $figure] $sram]
  }
  return $figures
}

switch $check {
  block {
    # The block's own timing on the routed database, its extraction and the view's constraints
    read_corner_libraries
    read_db $::env(RESULTS_DIR)/8_route.odb
    read_spef $::env(RESULTS_DIR)/8_route.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    set channel [open $::env(VIEW_FIGURES) w]
    foreach port $view_ports {
      set figures [port_figures $port]
      if {![llength $figures]} {
        fail "no timed path at $port in the block"
        continue
      }
      foreach figure $figures {
        puts $channel [join [concat $port $figure] \t]
      }
    }
    close $channel
    finish "block timing"
  }

  model {
    # The timing view alone, as a cell under a top with the block's ports
    read_corner_libraries
    set library $handoff/${design}_[corner_tag].lib
    read_liberty $library
    if {[sta::find_liberty_cell $design] eq "NULL"} {
      fail "$library holds no cell $design"
      finish "timing view"
    }

    set channel [open $handoff/$design.v]
    set header [read $channel 200000]
    close $channel
    set ports [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $header]
    set names {}
    set declarations {}
    set width 0
    foreach {all direction range name} $ports {
      lappend names $name
      lappend declarations " $direction $range $name;"
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        incr width [expr {abs($high - $low) + 1}]
      } else {
        incr width
      }
    }
    set top $::env(VIEW_WORK)/view_top.v
    set channel [open $top w]
    puts $channel "module view_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel " $design u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top
    link_design view_top
    set pins [llength [get_pins u_block/*]]
    if {$pins != $width} {
      fail "the view has $pins pins against $width port bits of the netlist"
    }

    # Same constraints as the view was written from, and the block's own port times
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set tolerance $::env(VIEW_TOLERANCE)
    set channel [open $::env(VIEW_FIGURES)]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    if {![llength $rows]} {
      fail "no block figures to compare"
    }
    puts [format "%-16s %-4s %-8s %-10s %10s %10s %8s" port side clock figure block view delta]
    foreach row $rows {
      lassign [split $row \t] port side clock port_time slack figure sram
      set direction [get_property [get_ports $port] direction]
      if {$direction eq "input"} {
        set_input_delay -$side $port_time -clock $clock [get_ports $port]
      }
    }
    foreach row $rows {
      lassign [split $row \t] port side clock port_time slack figure sram
      set direction [get_property [get_ports $port] direction]
      set name [expr {$direction eq "output" ? "clk-to-out" : ($side eq "max" ? "setup" : "hold")}]
      set path [port_path $port $side]
      if {![llength $path]} {
        fail "no timed path at $port ($side) in the view"
        continue
      }
      lassign $path view_clock view_port_time view_slack
      if {$direction eq "input"} {
        set view_figure [expr {$figure + $slack - $view_slack}]
      } else {
        set view_figure $view_port_time
      }
      set delta [expr {$view_figure - $figure}]
      set note [expr {$sram ? "SRAM, estimate" : ""}]
      puts [format "%-16s %-4s %-8s %-10s %10.2f %10.2f %8.2f  %s" $port $side $clock $name $figure $view_figure $delta $note]
      if {$view_clock ne $clock} {
        fail "$port ($side) is timed against $view_clock in the view and $clock in the block"
      }
      if {abs($delta) > $tolerance} {
        fail "$port $name ($side) is [format %.2f $view_figure] ps in the view against [format %.2f $figure] ps in the block"
      }
    }
    finish "timing view [file tail $library]"
  }

  spef {
    # Parasitics on the hand-off netlist: every net that drives a load is annotated
    read_corner_libraries
    read_verilog $handoff/$design.v
    link_design $design
    set spef $handoff/${design}_[corner_tag].spef
    read_spef $spef
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    set missing {}
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      # The driver is looked up by its exact name, because the SRAM bus pins hold brackets.
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend missing $name
        continue
      }
      set net [$pin net]
      set loads 0
      if {$net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads} {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
    regexp {Found (\d+) partially unannotated} $report -> partial
    set nets [llength [get_nets *]]
    puts "$spef: $nets nets, [llength $missing] loaded drivers unannotated, $partial partially, $unloaded drivers without a load"
    if {[llength $missing]} {
      fail "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
    }
    if {$partial != 0} {
      fail "$partial drivers are partially annotated"
    }
    finish "parasitics"
  }

  sdc {
    # Mode constraints on the hand-off netlist, with no file of their own to source
    set sdc $handoff/${design}_$::env(VIEW_MODE).sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach pattern {{(^|[\s;\[])source\s} {(^|[\s;\[])(at_mean_arrival|mean_clock_arrival)\M} {/opt/}} {
      if {[regexp -line -- $pattern $text match]} {
        fail "$sdc depends on something outside the views: '[string trim $match]'"
      }
    }
    read_corner_libraries
    read_verilog $handoff/$design.v
    link_design $design
    with_output_to_variable messages [list read_sdc $sdc]
    puts -nonewline $messages
    foreach line [split $messages \n] {
      if {[regexp -nocase {warning|error} $line]} {
        fail "reading $sdc: $line"
      }
    }
    set clocks [lsort [lmap clock [all_clocks] {get_property $clock full_name}]]
    set references [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
    puts "$sdc: clocks [join $clocks {, }], [expr {[llength $references] / 2}] port delays with a reference pin"
    if {$clocks ne [lsort {cfg_clk core_clk}]} {
      fail "$sdc defines the clocks $clocks"
    }
    if {[info exists ::env(VIEW_SPEF)]} {
      read_spef $::env(VIEW_SPEF)
      report_worst_slack -max -digits 1
      report_worst_slack -min -digits 1
    }
    finish "constraints"
  }

  default {
    error "VIEW_CHECK is block, model, spef or sdc, not $check"
  }
}
