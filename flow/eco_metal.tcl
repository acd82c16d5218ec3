# Metal-only change on a routed database: spare cells are rewired, nothing is placed

set flow_dir [file dirname [info script]]
source $flow_dir/read_corners.tcl
source $flow_dir/clock_latency.tcl
source $flow_dir/gates.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage 8_route
set reports [file normalize $::env(REPORTS_DIR)]
set stage_notes {}
set started [clock seconds]

# Cells of the start database with their masters and places
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The change: rows of instance, pin and net, where a net that doesn't exist yet is made and
# '-' leaves the pin open. A fourth column names the clock of a spare flop on its CLK row.
set rows {}
set clock_rows {}
set channel [open $::env(ECO_CHANGE)]
gets $channel header
if {$header ni [list "instance\tpin\tnet" "instance\tpin\tnet\tclock"]} {
  error "$::env(ECO_CHANGE): header is not instance, pin, net (, clock)"
}
set columns [llength [split $header \t]]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != $columns} {
    error "$::env(ECO_CHANGE): not $columns fields: $line"
  }
  if {$columns == 4 && [lindex $fields 3] ne "-"} {
    dict set clock_rows [lindex $fields 0] [lindex $fields 3]
  }
  lappend rows [lrange $fields 0 2]
}
close $channel
if {![llength $rows]} {
  error "$::env(ECO_CHANGE) holds no change"
}

# A spare must be free, each input on its cluster's tie net, and every signal pin of it must be
# named, so that nothing of it stays on a tie by accident.
proc tie_net_of {name} {
  regsub {^(spare_[0-9]+_[0-9]+)_.*$} $name {\1_lo} tie
  return $tie
}
set used [dict create]
foreach row $rows {
  lassign $row name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "change names $name, which is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change names $name/$pin, which has no such pin"
  }
  if {[string match spare_* $name]} {
    dict lappend used $name $pin
  } elseif {[$iterm isOutputSignal]} {
    error "change moves the output $name/$pin of a cell that is not a spare"
  }
}
dict for {name pins} $used {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getName] ni $pins} {
      error "change leaves $name/[$mterm getName] unnamed"
    }
    if {[$iterm isInputSignal] && (![string match *_flop* $name] || [$mterm getName] eq "D")} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [tie_net_of $name]} {
        error "$name is not a free spare: [$mterm getName] is off its tie net"
      }
    }
  }
}

# A spare flop keeps its clock, so the change must name that clock: the clock port that its CLK
# net is buffered from, through the tree's buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
dict for {name pins} $used {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {![string match *_flop* $name] || $clock_pin eq "NULL"} {
    continue
  }
  if {![dict exists $clock_rows $name]} {
    error "change uses the spare flop $name and names no clock for it"
  }
  set root [clock_root [$clock_pin getNet]]
  if {$root ne [dict get $clock_rows $name]} {
    error "change names [dict get $clock_rows $name] for the spare flop $name, which is clocked from '$root'"
  }
  lappend stage_notes "spare flop $name on $root"
}

# Reach: each spare stands within ECO_SPARE_REACH of the other pins of every net that the change
# gives it, or the change is a base change. A pin that stays on its net adds no wire.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set far {}
foreach row $rows {
  lassign $row name pin net_name
  if {![string match spare_* $name] || $net_name eq "-"} {
    continue
  }
  set current [[[$block findInst $name] findITerm $pin] getNet]
  if {$current ne "NULL" && [$current getName] eq $net_name} {
    continue
  }
  lassign [centre [[$block findInst $name] getBBox]] x y
  foreach other $rows {
    lassign $other other_name other_pin other_net
    if {$other_net ne $net_name || $other_name eq $name} {
      continue
    }
    lassign [centre [[$block findInst $other_name] getBBox]] ox oy
    if {abs($ox - $x) + abs($oy - $y) > $reach} {
      lappend far "$name to $other_name"
    }
  }
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lassign [centre [[$iterm getInst] getBBox]] ox oy
      if {abs($ox - $x) + abs($oy - $y) > $reach} {
        lappend far "$name to [[$iterm getInst] getName]"
      }
    }
  }
}
if {[llength $far]} {
  error "change needs spares beyond $::env(ECO_SPARE_REACH) um, so it is a base change: [lrange $far 0 9]"
}

