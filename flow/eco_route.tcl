# Functional ECO on the routed database of release 1.1: the changed cones go in, only the new
# cells are placed and repaired, the touched nets are routed again, then fill and checks.
# Inputs: ECO_START_ODB (routed database of release 1.1), ECO_PLAN (from scripts/eco_cones.py),
# ECO_SCAN_ANCHOR (the register that the new flops follow in its scan chain).

set flow_dir [file dirname [info script]]
source $flow_dir/read_corners.tcl
source $flow_dir/clock_latency.tcl
source $flow_dir/gates.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set stage 8_route
set reports [file normalize $::env(REPORTS_DIR)]
set stage_notes {}

# Cells of the start database, by name, and its cell count without fill and taps
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Cells of the start database that stand elsewhere than at the start, fill left out
proc moved_start_cells {label} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $::start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  puts "start cells moved ($label): [llength $moved] [lrange $moved 0 9]"
  return $moved
}

# Netlist edit and first places of the new cells
source $flow_dir/eco_edit.tcl
set new_cells [concat $added_registers $added]
set patch_names [dict create]
foreach inst $new_cells {
  dict set patch_names [$inst getName] 1
}

# Nets whose pins changed: those of the new cells and those that lost an endpoint
proc touched_nets {cells extra} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return $nets
}

# Legalize with every cell of the start database locked. Fill comes out first and goes back
# afterwards; in gaps that no new cell takes, the filler placement gives the same cells again.
proc place_new_cells {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
place_new_cells
moved_start_cells "placement of the patch"

# Timing as the flow's route stage sets it up
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair changes only the new cells and the nets that they drive or read: every other cell and
# net of the start database is dont_touch for it, and a gate below checks that no cell of the
# start database changed its master.
proc cells_not_in_start {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}
proc hold_start_database {} {
  set block [ord::get_db_block]
  set open_nets [dict create]
  foreach inst [cells_not_in_start] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set ::held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      lappend ::held_cells [$inst getName]
      dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set ::held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend ::held_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $::held_cells]
  set_dont_touch [get_nets $::held_nets]
  # dont_touch alone let the placement of repair buffers shift placed cells by a site.
  set ::locked_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_cells $inst
    }
  }
}
proc release_start_database {} {
  foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells $::held_cells]
  unset_dont_touch [get_nets $::held_nets]
  set block [ord::get_db_block]
  set changed {}
  dict for {name master} $::start_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {[string match FILLER_* $name]} {
        continue
      }
      lappend changed "$name removed"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend changed "$name $master -> [[$inst getMaster] getName]"
    }
  }
  if {[llength $changed]} {
    error "repair changed [llength $changed] cells of the start database: [lrange $changed 0 9]"
  }
}

proc slack_line {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      lappend figures [format "%s %s %.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    }
  }
  set line "$label: [join $figures {, }] ps"
  puts $line
  return $line
}

# Setup, slew and hold repair on the new cells; the gasp steps that change the clock tree and
# the moves of placed cells are left out.
proc repair_new_cells {} {
  hold_start_database
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_placing_again -skip_last_gasp
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
  set_dont_use $::env(HOLD_CELLS)
  release_start_database
}

estimate_parasitics -placement
lappend stage_notes [slack_line "slack before repair (placement estimate)"]
repair_new_cells
moved_start_cells "repair"
place_new_cells
moved_start_cells "placement of the repair cells"
estimate_parasitics -placement
lappend stage_notes [slack_line "slack after repair (placement estimate)"]
# Repair may take out a patch gate, so the cells are counted again by name.
set eco_cells [cells_not_in_start]
set repair_cells {}
set patch_kept 0
foreach inst $eco_cells {
  if {[dict exists $patch_names [$inst getName]]} {
    incr patch_kept
  } else {
    lappend repair_cells $inst
  }
}
lappend stage_notes "patch cells kept [expr {$patch_kept}] of [llength $new_cells], repair cells [llength $repair_cells]"

# Incremental global route of the touched nets, then the detailed router on them
set touched [touched_nets $eco_cells $moved_names]
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
lappend stage_notes "nets routed again: [dict size $touched]"
detailed_route -output_drc $reports/${stage}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

if {[llength [moved_start_cells "detailed route"]]} {
  error "cells of the start database moved"
}

# Fill, supplies, and the checker again with the fill in place
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/${stage}_drc_filled.rpt
set drc_total 0
foreach {name file} [list "router" ${stage}_drc.rpt "filled" ${stage}_drc_filled.rpt] {
  set count 0
  set channel [open $reports/$file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  lappend stage_notes "DRC violations ($name): $count"
  incr drc_total $count
}
lappend stage_notes "antenna violations [check_antennas -report_file $reports/${stage}_antenna.rpt]"

# Cells added and removed against the start database, fill and taps left out
set kept 0
set now [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set now [$inst getName] 1
  }
}
set gone {}
dict for {name _} $start_cells {
  if {![dict exists $now $name] && ![string match FILLER_* $name]} {
    lappend gone $name
  }
}
lappend stage_notes "cells added [llength $eco_cells], removed [llength $gone]"
set channel [open $reports/${stage}_removed.txt w]
puts $channel [join [lsort $gone] \n]
close $channel
set channel [open $reports/${stage}_added.txt w]
puts $channel [join [lsort [lmap inst [cells_not_in_start] {$inst getName}]] \n]
close $channel

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_final.v

if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# Supply pins on their nets, each supply net in one piece, every signal net with wire
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "Supply pins off their nets: [llength $floating]"
if {[llength $floating]} {
  error "supply pins off their nets: [lrange $floating 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/${stage}_grid_$net.rpt
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Unrouted nets: [llength $unrouted]"
if {[llength $unrouted]} {
  error "unrouted nets: [lrange $unrouted 0 9]"
}
if {$drc_total && ![pending routing rules]} {
  error "$drc_total DRC violations after routing and fill"
}

# Timing on extracted wires, stopped by negative slack as the route stage is
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
read_spef $::env(RESULTS_DIR)/$stage.spef
source $flow_dir/stage_report.tcl
check_endpoints
set slack_misses {}
foreach {corner label} {slow SS fast FF} {
  foreach {side check} {max setup min hold} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
      lappend slack_misses "$check/$label [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] ps"
    }
  }
}
if {[llength $slack_misses]} {
  error "negative slack: [join $slack_misses {, }]"
}
