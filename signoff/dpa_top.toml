# dpa_top sign-off configuration
include = "signoff/dpa_top.limits.toml"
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

# scan and test ports, which the specification leaves to the plan
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# every other port in scan shift, at the same 250 ps
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# kit SRAMs with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# the hardened tile, from its own routed build
[[macro]]
name = "dpa_tile"
lef = "build/dpa_tile/views/dpa_tile.lef"
gds = "build/dpa_tile/views/dpa_tile.gds"
lib = { SS = "build/dpa_tile/views/dpa_tile_SS.lib", TT = "build/dpa_tile/views/dpa_tile_TT.lib", FF = "build/dpa_tile/views/dpa_tile_FF.lib" }

# scan, which the layout inserts
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop of the top for its scan twin after the floorplan and stitches chains 32 to 35 by place, and each tile brings its own four; the RTL ties scan_out low and leaves scan_in unread"

# lockup latches where a chain passes from one clock to the other
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "chains 32 and 33 hold pclk and clk flops; a low-transparent latch on the launching clock between the segments keeps shift safe across the skew between the two trees"

# port bits that the interface defines and the engine ignores
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]",
  "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]",
  "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]",
  "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]",
  "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]",
  "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]",
  "cmd_data[63]",
]
reason = "the interface ignores the byte offset of an APB address, the APB protection bits and the reserved command bits 63 to 18"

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

# feed points that model the core's bump array
# Written by flow/dpa_top/bump_points.py from the final DEF at a 60 um pitch.
[power]
sources.VDD = [
  ["M9", 27.2, 30.0], ["M9", 92.0, 30.0], ["M9", 149.6, 30.0], ["M9", 207.2, 30.0], ["M9", 272.0, 30.0],
  ["M9", 329.6, 30.0], ["M9", 387.2, 30.0], ["M9", 452.0, 30.0], ["M9", 27.2, 90.0], ["M9", 92.0, 90.0],
  ["M9", 149.6, 90.0], ["M9", 207.2, 90.0], ["M9", 272.0, 90.0], ["M9", 329.6, 90.0], ["M9", 387.2, 90.0],
  ["M9", 452.0, 90.0], ["M9", 27.2, 150.0], ["M9", 92.0, 150.0], ["M9", 149.6, 150.0], ["M9", 207.2, 150.0],
  ["M9", 272.0, 150.0], ["M9", 329.6, 150.0], ["M9", 387.2, 150.0], ["M9", 452.0, 150.0], ["M9", 27.2, 210.0],
  ["M9", 92.0, 210.0], ["M9", 149.6, 210.0], ["M9", 207.2, 210.0], ["M9", 272.0, 210.0], ["M9", 329.6, 210.0],
  ["M9", 387.2, 210.0], ["M9", 452.0, 210.0], ["M9", 27.2, 270.0], ["M9", 92.0, 270.0], ["M9", 149.6, 270.0],
  ["M9", 207.2, 270.0], ["M9", 272.0, 270.0], ["M9", 329.6, 270.0], ["M9", 387.2, 270.0], ["M9", 452.0, 270.0],
]
sources.VSS = [
  ["M9", 59.6, 60.0], ["M9", 117.2, 60.0], ["M9", 182.0, 60.0], ["M9", 239.6, 60.0], ["M9", 297.2, 60.0],
  ["M9", 362.0, 60.0], ["M9", 419.6, 60.0], ["M9", 59.6, 120.0], ["M9", 117.2, 120.0], ["M9", 182.0, 120.0],
  ["M9", 239.6, 120.0], ["M9", 297.2, 120.0], ["M9", 362.0, 120.0], ["M9", 419.6, 120.0], ["M9", 59.6, 180.0],
  ["M9", 117.2, 180.0], ["M9", 182.0, 180.0], ["M9", 239.6, 180.0], ["M9", 297.2, 180.0], ["M9", 362.0, 180.0],
  ["M9", 419.6, 180.0], ["M9", 59.6, 240.0], ["M9", 117.2, 240.0], ["M9", 182.0, 240.0], ["M9", 239.6, 240.0],
  ["M9", 297.2, 240.0], ["M9", 362.0, 240.0], ["M9", 419.6, 240.0],
]
