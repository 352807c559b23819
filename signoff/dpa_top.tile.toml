# The tile of releases 1.0 and 1.1 in the top

# the hardened tile, from its own routed build
[[macro]]
name = "dpa_tile"
lef = "build/dpa_tile/views/dpa_tile.lef"
gds = "build/dpa_tile/views/dpa_tile.gds"
lib = { SS = "build/dpa_tile/views/dpa_tile_SS.lib", TT = "build/dpa_tile/views/dpa_tile_TT.lib", FF = "build/dpa_tile/views/dpa_tile_FF.lib" }
