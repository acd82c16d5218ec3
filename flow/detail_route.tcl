# Detailed route and fill

set flow_dir [file dirname [info script]]
source $flow_dir/read_corners.tcl
source $flow_dir/clock_latency.tcl
read_db $::env(RESULTS_DIR)/7_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage 8_route

# The router refuses report paths through a link, and build/ is one.
set reports [file normalize $::env(REPORTS_DIR)]
detailed_route -output_drc $reports/${stage}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Filler in every gap of the rows, then supplies for the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The checker runs again with the fill in place.
drt::check_drc -output_file $reports/${stage}_drc_filled.rpt
set stage_notes {}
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
}
lappend stage_notes "antenna violations [check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antenna.rpt]"

# Database and DEF before any extraction, which would drop the router's patches
write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
read_spef $::env(RESULTS_DIR)/$stage.spef
source $flow_dir/stage_report.tcl
