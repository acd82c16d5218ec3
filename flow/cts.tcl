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

# Clock gates and their clock pins
set gate_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate]} {
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port is_clock]} {
        dict set gate_masters [get_name $cell] [get_name $port]
      }
    }
  }
}

# How a load pin passes the clock on: through a buffer, an inverter or a clock gate's clock
# input, or not at all
proc passes_clock {iterm} {
  if {![$iterm isInputSignal]} {
    return ""
  }
  set master [[$iterm getInst] getMaster]
  if {[dict exists $::gate_masters [$master getName]]} {
    if {[[$iterm getMTerm] getName] eq [dict get $::gate_masters [$master getName]]} {
      return gate
    }
    return ""
  }
  tree_cell [$iterm getInst]
}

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

# Nets of a clock from its port down, through buffers, inverters and clock gates. Each comes
# as {net driver inverted gates}, where gates is the chain of clock gates above the net, from
# the port down, and names its gating domain (the free domain has none).
proc trace_clock {port} {
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] "" 0 {}]]
  set traced {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lappend traced $item
    lassign $item net driver inverted gates
    foreach iterm [$net getITerms] {
      set kind [passes_clock $iterm]
      set output [[$iterm getInst] getFirstOutput]
      if {$kind eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {$kind eq "gate"} {
        lappend nets [list [$output getNet] $output $inverted [concat $gates [list [[$iterm getInst] getName]]]]
      } else {
        lappend nets [list [$output getNet] $output [expr {$inverted ^ ($kind eq "inverter")}] $gates]
      }
    }
  }
  return $traced
}

# Gate chain of every clock pin that the clocks reach and that passes the clock no further
proc clock_sinks {} {
  set sinks {}
  foreach clock [all_clocks] {
    foreach item [trace_clock [get_full_name [get_property $clock sources]]] {
      lassign $item net driver inverted gates
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [passes_clock $iterm] eq ""} {
          dict set sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $gates
        }
      }
    }
  }
  return $sinks
}

# Sinks whose gate chain differs from a reference, or that left the clocks
proc domain_changes {reference sinks} {
  set changes {}
  dict for {pin gates} $reference {
    if {![dict exists $sinks $pin]} {
      lappend changes "$pin off the clock (was under {$gates})"
    } elseif {[dict get $sinks $pin] ne $gates} {
      lappend changes "$pin under {[dict get $sinks $pin]}, was under {$gates}"
    }
  }
  return $changes
}

# Gating domains as they stand before the tree. A register or SRAM that lands below other
# gates than these is clocked in other cycles, so the stage fails on any change.
set start_sinks [clock_sinks]
set start_nets {}
foreach item [trace_clock core_clk] {
  dict set start_nets [lindex $item 0] [lindex $item 3]
}
puts "Clock pins on the clocks [dict size $start_sinks], below clock gates [llength [lsearch -all -not -exact [dict values $start_sinks] {}]]"

# Every SRAM is clocked by a gate of its own. These gates leave core_clk before the tree
# is built, because the tree builder would otherwise balance them as a separate macro tree
# and clock the SRAMs apart from the flops around them. The gate from synthesis is the
# smallest, which gives 390 ps of slew on the SRAM's clock pin at SS, so it is upsized too.
# A gate that does not start in the free domain stops the stage, because it is hung in the
# free domain again after the tree.
set detached {}
set detached_pins {}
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
    if {![dict exists $start_nets [$node getNet]] || [dict get $start_nets [$node getNet]] ne ""} {
      error "[[$node getInst] getName] is not in the free domain of core_clk, where SRAM gates are hung"
    }
    lappend detached [list $node [sta::db_to_sta_pin $iterm]]
    lappend detached_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    puts "Off the tree: [[$node getInst] getName]/[[$node getMTerm] getName] ([[$node getNet] getName])"
    $node disconnect
  }
}

# Register trees of core_clk and cfg_clk, with the gated branches balanced against the rest
clock_tree_synthesis -balance_levels -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_ARGS)
report_cts

