# Cell, SRAM and keep-out boxes of the routed design by unit, for the unit picture

set flow_dir [file dirname [info script]]
source $flow_dir/read_lefs.tcl
read_def $::env(IMAGE_DEF)

# Units in data-flow order
set units {
  {control  {u_batch_buffer.* u_decode.* u_scheduler.* u_regs.* u_cfg_port.* u_grid_fill.*}}
  {phase    {u_datapath.phase.*}}
  {weights  {u_datapath.weights.* u_datapath.kernel_tables.*}}
  {cache    {u_grid_cache.*}}
  {lane0    {u_datapath.lane0.*}}
  {lane1    {u_datapath.lane1.*}}
  {rotator  {u_datapath.rotator.*}}
  {output   {u_datapath.accumulator.* u_datapath.index_delay.* u_datapath.marker_delay.*}}
}

# SRAM labels
set sram_names {
  {u_batch_buffer.*                  batch}
  {u_datapath.accumulator.*          accumulator}
  {u_datapath.kernel_tables.table_u.* "kernel U"}
  {u_datapath.kernel_tables.table_v.* "kernel V"}
  {u_grid_cache.*                    grid}
  {u_scheduler.*                     facet}
}

# Cells to mark, such as those of an ECO, one name a line in the file that IMAGE_MARKED names
set marked [dict create]
if {[info exists ::env(IMAGE_MARKED)]} {
  set channel [open $::env(IMAGE_MARKED)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set marked $name 1
    }
  }
  close $channel
}

set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]
puts $out [join {kind x1 y1 x2 y2 label} "\t"]
set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""] "\t"]

# Registers and kept cells carry their unit in the name. Gates, buffers and the tree do not, so
# each of them joins the unit that most of its neighbours on short nets belong to.
array set unit_of {}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set master [$inst getMaster]

  if {[$master isBlock]} {
    set text ""
    foreach entry $sram_names {
      lassign $entry pattern label
      if {[string match $pattern $name]} {
        set text $label
        if {[regexp {\[([0-9]+)\\?\]} $name -> index]} {
          append text " $index"
        }
        break
      }
    }
    if {$text eq ""} {
      error "SRAM $name has no label"
    }
    puts $out [join [concat sram $corners [list $text]] "\t"]
    continue
  }

  if {[$master getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  foreach unit $units {
    lassign $unit label patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set unit_of($name) $label
        break
      }
    }
    if {[info exists unit_of($name)]} {
      break
    }
  }
}

set max_fanout 32
for {set round 0} {$round < 6} {incr round} {
  set joined 0
  foreach inst $cells {
    set name [$inst getName]
    if {[info exists unit_of($name)]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[info exists unit_of($other_name)]} {
          dict incr votes $unit_of($other_name)
        }
      }
    }
    if {[dict size $votes] > 0} {
      set unit_of($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      incr joined
    }
  }
  puts "round $round: $joined cells joined a unit"
  if {$joined == 0} {
    break
  }
}

set counts [dict create]
foreach inst $cells {
  set name [$inst getName]
  set kind other
  if {[info exists unit_of($name)]} {
    set kind $unit_of($name)
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $out [join [list cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind] "\t"]
  if {[dict exists $marked $name]} {
    puts $out [join [list marked [$box xMin] [$box yMin] [$box xMax] [$box yMax] marked] "\t"]
    dict unset marked $name
  }
}
if {[dict size $marked]} {
  error "[dict size $marked] marked cells are not in the layout: [lrange [dict keys $marked] 0 9]"
}

# The keep-out, and the channels between SRAMs that placement leaves free
set dbu [$block getDbUnitsPerMicron]
set keep_out [lmap value $::env(KEEP_OUT_AREA) {expr {round($value * $dbu)}}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set kind [expr {$corners eq $keep_out ? "keep-out" : "channel"}]
  puts $out [join [concat $kind $corners $kind] "\t"]
}
close $out

foreach unit $units {
  set label [lindex $unit 0]
  if {![dict exists $counts $label]} {
    error "unit $label: no cells match [lindex $unit 1]"
  }
  puts [format "unit %-8s %6d cells" $label [dict get $counts $label]]
}
if {[dict exists $counts other]} {
  puts [format "unit %-8s %6d cells" other [dict get $counts other]]
}
