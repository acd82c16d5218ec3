# Functional ECO, netlist edit: the changed cones of the new netlist go into the routed database

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# New registers: scan flops on the clock net of a register of the same module
set net_of [dict create]
set added_registers {}
foreach register [dict get $plan registers] {
  set name [dict get $register name]
  # Named as the database names the registers of release 1.1, with the brackets escaped: an
  # unescaped name reads as a bus bit, and the extracted SPEF then names the flop differently
  # from the netlist, which leaves its nets without parasitics at sign-off.
  set inst [odb::dbInst_create $block [find_master $db SDFHx1_ASAP7_75t_R] [string map {[ \\[ ] \\]} $name]]
  lappend added_registers $inst
  dict set net_of [dict get $register pins QN] [odb::dbNet_create $block "eco_net_[llength $added_registers]_q"]
  [$inst findITerm QN] connect [dict get $net_of [dict get $register pins QN]]
}

# Nets of the database for the cut points that the new cones read
dict for {name leaf} [dict get $plan nets] {
  if {[dict exists $net_of $name]} {
    continue
  }
  switch [dict get $leaf kind] {
    cut {
      set inst [find_inst $block [dict get $leaf instance]]
      set pin [dict get $leaf pin]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        regexp {^(.*)\[(\d+)\]$} $pin -> base bit
        set iterm [$inst findITerm "$base\[$bit\]"]
      }
      if {$iterm eq "NULL"} {
        error "no pin $pin on [dict get $leaf instance]"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[$inst getName]_$pin"]
        $iterm connect $net
      }
      dict set net_of $name $net
    }
    default {
      error "leaf $name of kind [dict get $leaf kind] is not handled"
    }
  }
}

# Gates of the new cones, with nets of their own
set added {}
foreach gate [dict get $plan gates] {
  set inst [odb::dbInst_create $block [find_master $db [dict get $gate cell]] "eco_[dict get $gate name]"]
  lappend added $inst
  dict for {pin net} [dict get $gate pins] {
    if {![dict exists $net_of $net]} {
      dict set net_of $net [odb::dbNet_create $block "eco_net_[string map {\\ {} [ _ ] _ . _} $net]"]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net]
  }
}

# Endpoints move to the new cones
set moved {}
set moved_names {}
foreach endpoint [dict get $plan endpoints] {
  set inst [find_inst $block [dict get $endpoint instance]]
  set pin [dict get $endpoint pin]
  if {[dict get $endpoint bit] ne "null"} {
    set pin "$pin\[[dict get $endpoint bit]\]"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [dict get $endpoint instance]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend moved_names [$old getName]
  }
  $iterm disconnect
  $iterm connect [dict get $net_of [dict get $endpoint net]]
  lappend moved $old
}

# Gates whose outputs lost their last load go, until none is left
set removed 0
set pending [lmap net $moved {expr {$net eq "NULL" ? "" : [$net getName]}}]
while {[llength $pending]} {
  set next {}
  foreach name [lsort -unique $pending] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isBlock]
        || [regexp {^(SDF|DFF|ICG|TIE)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set pending $next
}

puts "ECO edit: [llength $added] gates and [llength $added_registers] registers added, [llength $moved] endpoints moved, $removed gates removed"

# New registers take the clock and scan enable of a register beside them in the same module,
# and join its scan chain right after it.
set anchor [find_inst $block $::env(ECO_SCAN_ANCHOR)]
set previous_net [[$anchor findITerm QN] getNet]
set next_links {}
foreach iterm [$previous_net getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    lappend next_links $iterm
  }
}
set next_ports [$previous_net getBTerms]
foreach inst $added_registers {
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet]
  }
  [$inst findITerm SI] connect $previous_net
  set previous_net [[$inst findITerm QN] getNet]
}
foreach iterm $next_links {
  $iterm disconnect
  $iterm connect $previous_net
}
foreach bterm $next_ports {
  $bterm disconnect
  $bterm connect $previous_net
}
puts "ECO scan: [llength $added_registers] registers after [$anchor getName], [llength $next_links] chain links and [llength $next_ports] scan outputs moved behind them"

# New cells start at the mean place of the placed cells that they connect to.
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set unplaced [concat $added_registers $added]
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set left {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {$centre eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells have no placed neighbour"
}