# Slack through the nets that the change names, on the start database's parasitics
proc slack_through {nets label} {
  set lines {}
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    set figures {}
    foreach corner {slow fast} {
      foreach side {max min} {
        set paths [find_timing_paths -through $net -path_delay $side -scenes $corner]
        lappend figures [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "-"}]
      }
    }
    lappend lines [format "%-8s %-40s setup SS %8s  hold SS %8s  setup FF %8s  hold FF %8s" $label $name {*}$figures]
  }
  return $lines
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $::env(ECO_START_SPEF)
set change_nets [lsort -unique [lmap row $rows {lindex $row 2}]]
proc worst_lines {label} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend figures [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    }
  }
  return [list [format "%-8s %-40s setup SS %8s  hold SS %8s  setup FF %8s  hold FF %8s" $label "(block worst)" {*}$figures]]
}
set slack_lines [concat [worst_lines before] [slack_through $change_nets before]]

# Rewiring inside an incremental global route. The touched nets are those that gain or lose a
# pin; their wires go and are routed again, every other wire stays.
# The change's wires are guided on the layers of ECO_ROUTING_LAYERS, so that few of them reach
# the layers above.
lassign [split [expr {[info exists ::env(ECO_ROUTING_LAYERS)] ? $::env(ECO_ROUTING_LAYERS) : \
  "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"}] -] bottom_layer top_layer
lappend stage_notes "guide layers $bottom_layer to $top_layer"
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -start_incremental
set touched [dict create]
foreach row $rows {
  lassign $row name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$net_name ne "-" && [$old getName] eq $net_name} {
      continue
    }
    dict set touched [$old getName] 1
    $old setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
  }
  if {$net_name eq "-"} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  dict set touched $net_name 1
}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
# The detailed router keeps the whole range: below the layers of the base's wires it would take
# those wires up and route the block again. The guides keep most of the change below M5.
detailed_route -output_drc $reports/${stage}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Spares stay dont_touch, used or not.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
lappend stage_notes "nets routed again: [dict size $touched]"

# Nothing placed, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
    lappend changed "$name moved or resized"
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
  lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
  error "the change touched the base layers: [lrange $changed 0 9]"
}
lappend stage_notes "cells added, removed, moved or resized: 0"

# Router violations with the fill in place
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

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_final.v

# Spares used, one row for each signal pin, and the spares still free
set channel [open $::env(RESULTS_DIR)/spares_used.tsv w]
puts $channel "name\tcell\tpin\tnet"
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $channel [join [list $name [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
  }
}
close $channel
set source [open $::env(ECO_START_SPARES)]
set target [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_spares.tsv w]
gets $source header
puts $target $header
set free 0
while {[gets $source line] >= 0} {
  if {![dict exists $used [lindex [split $line \t] 0]]} {
    puts $target $line
    incr free
  }
}
close $source
close $target
lappend stage_notes "spares used [dict size $used], free $free"

if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# Every signal net with wire, and router violations unless listed as pending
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
  error "$drc_total DRC violations after the change"
}

# Timing on extracted wires, stopped by negative slack as the route stage is
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
read_spef $::env(RESULTS_DIR)/$stage.spef
set slack_lines [concat $slack_lines [worst_lines after] [slack_through $change_nets after]]
set channel [open $reports/${stage}_change_slack.txt w]
puts $channel [join $slack_lines \n]
close $channel
puts [join $slack_lines \n]
lappend stage_notes "stage run time [expr {[clock seconds] - $started}] s"
source $flow_dir/stage_report.tcl
check_endpoints
set slack_misses {}
foreach {corner label} {slow SS fast FF} {
  foreach {side check} {max setup min hold} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    if {$slack < 0 && ![pending slack $check/func/$label]} {
      lappend slack_misses "$check/$label [sta::time_sta_ui $slack] ps"
    }
  }
}
if {[llength $slack_misses]} {
  error "negative slack: [join $slack_misses {, }]"
}
