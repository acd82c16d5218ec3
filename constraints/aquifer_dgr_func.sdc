# aquifer_dgr functional mode (ps, fF)

# Clocks
set core_period 709
set cfg_period 4000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Scan held off
# The scan enable is tied low in this mode, so the shift paths through the scan inputs are left to the shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] aquifer_dgr_common.sdc]

# Visibility and fill ports, west edge
set west_inputs [get_ports {vis_valid vis_data[*] fill_valid fill_last fill_data[*]}]
set west_outputs [get_ports {vis_ready fill_ready}]
set_input_delay {*}$core_reference -max 285 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 285 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# Predicted output, east edge
set east_outputs [get_ports {pred_valid pred_data[*]}]
set_output_delay {*}$core_reference -max 355 $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# Register port, north edge
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_err}]
set_input_delay {*}$cfg_reference -max [expr {0.5 * $cfg_period}] $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_reference -max [expr {0.5 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs

# Scan ports
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$cfg_reference -max [expr {0.5 * $cfg_period}] $cfg_scan_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_reference -max [expr {0.5 * $cfg_period}] $cfg_scan_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_scan_outputs
