# Synthesis of aquifer_dgr at the slow corner
# gatesyn tools/synth.tcl OUT_DIR THREADS, from the project root

lassign $argv out_dir threads
file mkdir $out_dir/equiv/in
set_thread_count $threads

# Libraries
# Standard cells come first because the first library sets the units (ps, fF); the SRAM views are in ns and pF.
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {R L SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$cell_libs
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { string cat $platform/lib/NLDM/$name.lib }]
read_liberty {*}$macro_libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef

# Cells kept out
# Every flop must have a scan twin for the swap after the floorplan, so only DFFHQN (to SDFH) is left.
# Flops are LVT or RVT. The platform's fractional drives and scan flops stay barred as in its own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
# The RTL replicates broadcast registers with keep attributes, and the copies must survive as equal registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Layout estimate
# SLVT must stay on the critical paths and under a quarter of the cells, so it is priced a tenth above its area.
# Paths between registers get 5% on top of the constraints' derate as room for what placement loses.
# Buffer trees on wide fan-outs are built here rather than left to placement, so the netlist times on its own.
set_layout_estimate -figures {leak_price 0.1 derate 0.05 hand_over 0}

# Sources
set rtl_files [concat rtl/aq_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/aq_pkg.sv]]]
read_rtl -top aquifer_dgr {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/aquifer_dgr_func.sdc

# Port budgets count from the registers' mean clock arrival once the tree is built, so the tree's depth must not
# count at the ports here. A zero latency makes every clock ideal for synthesis.
set_clock_latency 0 [all_clocks]

# An SRAM clock gate whose enable turns out constant would else become a wire.
set_dont_touch [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R}]

synthesize -effort high -stages $out_dir/equiv/in/stages

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat $out_dir/aquifer_dgr.v

# Equivalence job
# The checker takes no inputs in its own folder, so the reference and a copy of the netlist go one level down.
write_reference -findings $out_dir/equiv/in/reference.found $out_dir/equiv/in/reference.v
write_netlist -flat $out_dir/equiv/in/aquifer_dgr.v

set job [open $out_dir/equiv/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/aquifer_dgr.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'aquifer_dgr'"
puts $job "verilog_design2_top: 'aquifer_dgr'"
puts $job "liberty_files: \[[join [lmap file [concat $cell_libs $macro_libs] {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'cfg_clk'\]"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
close $job
