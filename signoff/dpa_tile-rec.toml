# dpa_tile sign-off configuration, release 1.2: release 1.1's tile after leakage recovery
include = ["signoff/dpa_tile.limits.toml", "signoff/dpa_tile.common.toml"]
design = "designs/dpa_tile.json"

[files]
synth = "build/dpa_tile/synth/dpa_tile.v"
def = "build/dpa_tile-rec/final/dpa_tile.def"
gds = "build/dpa_tile-rec/final/dpa_tile.gds"

# Only masters change: every cell keeps its place and every wire its shape
# The flavours of a cell share footprint and pins, so a swap is a resize that
# leaves placement and routing as release 1.1 has them.
[frozen]
start = "build/dpa_tile/final/dpa_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]

# Leakage at most 60% of release 1.1's, 0.38028 mW in run release-2-tile,
# and power no higher than its 11.3785 mW
[[goal]]
figure = "leakage_power_mw"
max = 0.22817

[[goal]]
figure = "power_mw"
max = 11.3785

# A swap-only stage adds, moves and reroutes nothing
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
