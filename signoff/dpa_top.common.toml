# dpa_top sign-off settings of every build of the top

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
reason = "where a chain of the top passes from pclk flops to clk flops (chains 32 and 33 up to release 1.3, chain 32 in release 1.4), a low-transparent latch on the launching clock between the segments keeps shift safe across the skew between the two trees"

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
