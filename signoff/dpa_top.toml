# dpa_top sign-off configuration
include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.common.toml", "signoff/dpa_top.bumps.toml", "signoff/dpa_top.tile.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dpa_top/synth/dpa_top.v"
def = "build/dpa_top/final/dpa_top.def"
gds = "build/dpa_top/final/dpa_top.gds"

# functional, scan shift and scan capture
[[mode]]
name = "func"
sdc = ["constraints/dpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpa_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpa_top.capture.sdc"]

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

