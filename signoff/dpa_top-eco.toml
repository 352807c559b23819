# dpa_top sign-off configuration, release 1.1: release 1.0's top with the reset interlock ECO
include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.common.toml", "signoff/dpa_top.bumps.toml", "signoff/dpa_top.tile.toml", "signoff/dpa_top-eco.common.toml", "signoff/dpa_top-eco.frozen.toml"]
design = "eco/dpa_top.json"
patience = 4

[files]
synth = "build/dpa_top-eco/synth/dpa_top.v"
def = "build/dpa_top-eco/final/dpa_top.def"
gds = "build/dpa_top-eco/final/dpa_top.gds"

# Frozen figures
# The patch from synthesis adds 229 gates and 3 flops, reads 393 old nets and
# gives 84 old register inputs a new net (build/dpa_top-eco/patch/patch.rpt).
# The layout adds one buffer where the patch reads a far old net, 393 at most,
# and one in the scan chain, and repair of the new nets added about 80 more
# on a trial, so 750 cells at most. No start cell may move. The detailed
# router reworks the wires of nets beside the ones it routes: a trial of the
# same patch on an earlier build rerouted 3,711 nets for 688 that it touched,
# 5.4 for each. The patch touches the new nets, the old nets that it reads or
# lets go of, and the inputs of the swept cells, about 1,050, so 7,000 at most.
[[goal]]
figure = "cells_added"
max = 750

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7000

# the frozen table, as the ECO's layout writes it
[[rebuilt]]
committed = "signoff/dpa_top-eco.frozen.toml"
built = "build/dpa_top-eco/final/frozen.toml"
