# Taps and power grid

set flow_dir [file dirname [info script]]
source $flow_dir/read_lefs.tcl
source $flow_dir/read_libraries.tcl
read_def $::env(RESULTS_DIR)/2_3_pins.def
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Taps, with the rows cut around the macros. Row pieces narrower than a strap pitch,
# such as those in the pin channels, are dropped because their rails could miss the straps.
tapcell -distance $::env(TAP_DISTANCE) \
  -row_min_width [expr {$::env(PDN_M9_PITCH) + $::env(PDN_M9_WIDTH)}] \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: cell rails joined by via stacks to the M9 straps. The M8 straps are narrow
# and lie midway between two rails, so that the stacks pass beside them.
# The straps on M8 and M9 are the block's supply pins.
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4}]
set straps_apart [expr {$row_height * round($::env(PDN_M8_PITCH) / 2 / $row_height)}]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset [expr {$row_height / 2}] -spacing [expr {$straps_apart - $::env(PDN_M8_WIDTH)}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: short M5 straps over the M4 supply pins, stacked up to the M8 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_MACRO_STRAP_WIDTH) \
  -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset [expr {$::env(PDN_MACRO_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8}

pdngen -failed_via_report $::env(REPORTS_DIR)/3_pdn_failed_vias.rpt

# Rails and SRAM straps that touch the die edge come out as pins too. Only the
# M8 and M9 straps stay supply pins, so that the parent joins the grid from above.
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni {M8 M9}} {
        odb::dbBox_destroy $box
      }
    }
  }
}

check_power_grid -net VDD -floorplanning -error_file $::env(REPORTS_DIR)/3_pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORTS_DIR)/3_pdn_VSS.rpt

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
