# dpa_top sign-off configuration, release 1.4: release 1.3's top with A
# buffers closed at their last beat, shift-mode timing between clk and pclk,
# and the bump array at its worst registration
include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.common.toml", "signoff/dpa_top-fix.bumps.toml", "signoff/dpa_top-fix.common.toml"]
design = "eco/release-1.4/dpa_top.json"
patience = 4

[files]
synth = "build/dpa_top-fix/synth/dpa_top.v"
def = "build/dpa_top-fix/final/dpa_top.def"
gds = "build/dpa_top-fix/final/dpa_top.gds"

# the recovered tile, from its own views and sign-off run
[[macro]]
name = "dpa_tile"
lef = "build/dpa_tile-rec/views/dpa_tile.lef"
gds = "build/dpa_tile-rec/views/dpa_tile.gds"
lib = { SS = "build/dpa_tile-rec/views/dpa_tile_SS.lib", TT = "build/dpa_tile-rec/views/dpa_tile_TT.lib", FF = "build/dpa_tile-rec/views/dpa_tile_FF.lib" }
report = "build/signoff/dpa_tile-rec/report.json"

# The floorplan of release 1.1 stands: ports, pin shapes and order, the die
# and core, and the power mesh on M8 and M9, which carry nothing else. Every
# standard cell is placed and routed anew; the tiles' and SRAMs' places are
# checked by make checks-fix (the floorplan check).
[frozen]
start = "build/dpa_top-eco/final/dpa_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the top is placed and routed again on release 1.1's floorplan"

# Release 1.3's goals stand. Cells: synthesis's 21,237 of release 1.1's RTL
# plus half of the 35,063 that release 1.1's layout added to them (56,300
# placed cells in run release-2-eco), 21,237 + 35,063 / 2 = 38,768.5, 38,768
# rounded down
[[goal]]
figure = "placed_cells"
max = 38768

# Cell area 10% below release 1.2's 7,247.893 um2 (run release-5-top):
# 0.9 x 7,247.893 = 6,523.1, taken as 6,500
[[goal]]
figure = "cell_area_um2"
max = 6500

# Power and leakage no higher than release 1.2's, 152.388 mW and 1.62086 mW in
# run release-5-top, rounded down
[[goal]]
figure = "power_mw"
max = 152.388

[[goal]]
figure = "leakage_power_mw"
max = 1.6209
