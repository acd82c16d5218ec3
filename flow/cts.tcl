# Clock trees, timing repair at both corners and legalization

set flow_dir [file dirname [info script]]
source $flow_dir/read_corners.tcl
source $flow_dir/clock_latency.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

set block [ord::get_db_block]
set stage 6_cts

# Every SRAM is clocked by a gate of its own. These gates leave core_clk before the tree
# is built, because the tree builder would otherwise balance them as a separate macro tree
# and clock the SRAMs apart from the flops around them. The gate from synthesis is the
# smallest, which gives 390 ps of slew on the SRAM's clock pin at SS, so it is upsized too.
set gate_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate]} {
    dict set gate_masters [get_name $cell] 1
  }
}
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      continue
    }
    set node $iterm
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 2
        && [dict exists $gate_masters [[[$driver getInst] getMaster] getName]]} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $input]]} {
          set node $input
        }
      }
      [$driver getInst] swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
    }
    lappend detached [list $node [sta::db_to_sta_pin $iterm]]
    puts "Off the tree: [[$node getInst] getName]/[[$node getMTerm] getName] ([[$node getNet] getName])"
    $node disconnect
  }
}

# Register trees of core_clk and cfg_clk, with the gated branches balanced against the rest
clock_tree_synthesis -balance_levels -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_ARGS)
report_cts

# Clock nets that core_clk reaches through buffers and inverters alone, with the clock
# upright, and the leaf buffers among their loads, which drive registers alone
proc tree_cell {inst} {
  set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  return ""
}
set upright_nets {}
set leaf_feeds {}
set nets [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [tree_cell $inst]
    if {![$iterm isInputSignal] || $kind eq ""} {
      continue
    }
    set output [$inst getFirstOutput]
    set output_inverted [expr {$inverted ^ ($kind eq "inverter")}]
    lappend nets [list [$output getNet] $output_inverted]
    if {!$output_inverted} {
      lappend upright_nets [list [$output getNet] $output $inst]
    }
    set leaf 1
    foreach load [[$output getNet] getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ([tree_cell [$load getInst]] ne "" || [dict exists $gate_masters [$load_master getName]])} {
        set leaf 0
      }
    }
    if {$leaf && !$inverted} {
      lappend leaf_feeds [list $net $inst]
    }
  }
}
puts "Upright clock nets [llength $upright_nets], leaf buffers on them [llength $leaf_feeds]"

