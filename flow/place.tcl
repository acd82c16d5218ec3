# Placement, repair and legalization

set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
read_db $::env(RESULTS_DIR)/4_spares.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The clock tree will be routed on M5.
set_wire_rc -clock -layer M5

# Timing-driven global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $flow_dir/scan_stitch.tcl

# Slew, capacitance and fanout. The functional constraints hold scan_en at 0, which hides
# its loads from repair, so the case is lifted for this repair and scan_en gets a buffer tree.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legal placement
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 \
  > $::env(REPORTS_DIR)/5_place_setup.rpt

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
