# Global route, antennas and timing repair on the routes

set flow_dir [file dirname [info script]]
source $flow_dir/read_corners.tcl
source $flow_dir/clock_latency.tcl
read_db $::env(RESULTS_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set stage 7_grt

# Signals on M2 to M7, clock trunks from M4 up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# A route with overflow stops the flow here.
global_route -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt -verbose

# Antennas
repair_antennas
set stage_notes [list "global route overflow 0 (the stage stops on any)" \
  "antenna violations [check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antenna.rpt]"]

# Timing on the routes
estimate_parasitics -global_routing
global_route -start_incremental
# The functional constraints hold scan_en at 0, which hides its tree from repair, and the
# clock gates' test enables then break the slew limit; the case is lifted for this repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold buffers go in beside the driver, and some then drove a long wire to an SRAM pin alone,
# over the slew limit at SS once extracted. Slew is repaired again with a margin, then hold.
# A slew repair after the last hold repair buffered a padded path on the layout of commit
# 47fba09 and left 0.4 ps of hold at FF, so the stage ends on hold, twice round.
proc repair_slew {} {
  set_dont_use $::env(HOLD_CELLS)
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use $::env(HOLD_CELLS)
}
foreach round {1 2} {
  repair_slew
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
source $flow_dir/stage_report.tcl

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
