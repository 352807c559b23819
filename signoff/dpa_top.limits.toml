# dpa_top: the specification's limits for the engine's top level
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 18,000 cells
cells = 36000

# compute clock in functional and capture modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB4 clock, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# fill port from shared memory
[[timing.port]]
name = ["fill_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# command port
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# result port to the vector unit
[[timing.port]]
name = ["res_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# APB4 on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# the top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# power at the slow corner, with the SRAMs' stated power
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0, fakeram7_128x64 = 1.5 }

# top signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# sustained FP8 throughput, scaled to four lanes a tile
[[goal]]
figure = "fp8_macs_per_cycle_at_4_lanes"
value = "bench_fp8_macs_per_cycle * 4 / bench_lanes_per_tile"
min = 256

# sustained BF16 throughput, scaled to four lanes a tile
[[goal]]
figure = "bf16_macs_per_cycle_at_4_lanes"
value = "bench_bf16_macs_per_cycle * 4 / bench_lanes_per_tile"
min = 64

# outline fixed at RTL freeze: two rows of four tiles about the SRAM band
[[goal]]
figure = "die_area_um2"
max = 128300
