include = "signoff/aquifer_dgr.limits.toml"
design = "design.json"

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
