# Release 1.5: STATUS[10] accumulator saturated and ID revision 3, made in metal with spare cells on
# the routed database of release 1.4. The design is the patched RTL and bench (make saturation-src),
# the synthesized netlist that of the patched RTL, and the layout the metal-only stage's.
# signoff/aquifer_dgr_common.toml sets the design of release 1.4, which an including file cannot
# replace, so its modes, macros, scan and crossings are repeated here and must follow it.
include = "signoff/aquifer_dgr.limits.toml"
name = "aquifer_dgr_saturation"
design = "build/saturation/design.json"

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

[files]
synth = "build/saturation/synth/aquifer_dgr.v"
def = "build/saturation/layout/8_route.def"
gds = "build/saturation/layout/aquifer_dgr.gds"

# Abstract of the block, which a change in metal below M8 leaves as it is (lef/README.rst)
[[rebuilt]]
committed = "lef/aquifer_dgr.lef"
built = "build/saturation/handoff/aquifer_dgr.lef"

# Against the routed database of release 1.4, as make builds it from the same checkout (make
# base-check holds that to the release). The change's wires are guided on M2 to M4, and the detailed
# router, which must keep the whole range up to M7, takes a few of them higher, so the frozen layers
# are those above M7: the power grid's M8, M9 and their vias.
[frozen]
start = "build/layout/8_route.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = """A metal-only change on the base layers of release 1.4, which the chip's tiles have frozen.
It rewires spare cells and moves load pins between nets in the lower metal layers: the saturation
event and its flop beside the add, relays to the register file, the sticky bit's flop and the
read-back of STATUS[10] and ID[8]. No cell is added, removed, moved or resized, and M8, M9 and their
vias keep the power grid of release 1.4."""

# Goals on the frozen figures: the change places nothing and moves nothing.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
