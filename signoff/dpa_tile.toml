# dpa_tile sign-off configuration
include = ["signoff/dpa_tile.limits.toml", "signoff/dpa_tile.common.toml"]
design = "designs/dpa_tile.json"

[files]
synth = "build/dpa_tile/synth/dpa_tile.v"
def = "build/dpa_tile/final/dpa_tile.def"
gds = "build/dpa_tile/final/dpa_tile.gds"
