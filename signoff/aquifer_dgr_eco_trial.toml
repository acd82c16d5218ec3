# Trial of the metal-only change stage on the routed database of the release: the net of
# ECO_TRIAL_NET split by two spare inverters in series, which keeps the function, so equiv and rtl
# prove it against the unchanged synthesis and RTL. A trial, not a release.
include = "signoff/aquifer_dgr_common.toml"
name = "aquifer_dgr_eco_trial"

[files]
synth = "build/synth/aquifer_dgr.v"
def = "build/eco_trial/8_route.def"
gds = "build/eco_trial/aquifer_dgr.gds"

# Against the routed database of the release, as make builds it from the same checkout
[frozen]
start = "build/layout/8_route.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires spare cells and moves load pins between nets; no cell is added, removed, moved or resized"

# Goals on the frozen figures: the change places nothing and moves nothing.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
