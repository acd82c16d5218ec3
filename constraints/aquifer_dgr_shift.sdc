# aquifer_dgr scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

# Scan enabled
# The scan enable is held high for the whole mode, so only the chains are timed from register to register.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] aquifer_dgr_common.sdc]

# Every port
set budget [expr {0.4 * $shift_period}]
set core_inputs [get_ports {vis_valid vis_data[*] fill_valid fill_last fill_data[*]}]
set core_outputs [get_ports {vis_ready fill_ready pred_valid pred_data[*]}]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_err}]

foreach {reference inputs outputs} [list \
    $core_reference [concat $core_inputs $core_scan_inputs] [concat $core_outputs $core_scan_outputs] \
    $cfg_reference [concat $cfg_inputs $cfg_scan_inputs] [concat $cfg_outputs $cfg_scan_outputs]] {
  set_input_delay {*}$reference -max $budget $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max $budget $outputs
  set_output_delay {*}$reference -min 0 $outputs
}
