# dpa_top sign-off configuration, release 1.1: release 1.0's top with the reset interlock ECO
include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.common.toml", "signoff/dpa_top-eco.frozen.toml"]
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

# functional, scan shift and scan capture, from the patched copy of the constraints
[[mode]]
name = "func"
sdc = ["build/dpa_top-eco/source/constraints/dpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/dpa_top-eco/source/constraints/dpa_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/dpa_top-eco/source/constraints/dpa_top.capture.sdc"]

# presetn into the clk domain, where the APB slave waits for it after a clk reset
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb.u_presetn_sync.first"]
modes = ["func"]
reason = "presetn is asynchronous at the pin and enters the first stage of u_apb.u_presetn_sync, a two-stage synchronizer whose output only sets u_apb.requests_enabled"

# resets, each into a two-stage synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n and presetn are asynchronous at the pins and each enters the first stage of its own domain's synchronizer"

# resets in test mode, where the synchronizers are bypassed
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode is held high in shift and capture, so each reset pin reaches its domain's registers directly through the bypass and the tester times it"

# the APB request into clk and the acknowledge back into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase handshake: the request and the acknowledge are levels that each pass a two-stage synchronizer in the other domain"

# the access held in pclk registers while the request is raised
[[crossing]]
scheme = "qualified"
from = ["u_apb.access_address", "u_apb.access_write", "u_apb.access_data", "u_apb.access_strobe"]
reason = "the access is captured when the request rises and held until the acknowledge returns, so the clk side reads it only behind the synchronized request"

# the response held in clk registers while the acknowledge is raised
[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "the response is written before the acknowledge rises and held while it is high, so pclk takes it only behind the synchronized acknowledge"

