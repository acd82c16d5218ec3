# Release 1.2: the functional ECO (table read-back) on the routed database of release 1.1.
# The same locked limits as release 1.1; the design is the patched RTL and bench (make eco-src),
# the synthesized netlist is that of the patched RTL, and the layout is the ECO stage's.
include = "signoff/aquifer_dgr.limits.toml"
name = "aquifer_dgr_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/aquifer_dgr.v"
def = "build/eco/layout/8_route.def"
gds = "build/eco/layout/aquifer_dgr.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/aquifer_dgr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aquifer_dgr_shift.sdc"]

# SRAM macros
# The kit's 256x128 and 256x64 models write by OR and the 64x256 ships none, so all three use our own models.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement, while the RTL leaves scan_in unread and ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops into its own clock; cfg_rst_n also by two flops into core_clk, where it holds off register-port accesses"

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level*", "u_regs.ack_level*"]
modes = ["func"]
reason = "request and acknowledge levels of the register-port handshake, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.req_we*", "u_cfg_port.req_addr*", "u_cfg_port.req_wdata*", "u_regs.ack_rdata*", "u_regs.ack_err*"]
modes = ["func"]
reason = "request words held stable while the request level is high, and answer words held while the acknowledge level is high"

# Against the routed database of release 1.1, as make builds it from the same checkout.
[frozen]
start = "build/layout/8_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The ECO stage (flow/eco_route.tcl) removes the gates of release 1.1 whose outputs lost
their last load when the changed endpoints moved to the new cones, and adds the three flops
u_regs.fetch_step, which count the cycles of a table read and join the core_clk tree at the leaf
net of u_regs.ack_level. Both lists are the stage's own (reports/8_route_removed.txt and
eco_plan.json); runs/eco.rst gives them with the patch."""
except = [
  "u_regs.fetch_step[0]$_DFF_P_",
  "u_regs.fetch_step[1]$_DFF_P_",
  "u_regs.fetch_step[2]$_DFF_P_",
  "_098211_",
  "_098434_",
  "_098624_",
  "_098625_",
  "_098626_",
  "_098627_",
  "_098628_",
  "_098629_",
  "_098630_",
  "_098631_",
  "_098632_",
  "_103014_",
  "_103015_",
  "_103016_",
  "_103017_",
  "_103354_",
  "_103355_",
  "_103356_",
  "_103357_",
  "_103358_",
  "_103365_",
  "_103369_",
  "_103370_",
  "_103371_",
  "_103372_",
  "_103373_",
  "_103374_",
  "_103375_",
  "_103376_",
  "_103377_",
  "_103378_",
  "_103379_",
  "_103380_",
  "_104300_",
  "_104301_",
  "_104310_",
  "_104311_",
  "_118295_",
  "_118296_",
  "_118297_",
  "_118302_",
  "_121709_",
  "_121744_",
  "_121745_",
  "_121827_",
  "_121828_",
  "_121850_",
  "_121851_",
  "_121852_",
  "_121853_",
  "_121854_",
  "_121855_",
  "_121856_",
  "_121857_",
  "_121858_",
  "_122385_",
  "_122393_",
  "_122394_",
  "_122395_",
  "_122396_",
  "_122397_",
  "_122481_",
  "_122482_",
  "_122483_",
  "_122484_",
  "_122485_",
  "_122511_",
  "_131911_",
  "_131991_",
  "_131992_",
  "_131993_",
  "_132639_",
  "_133428_",
  "_133447_",
  "_133448_",
  "_133449_",
  "_133450_",
  "_133451_",
  "_133452_",
  "_133453_",
  "_133454_",
  "_133455_",
  "_133456_",
  "_133457_",
  "_133458_",
  "_133459_",
  "_133505_",
  "_133523_",
  "hold10336",
  "hold10440",
  "hold9539",
  "hold9544",
  "hold9549",
  "hold9571",
  "hold9576",
  "rebuffer4287",
  "rebuffer4398"
]

# Goals on the frozen figures, set from the size of the patch (533 cells: 530 gates of the changed
# cones and 3 flops; 97 gates of release 1.1 left without a load), before the first sign-off run of
# this configuration. Repair may add as many cells again as the patch has. No cell of release 1.1
# moves or changes size, since the stage locks them and holds them dont_touch. The nets on the
# patch's cells are about 1,200 (gate outputs, cut points, moved endpoints): twice that may be
# routed again, for repair and for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 1066

[[goal]]
figure = "cells_removed"
max = 97

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2400
