# Spare cells for metal-only changes, on a grid over the rows

set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
read_db $::env(RESULTS_DIR)/4_scan.odb
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents on two rows, each row in the order placed
set cluster_cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $kind$index $master]
  }
}
foreach {kind master_name} [list tielo [lindex $::env(SPARE_TIES) 1] tiehi [lindex $::env(SPARE_TIES) 0]] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no tie master $master_name"
  }
  lappend cluster_cells [list $kind $master]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set gap $site_width
set lines {{} {}}
set line_widths {0 0}
foreach cell [lsort -index 1 -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $cluster_cells] {
  set line [expr {[lindex $line_widths 0] <= [lindex $line_widths 1] ? 0 : 1}]
  lset lines $line [concat [lindex $lines $line] [list $cell]]
  lset line_widths $line [expr {[lindex $line_widths $line] + [[lindex $cell 1] getWidth] + $gap}]
}
set cluster_width [tcl::mathfunc::max {*}$line_widths]

# Row segments by height, and what already stands on them: taps, macros and placement blockages
set segments [dict create]
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $row]
  dict set taken [$box yMin] {}
}
proc take {taken y x1 x2} {
  upvar $taken occupied
  if {[dict exists $occupied $y]} {
    dict lappend occupied $y [list $x1 $x2]
  }
}
proc take_box {taken box} {
  upvar $taken occupied
  global row_height
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    take occupied $y [$box xMin] [$box xMax]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    take_box taken [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  take_box taken [$blockage getBBox]
}

# Row segment at height y that holds x1 to x2 with nothing on it
proc free_row {y x1 x2} {
  global segments taken
  if {![dict exists $segments $y]} {
    return ""
  }
  foreach span [dict get $taken $y] {
    lassign $span low high
    if {$x1 < $high && $low < $x2} {
      return ""
    }
  }
  foreach segment [dict get $segments $y] {
    lassign $segment low high row
    if {$low <= $x1 && $x2 <= $high} {
      return $row
    }
  }
  return ""
}

# Nearest pair of rows that holds a whole cluster, searched outward from the centre of a grid
# square to its edges
proc cluster_place {gx gy half_x half_y} {
  global cluster_width site_width row_height segments
  set best {}
  set best_distance {}
  foreach y [lsort -integer [dict keys $segments]] {
    set dy [expr {abs($y + $row_height - $gy)}]
    if {$dy > $half_y || ($best_distance ne "" && $dy >= $best_distance)} {
      continue
    }
    set start [expr {$gx - $cluster_width / 2}]
    set start [expr {$start - $start % $site_width}]
    for {set step 0} {$step * $site_width <= $half_x} {incr step} {
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        set distance [expr {$dy + abs($x + $cluster_width / 2 - $gx)}]
        if {$best_distance ne "" && $distance >= $best_distance} {
          continue
        }
        set low_row [free_row $y $x [expr {$x + $cluster_width}]]
        set high_row [free_row [expr {$y + $row_height}] $x [expr {$x + $cluster_width}]]
        if {$low_row ne "" && $high_row ne ""} {
          set best [list $x $y $low_row $high_row]
          set best_distance $distance
        }
      }
      if {$best_distance ne "" && $step * $site_width > $best_distance} {
        break
      }
    }
  }
  return $best
}

# Clock and scan nets that a spare flop joins
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name drives no net"
  }
  return [$bterm getNet]
}
set core_clock [port_net core_clk]
set cfg_clock [port_net cfg_clk]
set scan_enable [port_net scan_en]
lassign $::env(SPARE_CFG_AREA) cfg_x1 cfg_y1 cfg_x2 cfg_y2

# Clusters on a grid of equal squares over the core, each named by its column and row
set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / $dbu / $::env(SPARE_PITCH)))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $dbu / $::env(SPARE_PITCH)))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set list_file [open $::env(RESULTS_DIR)/4_spares.tsv w]
puts $list_file "name\tcell\tx_um\ty_um\tcluster\tclock"
set cluster_count 0
set cell_count 0
set spare_area 0
set empty 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set gx [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set gy [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set place [cluster_place $gx $gy [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
    if {$place eq ""} {
      incr empty
      continue
    }
    set cluster [format "%02d_%02d" $column $grid_row]
    set prefix spare_${cluster}
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set in_cfg_area [expr {$gx >= $cfg_x1 * $dbu && $gx <= $cfg_x2 * $dbu && $gy >= $cfg_y1 * $dbu && $gy <= $cfg_y2 * $dbu}]
    lassign $place cluster_x cluster_y
    foreach line {0 1} {
      set row [lindex $place [expr {2 + $line}]]
      set x $cluster_x
      set y [expr {$cluster_y + $line * $row_height}]
      foreach cell [lindex $lines $line] {
        lassign $cell kind master
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set clock ""
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [$mterm getName]
          if {[$mterm getIoType] eq "OUTPUT"} {
            if {$kind eq "tielo"} {
              $iterm connect $low
            } elseif {$kind eq "tiehi"} {
              $iterm connect $high
            }
            continue
          }

          # A spare flop is clocked and scanned like any other: the cfg_clk flop of a cluster over
          # the register port joins that clock's chain, the others the core chains.
          if {[string match flop* $kind] && $pin eq "CLK"} {
            if {$in_cfg_area && $kind eq "flop1"} {
              $iterm connect $cfg_clock
              set clock cfg_clk
            } else {
              $iterm connect $core_clock
              set clock core_clk
            }
          } elseif {[string match flop* $kind] && $pin eq "SE"} {
            $iterm connect $scan_enable
          } elseif {[string match flop* $kind] && $pin eq "SI"} {
            continue
          } else {
            $iterm connect $low
          }
        }

        # The tree builder can't connect a dont_touch flop, so the clock-tree stage marks them.
        if {![string match flop* $kind]} {
          $inst setDoNotTouch 1
        }
        puts $list_file [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [$master getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster $clock]
        set x [expr {$x + [$master getWidth] + $gap}]
        incr cell_count
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
      take taken $y $cluster_x [expr {$cluster_x + $cluster_width}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster_count
  }
}
close $list_file
puts [format "Spares: %d clusters, %d cells, %.1f um2; %d grid squares without room" \
  $cluster_count $cell_count $spare_area $empty]

global_connect

write_db $::env(RESULTS_DIR)/4_spares.odb
write_def $::env(RESULTS_DIR)/4_spares.def
