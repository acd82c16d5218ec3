include = "signoff/aquifer_dgr_common.toml"
name = "aquifer_dgr_batches"

# Layout folder, which a trial layout may replace (-D layout=...)
[vars]
layout = "build/layout"

[files]
synth = "build/synth/aquifer_dgr.v"
def = "$layout/8_route.def"
gds = "$layout/aquifer_dgr.gds"

# Abstract of the block, unchanged since release 1.1 (lef/README.rst)
[[rebuilt]]
committed = "lef/aquifer_dgr.lef"
built = "build/handoff/aquifer_dgr.lef"

# Power over the workload's two batches
# The window runs from the core edge that takes the first record of the first batch to the edge
# that takes the last output of the second, 16,938 cycles. The count leaves out changes at from_ns
# itself and takes those at to_ns. `make batch-window` computes both times and fails when they
# differ from these.
[power]
from_ns = 3125.063
to_ns = 15134.105
