# dpa_top sign-off settings of release 1.4

# functional, scan shift and scan capture, from the patched copy of the constraints
[[mode]]
name = "func"
sdc = ["build/dpa_top-fix/source/constraints/dpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/dpa_top-fix/source/constraints/dpa_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/dpa_top-fix/source/constraints/dpa_top.capture.sdc"]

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

