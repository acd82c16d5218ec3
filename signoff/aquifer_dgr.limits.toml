# aquifer_dgr: limits from the block specification
kind = "block"
kit = "asap7"
cells = 84000                       # the planned size; sign-off bars 1.5 times it

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # supply straps on M8 and M9

[power]
macro_mw.fakeram_256x128 = 1.5      # per macro at full rate, for IR analysis
macro_mw.fakeram_256x64 = 0.8
macro_mw.fakeram7_64x256 = 0.8

# Clocks: 1.41 GHz core at SS, 250 MHz register port, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# West edge: grid fill and visibility input
[[timing.port]]
name = ["fill_*", "vis_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# East edge: predicted output
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

# North edge: register port, half the cfg_clk period each way
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan and any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift, against the 100 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained replay rate from the workload run (FIGURE cycles_per_visibility_facet
# and FIGURE row_lanes): 4 cycles at two row lanes, 8 at one
[[goal]]
figure = "lane_cycles_per_visibility_facet"
value = "bench_cycles_per_visibility_facet * bench_row_lanes"
max = 8.0

# Outline fixed at RTL freeze: 269.082 x 201.96 um (4:3 at 62% utilization of the
# routed area, keep-out included), 54,343.8 um2
[[goal]]
figure = "die_area_um2"
min = 54340.0
max = 54348.0

# Power at TT on the workload run, over the whole run as every release has measured it
# (102.5 mW at release 1.2): at least 10% less, from clock gating where registers idle
[[goal]]
figure = "power_mw"
max = 92.0