# The tree builder must leave every register below the gates it started under.
set tree_changes [domain_changes [dict filter $start_sinks script {pin gates} {expr {$pin ni $detached_pins}}] [clock_sinks]]
if {[llength $tree_changes]} {
  error "[llength $tree_changes] clock pins changed gating domain in the tree builder: [join [lrange $tree_changes 0 9] {; }]"
}

# Upright clock nets of core_clk in every gating domain, and the leaf buffers, which drive
# no tree cell and no clock gate. A gated domain is named by its gates with their indices
# dropped, so that the rotator's 26 stage gates, say, read as one group.
proc domain_name {gates} {
  if {![llength $gates]} {
    return free
  }
  join [lmap gate $gates {regsub -all {\\?\[[0-9]+\\?\]} [regsub {\.gate$} $gate ""] {[*]}}] " / "
}
set net_domains {}
set upright_nets {}
foreach item [trace_clock core_clk] {
  lassign $item net driver inverted gates
  dict set net_domains $net [list $inverted $gates]
  if {$driver ne "" && !$inverted} {
    lappend upright_nets [list $net $driver [$driver getInst] $gates]
  }
}
set leaf_feeds {}
set branch_nets {}
foreach candidate $upright_nets {
  lassign $candidate net driver inst gates
  set leaf 1
  foreach load [$net getITerms] {
    if {[passes_clock $load] ne "" || ([$load isInputSignal] && [dict exists $gate_masters [[[$load getInst] getMaster] getName]])} {
      set leaf 0
    }
  }
  if {!$leaf} {
    lappend branch_nets $candidate
    continue
  }
  if {[tree_cell $inst] eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[passes_clock $iterm] ne "" && [$iterm getNet] ne "NULL" && ![lindex [dict get $net_domains [$iterm getNet]] 0]} {
      lappend leaf_feeds [list [$iterm getNet] $inst $gates]
    }
  }
}
set domains [lsort -unique [lmap item $upright_nets {lindex $item 3}]]
puts "Upright clock nets [llength $upright_nets] in [llength $domains] gating domains, leaf buffers [llength $leaf_feeds]"
set domain_leaves {}
foreach item $leaf_feeds {
  dict incr domain_leaves [domain_name [lindex $item 2]]
}
foreach name [lsort [dict keys $domain_leaves]] {
  puts "  $name: [dict get $domain_leaves $name] leaf buffers"
}

