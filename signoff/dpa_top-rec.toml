# dpa_top sign-off configuration, release 1.2: release 1.1's top after leakage recovery, with the recovered tile
include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.common.toml", "signoff/dpa_top-eco.common.toml"]
design = "eco/dpa_top.json"
patience = 4

[files]
synth = "build/dpa_top-eco/synth/dpa_top.v"
def = "build/dpa_top-rec/final/dpa_top.def"
gds = "build/dpa_top-rec/final/dpa_top.gds"

# the recovered tile, from its own views and sign-off run
[[macro]]
name = "dpa_tile"
lef = "build/dpa_tile-rec/views/dpa_tile.lef"
gds = "build/dpa_tile-rec/views/dpa_tile.gds"
lib = { SS = "build/dpa_tile-rec/views/dpa_tile_SS.lib", TT = "build/dpa_tile-rec/views/dpa_tile_TT.lib", FF = "build/dpa_tile-rec/views/dpa_tile_FF.lib" }
report = "build/signoff/dpa_tile-rec/report.json"

# Only masters change: every cell keeps its place and every wire its shape
[frozen]
start = "build/dpa_top-eco/final/dpa_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Leakage at most 60% of release 1.1's, 2.35429 mW in run release-2-eco,
# and power no higher than its 159.612 mW
[[goal]]
figure = "leakage_power_mw"
max = 1.41257

[[goal]]
figure = "power_mw"
max = 159.612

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