proc nearest {node candidates} {
  lassign [[$node getInst] getLocation] x y
  set best_distance inf
  foreach item $candidates {
    lassign [[lindex $item end] getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# One register clock pin below a tree net, down the first branch at each level
proc sink_below {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[tree_cell [$load getInst]] ne ""} {
      return [sink_below [[[$load getInst] getFirstOutput] getNet]]
    }
    if {[[[$load getInst] getMaster] isBlock] || [sta::is_clock [sta::db_to_sta_pin $load]] == 0} {
      continue
    }
    return [sta::db_to_sta_pin $load]
  }
  return ""
}

# Move a clock input to the upright tree net, within the radius, that brings the arrival at
# a pin closest to a target. The nets whose driver arrives nearest to the wanted input arrival
# are tried in turn, with the net that the input is on. The delay that the new load adds to the
# registers below a net counts against it, because a gate on a small branch buffer slowed
# 60 leaves by 30 ps on an earlier layout.
proc hang {node pin target candidates} {
  set radius [expr {$::env(CLOCK_HANG_RADIUS) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set own_net [[[$node getInst] getFirstOutput] getNet]
  set wanted [expr {[clock_latency [sta::db_to_sta_pin $node] core_clk slow] - [clock_latency $pin core_clk slow] + $target}]
  lassign [[$node getInst] getLocation] x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net driver cell
    lassign [$cell getLocation] cell_x cell_y
    if {$net ne $own_net && $net ne [$node getNet] && abs($cell_x - $x) + abs($cell_y - $y) <= $radius} {
      lappend ranked [list [expr {abs([clock_latency [sta::db_to_sta_pin $driver] core_clk slow] - $wanted)}] $net]
    }
  }
  set tries [list [$node getNet]]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
    lappend tries [lindex $candidate 1]
  }
  $node disconnect
  set best_cost inf
  foreach net $tries {
    set sink [sink_below $net]
    if {$sink ne ""} {
      set before [clock_latency $sink core_clk slow]
    }
    $node connect $net
    set error [expr {abs([clock_latency $pin core_clk slow] - $target)}]
    set cost $error
    if {$sink ne ""} {
      set cost [expr {$cost + max(0.0, [clock_latency $sink core_clk slow] - $before)}]
    }
    $node disconnect
    if {$cost < $best_cost} {
      set best_net $net
      set best_cost $cost
      set best_error $error
    }
  }
  $node connect $best_net
  list $best_net $best_error
}

# Branch nets: upright nets that drive at least one more tree cell
set branch_nets {}
foreach candidate $upright_nets {
  foreach load [[lindex $candidate 0] getITerms] {
    if {[$load isInputSignal] && [tree_cell [$load getInst]] ne ""} {
      lappend branch_nets $candidate
      break
    }
  }
}

# Each SRAM gate first goes onto the net that feeds the leaf buffer nearest to it, where its
# own delay stands in for the leaf buffer's. The gate and its wire to the SRAM are slower than
# a leaf buffer, so each gate then moves to the tree net that clocks its SRAM SRAM_CLOCK_ADVANCE
# ahead of the mean of the registers. The SRAM inputs need 50 ps of hold, and the early clock
# takes that from the hold buffers, while the address and data paths into the SRAMs have setup
# slack to spare.
foreach item $detached {
  lassign $item node sram_pin
  $node connect [lindex [nearest $node $leaf_feeds] 0]
}
estimate_parasitics -placement
set latencies [register_latencies core_clk slow]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
set sram_nets {}
foreach item $detached {
  lassign $item node sram_pin
  lassign [hang $node $sram_pin $sram_target $upright_nets] net error
  puts [format "Hung %s on %s, SRAM clocked %.1f ps from its target" \
    [[$node getInst] getName] [$net getName] $error]
  lappend sram_nets $net
}

# A gate and its wire on a small branch buffer slow every register below it, so the buffers
# that drive SRAM gates are made at least as strong as SRAM_NET_BUFFER.
set strong [[ord::get_db] findMaster $::env(SRAM_NET_BUFFER)]
foreach net [lsort -unique $sram_nets] {
  set driver [[$net getFirstOutput] getInst]
  if {[tree_cell $driver] eq "buffer" && [[$driver getMaster] getWidth] < [$strong getWidth]} {
    puts "Branch buffer [$driver getName] from [[$driver getMaster] getName] to [$strong getName]"
    $driver swapMaster $strong
  }
}

# Late leaves
# Each leaf buffer whose output arrives later than the mean of the leaves by more than
# CLOCK_LEAF_WINDOW moves to a branch net that brings it to the mean. On the layout of commit
# 47fba09, three leaves with the phase unit's and west port registers came 30 ps late, behind a
# small branch buffer that also drove an SRAM gate.
estimate_parasitics -placement
set leaf_arrivals {}
foreach item $leaf_feeds {
  set output [[lindex $item 1] getFirstOutput]
  lappend leaf_arrivals [clock_latency [sta::db_to_sta_pin $output] core_clk slow]
}
set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
puts [format "Leaf buffer outputs %.1f to %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals] $leaf_mean]
foreach item $leaf_feeds arrival $leaf_arrivals {
  set inst [lindex $item 1]
  if {$arrival - $leaf_mean <= $::env(CLOCK_LEAF_WINDOW)} {
    continue
  }
  set node ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set node $iterm
    }
  }
  lassign [hang $node [sta::db_to_sta_pin [$inst getFirstOutput]] $leaf_mean $branch_nets] net error
  puts [format "Leaf %s at %+.1f ps from the mean, hung on %s, now %+.1f ps" \
    [$inst getName] [expr {$arrival - $leaf_mean}] [$net getName] $error]
}
set leaf_arrivals [lmap item $leaf_feeds {clock_latency [sta::db_to_sta_pin [[lindex $item 1] getFirstOutput]] core_clk slow}]
puts [format "Leaf buffer outputs after the moves %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals]]

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -scenes slow -digits 1
report_clock_latency -scenes slow -digits 1

# Setup at SS, then hold at both corners
# The functional constraints hold scan_en at 0, which hides its tree from repair, and the
# clock gates' test enables then break the slew limit; the case is lifted for this repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $flow_dir/stage_report.tcl

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