proc nearest {node candidates} {
  lassign [[$node getInst] getLocation] x y
  set best_distance inf
  foreach item $candidates {
    lassign [[lindex $item 1] getLocation] cell_x cell_y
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
    if {[passes_clock $load] ne ""} {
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
# 60 leaves by 30 ps on an earlier layout. The callers pass only nets of the gating domain
# that the input may take, and how many nets besides its own to try.
proc hang {node pin target candidates {count 3}} {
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
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 $count-1] {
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

# Each SRAM gate first goes onto the net that feeds the leaf buffer nearest to it, where its
# own delay stands in for the leaf buffer's. The gate and its wire to the SRAM are slower than
# a leaf buffer, so each gate then moves to the tree net that clocks its SRAM SRAM_CLOCK_ADVANCE
# ahead of the mean of the registers. The SRAM inputs need 50 ps of hold, and the early clock
# takes that from the hold buffers, while the address and data paths into the SRAMs have setup
# slack to spare.
# SRAM gates hang in the free domain only, above every unit gate. Below a unit gate an SRAM
# would be clocked only while that unit is enabled, and no unit gate's enable covers every
# access of an SRAM (table writes among them).
set free_leaves [lsearch -all -inline -exact -index 2 $leaf_feeds {}]
set free_nets [lsearch -all -inline -exact -index 3 $upright_nets {}]
foreach item $detached {
  lassign $item node sram_pin
  $node connect [lindex [nearest $node $free_leaves] 0]
}
estimate_parasitics -placement
set latencies [register_latencies core_clk slow]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
puts [format "Registers of core_clk %d, gated ones included, mean arrival %.1f ps" [llength $latencies] $register_mean]
# Each gate is judged with the gates hung before it, so a second pass judges every gate again
# with all of them in place: in one pass, four grid-bank gates on one net left the last of them
# 15 ps behind the registers' mean.
foreach pass {first second} {
  set sram_nets {}
  foreach item $detached {
    lassign $item node sram_pin
    lassign [hang $node $sram_pin $sram_target $free_nets] net error
    puts [format "Hung %s on %s in the %s pass, SRAM clocked %.1f ps from its target" \
      [[$node getInst] getName] [$net getName] $pass $error]
    lappend sram_nets $net
  }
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
# small branch buffer that also drove an SRAM gate. A leaf moves only among the branch nets
# of its own gating domain, below the same gates. It tries six nets: with three, 13 free leaves
# of release 1.3 stayed 10 to 27 ps late, the fill port's input registers among them, and with
# six, 8 stayed (runs/clock_tree.rst).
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
  lassign $item feed inst gates
  if {$arrival - $leaf_mean <= $::env(CLOCK_LEAF_WINDOW)} {
    continue
  }
  set node ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set node $iterm
    }
  }
  set candidates [lsearch -all -inline -exact -index 3 $branch_nets $gates]
  lassign [hang $node [sta::db_to_sta_pin [$inst getFirstOutput]] $leaf_mean $candidates 6] net error
  if {$net eq $feed} {
    puts [format "Leaf %s (%s) at %+.1f ps from the mean, left on %s, no branch net of its domain is nearer" \
      [$inst getName] [domain_name $gates] [expr {$arrival - $leaf_mean}] [$net getName]]
  } else {
    puts [format "Leaf %s (%s) at %+.1f ps from the mean, hung on %s, now %+.1f ps" \
      [$inst getName] [domain_name $gates] [expr {$arrival - $leaf_mean}] [$net getName] $error]
  }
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

# Insertion and skew at SS by gating domain
set domain_latencies {}
set all_latencies {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set latency [clock_latency $pin core_clk slow]
  if {$latency ne ""} {
    dict lappend domain_latencies [domain_name [lindex [dict get $net_domains [$iterm getNet]] 1]] $latency
    lappend all_latencies $latency
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$all_latencies] / [llength $all_latencies]}]
set stage_notes {}
lappend stage_notes [format "core_clk tree at SS after the moves: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  [llength $all_latencies] [tcl::mathfunc::min {*}$all_latencies] [tcl::mathfunc::max {*}$all_latencies] \
  $register_mean [expr {[tcl::mathfunc::max {*}$all_latencies] - [tcl::mathfunc::min {*}$all_latencies]}]]
foreach name [lsort [dict keys $domain_latencies]] {
  set latencies [dict get $domain_latencies $name]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  lappend stage_notes [format "  %-48s %5d registers, insertion %.1f to %.1f ps (mean %+.1f), skew %.1f ps" $name \
    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {$mean - $register_mean}] [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
}
set offsets {}
foreach item $detached {
  set pin [lindex $item 1]
  set offset [expr {[clock_latency $pin core_clk slow] - $register_mean}]
  lappend offsets $offset
  puts [format "SRAM clock %s %+.1f ps from the registers' mean" [get_full_name $pin] $offset]
}
lappend stage_notes [format "SRAM clocks at SS %+.1f to %+.1f ps from the registers' mean (target %+.1f)" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {-double($::env(SRAM_CLOCK_ADVANCE))}]]

# Scan chains in clock-leaf order, so that a hop joins flops whose clocks arrive together
source $flow_dir/scan_reorder.tcl

# Spare flops are on their clock leaves and chains now, and repair must leave them as they are.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Setup at SS, then hold at both corners
# The functional constraints hold scan_en at 0, which hides its tree from repair, and the
# clock gates' test enables then break the slew limit; the case is lifted for this repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
lappend stage_notes "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose

# Gating domains at the end, against those before the tree
set changes [domain_changes $start_sinks [clock_sinks]]
if {[llength $changes]} {
  error "[llength $changes] clock pins changed gating domain: [join [lrange $changes 0 9] {; }]"
}
lappend stage_notes "gating domains of all [dict size $start_sinks] clock pins unchanged"

estimate_parasitics -placement
source $flow_dir/stage_report.tcl

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
