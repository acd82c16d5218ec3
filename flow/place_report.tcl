# Utilization, threshold mix, congestion and static drop of the placed design

set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Utilization over the core less the keep-out, taps counted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
lassign $::env(KEEP_OUT_AREA) keep_x1 keep_y1 keep_x2 keep_y2
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - ($keep_x2 - $keep_x1) * ($keep_y2 - $keep_y1)}]
puts [format "Utilization %.1f%% of the core less the keep-out (cells %.0f um2, macros %.0f um2, %d cells)" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}] $cell_area $macro_area $cells]
dict for {flavour count} $flavours {
  puts [format "Cells of flavour %-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Static drop, with each SRAM drawing its stated power on top of its model's own. Every
# net toggles 0.2 times a cycle, because activity propagated through the adders here
# comes out several times higher than a datapath can switch.
set_power_activity -global -activity 0.2
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set scene [[lindex [sta::scenes] 0] name]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set extra 1.5e-3
  } elseif {$master in {fakeram_256x64 fakeram7_64x256}} {
    set extra 0.8e-3
  } else {
    continue
  }
  set own [lindex [sta::instance_power [$inst getName] $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $extra}]
}
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(REPORTS_DIR)/5_place_ir_$net.csv
}

# Congestion from a trial global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/5_place_congestion.rpt
