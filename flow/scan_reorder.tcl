# Scan chains in clock leaf order, once the clock tree is built

set block [ord::get_db_block]

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Buffers and inverters, by master
set scan_repeaters {}
proc scan_repeater {inst} {
  global scan_repeaters
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_repeaters $master]} {
    set cell [get_lib_cells -quiet -of_objects [sta::db_inst_to_sta $inst]]
    dict set scan_repeaters $master [expr {[llength $cell] > 0
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $scan_repeaters $master
}

proc scan_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan outputs below a net, through buffers and inverters
proc scan_ends {net {depth 0}} {
  if {$depth > 64} {
    error "more than 64 buffers in a row below [$net getName]"
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend ends [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend ends [list flop $inst]
    } elseif {[scan_repeater $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend ends {*}[scan_ends [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $ends
}

# Flops of a chain in shift order
proc scan_trace {block index} {
  set net [[scan_port $block "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$index\] drives no net"
  }
  set flops {}
  set seen {}
  while {1} {
    set ends [scan_ends $net]
    set where [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
    if {[llength $ends] != 1} {
      error "chain $index: [llength $ends] scan inputs or outputs after $where"
    }
    lassign [lindex $ends 0] kind end
    if {$kind eq "port"} {
      set name [string map {\\ ""} [$end getName]]
      if {$name ne "scan_out\[$index\]"} {
        error "chain $index ends at $name"
      }
      return $flops
    }
    if {[dict exists $seen $end]} {
      error "chain $index loops at [$end getName]"
    }
    dict set seen $end 1
    lappend flops $end
    set net [[$end findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index: QN of [$end getName] drives no net"
    }
  }
}

# Synchronizer first stages, as the stitcher found them. Repair has since put buffers and
# inverters on some D inputs, so the search goes back through them to a port or to a register
# of the other clock.
proc scan_first_stage {inst cfg_names} {
  set mine [dict exists $cfg_names [$inst getName]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[string match SDF* [[$source getMaster] getName]]} {
      return [expr {[dict exists $cfg_names [$source getName]] != $mine}]
    }
    if {![scan_repeater $source]} {
      return 0
    }
    set net [scan_input_net $source]
  }
  return 0
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Walk over the leaf groups, from the group of the first flop to the unvisited group whose
# centroid lies nearest the last flop placed. Inside a group each flop is followed by the
# nearest one left.
proc scan_walk {flops first places leaves} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [dict get $leaves $inst] $inst
  }
  set centroids {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [dict get $places $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    dict set centroids $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  set order {}
  set leaf [dict get $leaves $first]
  set next $first
  while {1} {
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    while {[llength $members]} {
      if {$next eq ""} {
        set here [dict get $places [lindex $order end]]
        set best_distance inf
        foreach inst $members {
          set distance [scan_distance $here [dict get $places $inst]]
          if {$distance < $best_distance} {
            set next $inst
            set best_distance $distance
          }
        }
      }
      lappend order $next
      set members [lsearch -all -inline -exact -not $members $next]
      set next ""
    }
    if {![dict size $groups]} {
      return $order
    }
    set here [dict get $places [lindex $order end]]
    set best_distance inf
    dict for {candidate members} $groups {
      set distance [scan_distance $here [dict get $centroids $candidate]]
      if {$distance < $best_distance} {
        set leaf $candidate
        set best_distance $distance
      }
    }
  }
}

# Hops from flop to flop: count, hops between leaf nets, clock arrival difference, wire
proc scan_hops {label chains leaves arrivals places} {
  set hops 0
  set across 0
  set difference 0.0
  set wire 0.0
  foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      incr hops
      if {[dict get $leaves $from] ne [dict get $leaves $to]} {
        incr across
      }
      set difference [expr {$difference + abs([dict get $arrivals $to] - [dict get $arrivals $from])}]
      set wire [expr {$wire + [scan_distance [dict get $places $from] [dict get $places $to]]}]
    }
  }
  format "scan hops %s reorder: %d, %d between leaf nets, clock arrival difference %.0f ps at SS, wire %.0f um" \
    $label $hops $across $difference $wire
}

# Nets that lost their last load, with the buffers that drove them alone
proc scan_prune {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  set input NULL
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[scan_repeater $inst]} {
      set input [scan_input_net $inst]
      odb::dbInst_destroy $inst
    } else {
      $driver disconnect
    }
  }
  puts "Removed net $name, left without loads"
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    scan_prune $block [$input getName]
  }
}

# Chains as stitched, with each flop's leaf net, place and clock arrival at SS
set cfg_names {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set cfg_names [[sta::sta_to_db_inst $cell] getName] 1
}
set dbu [$block getDbUnitsPerMicron]
set chains_before {}
set leaves {}
set places {}
set arrivals {}
set no_arrival 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set chain [scan_trace $block $index]
  lappend chains_before $chain
  foreach inst $chain {
    set clock_pin [$inst findITerm CLK]
    dict set leaves $inst [$clock_pin getNet]
    set box [$inst getBBox]
    dict set places $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set clock [expr {[dict exists $cfg_names [$inst getName]] ? "cfg_clk" : "core_clk"}]
    set arrival [clock_latency [sta::db_to_sta_pin $clock_pin] $clock slow]
    if {$arrival eq ""} {
      set arrival 0.0
      incr no_arrival
    }
    dict set arrivals $inst $arrival
  }
}
if {$no_arrival} {
  puts "Warning: $no_arrival scan flops have no clock arrival at SS and count as 0 ps"
}
set hops_before [scan_hops before $chains_before $leaves $arrivals $places]
puts $hops_before

# New order of each chain
# The first stages keep the front. The last flop, which the stitcher chose for its light load,
# keeps the end, so the wiring to the scan output stays as it is. The front is walked from the
# scan input's driver, the rest backwards from the last flop.
set chains_after {}
set fronts {}
set index 0
foreach chain $chains_before {
  set front_count 0
  foreach inst $chain {
    if {![scan_first_stage $inst $cfg_names]} {
      break
    }
    incr front_count
  }
  if {$front_count == [llength $chain]} {
    error "chain $index: every flop is a first stage, and the chain would end on one"
  }
  set front [lrange $chain 0 $front_count-1]
  set rest [lrange $chain $front_count end]

  set head [[[lindex $chain 0] findITerm SI] getNet]
  set order {}
  if {[llength $front]} {
    set driver [$head getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] start_x start_y
    } else {
      set start_box [[scan_port $block "scan_in\[$index\]"] getBBox]
      set start_x [$start_box xMin]
      set start_y [$start_box yMin]
    }
    set start [list [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}]]
    set best_distance inf
    foreach inst $front {
      set distance [scan_distance $start [dict get $places $inst]]
      if {$distance < $best_distance} {
        set first $inst
        set best_distance $distance
      }
    }
    set order [scan_walk $front $first $places $leaves]
  }
  lappend order {*}[lreverse [scan_walk $rest [lindex $chain end] $places $leaves]]
  lappend chains_after $order
  lappend fronts $front
  set groups [llength [lsort -unique [lmap inst $chain {dict get $leaves $inst}]]]
  puts "Scan chain $index: [llength $chain] flops on $groups leaf nets, $front_count first stages in front"

  # Each scan input onto the QN net of the flop before it
  set touched {}
  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne $previous} {
      if {$old_net ne "NULL"} {
        $scan_input disconnect
        dict set touched [$old_net getName] 1
      }
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  foreach name [dict keys $touched] {
    scan_prune $block $name
  }
  incr index
}

# Checks
# Each chain must hold the flops it held before, in the new order, between its own ports, with
# the first stages in front and the same last flop, and every scan flop must be on a chain.
set failures {}
set chained 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set before [lindex $chains_before $index]
  if {[catch {scan_trace $block $index} traced]} {
    lappend failures $traced
    continue
  }
  incr chained [llength $traced]
  if {[llength $traced] != [llength $before]} {
    lappend failures "chain $index: [llength $traced] flops, [llength $before] before"
  } elseif {[lsort [lmap inst $traced {$inst getName}]] ne [lsort [lmap inst $before {$inst getName}]]} {
    lappend failures "chain $index: flops differ from the chain as stitched"
  } elseif {$traced ne [lindex $chains_after $index]} {
    lappend failures "chain $index: the wiring does not follow the new order"
  }
  set front [lindex $fronts $index]
  if {[llength $front] && [lsort [lrange $traced 0 [llength $front]-1]] ne [lsort $front]} {
    lappend failures "chain $index: first stages no longer at the front"
  }
  if {[lindex $traced end] ne [lindex $before end]} {
    lappend failures "chain $index: ends on [[lindex $traced end] getName], not [[lindex $before end] getName]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend failures "scan input of [$inst getName] unconnected"
  }
}
if {$chained != $scan_flops} {
  lappend failures "$chained flops on the chains, $scan_flops scan flops in the design"
}
if {[llength $failures]} {
  error "scan reorder broke the chains:\n[join [lrange $failures 0 19] \n]"
}

set hops_after [scan_hops after $chains_after $leaves $arrivals $places]
puts $hops_after
lappend stage_notes $hops_before $hops_after

estimate_parasitics -placement
