# dpa_top sign-off configuration, release 1.2: release 1.1's top after leakage recovery, with the recovered tile
include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.common.toml", "signoff/dpa_top.bumps.toml", "signoff/dpa_top-eco.common.toml"]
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

# Leakage: the SRAMs' leakage of release 1.1 plus 60% of its standard cells'
# leakage. The top's leakage_power_mw counts its own standard cells and its 11
# SRAMs, and no tile. The recovery swaps standard cells only, so the goal takes
# 60% of what the stage can change and the SRAMs' leakage as it is. Both parts
# come from power/instances.tsv of release 1.1's top at the power corner (SS,
# sign-off's workload), in the run remade on release 1.2's build from the ECO's
# database (runs/release-4.rst), whose leakage_power_mw equals release-2-eco's
# 2.35429 mW; make leakage-goal RECOVERY_BEFORE=<that run's folder> prints:
#   SRAMs           1.417900 mW (release-2-eco: 1.418, runs/power-1-tables.rst)
#   standard cells  0.936391 mW (release-2-eco: 0.936), 56,300 cells with leakage
#   goal            1.417900 + 0.6 x 0.936391 = 1.979735 mW, 1.97973 rounded down
# The first statement of this goal, 60% of the whole 2.35429 mW (1.41257 mW),
# lay below the SRAMs' 1.4179 mW, which no swap of standard cells reaches.
# Power no higher than release 1.1's 159.612 mW in run release-2-eco
[[goal]]
figure = "leakage_power_mw"
max = 1.97973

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
