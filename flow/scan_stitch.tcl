# Scan chains by location, after global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc port_net {block name} {
  set bterm [find_port $block $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Flops by clock: the cfg_clk flops make one chain, the core_clk flops the others.
set cfg_names {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set cfg_names [[sta::sta_to_db_inst $cell] getName] 1
}
set cfg_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $cfg_names [$inst getName]]} {
    lappend cfg_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# A flop that takes a port or the other clock's flop straight on its D input may be the
# first stage of a synchronizer. It goes to the front of its chain, because the crossing
# check fails a chain that ends on one.
proc first_stage {inst cfg_names} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set mine [dict exists $cfg_names [$inst getName]]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDF* [[$driver getMaster] getName]]
        && [dict exists $cfg_names [$driver getName]] != $mine} {
      return 1
    }
  }
  return 0
}

# Real loads of a net, through buffers and inverters
proc real_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB[0-9]|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [real_loads [$output getNet]]
      }
    }
  }
  return $count
}

# The scan output is one more load on the last flop's net, so a chain ends on the flop with the
# fewest loads among its last few, and no broadcast register goes over its fanout limit.
proc light_end {chain} {
  set tail_length 16
  set start [expr {max(0, [llength $chain] - $tail_length)}]
  set best [expr {[llength $chain] - 1}]
  set best_loads ""
  for {set index $start} {$index < [llength $chain]} {incr index} {
    set net [[[lindex $chain $index] findITerm QN] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [real_loads $net]}]
    if {$best_loads eq "" || $loads < $best_loads} {
      set best $index
      set best_loads $loads
    }
  }
  set last [lindex $chain $best]
  return [concat [lreplace $chain $best $best] [list $last]]
}

# Core flops in bands of equal count from south to north, each band one chain from west to east
proc by_y {a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}
proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set core_flops [lsort -command by_y $core_flops]
set core_chains [expr {$chain_count - 1}]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * [llength $core_flops] / $core_chains}]
  set last [expr {($index + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [lsort -command by_x [lrange $core_flops $first $last]]
}
lappend chains [lsort -command by_x $cfg_flops]

set index 0
foreach chain $chains {
  set front {}
  set rest {}
  foreach inst $chain {
    if {[first_stage $inst $cfg_names]} {
      lappend front $inst
    } else {
      lappend rest $inst
    }
  }
  set net [port_net $block "scan_in\[$index\]"]
  foreach inst [concat $front [light_end $rest]] {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The scan output leaves its tie cell for the chain's last flop.
  set out [find_port $block "scan_out\[$index\]"]
  set tie_net [$out getNet]
  if {$tie_net ne "NULL"} {
    $out disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $out connect $net
  puts "Scan chain $index: [llength $chain] flops, [llength $front] of them fed by a port or the other clock"
  incr index
}
