include = "signoff/aquifer_dgr_common.toml"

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
