# Tile layout settings for make

# Corners loaded together for repair, and those that get a timing view
dpa_tile_REPAIR_CORNERS := SS FF
dpa_tile_VIEW_CORNERS := SS FF TT
