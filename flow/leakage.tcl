# Leakage of the final netlist at the slow corner, cells and SRAMs apart

source [file dirname [info script]]/read_lefs.tcl
foreach file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(DESIGN_NAME)

set cells 0.0
set macros 0.0
foreach inst [get_cells *] {
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
  }
}
puts [format "leakage at SS: cells %.3f mW, SRAMs %.3f mW, total %.3f mW" \
  [expr {$cells * 1e3}] [expr {$macros * 1e3}] [expr {($cells + $macros) * 1e3}]]
