# dpa_tile: the specification's limits for one tile
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 26,000 cells
cells = 52000

# compute clock in functional and capture modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the tile's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# power at the slow corner, where the targets are stated
[power]
corner = "SS"

# tiles route signals on M1 to M5
[routing]
top_layer = "M5"

# outline fixed at RTL freeze: the core at the starting utilization of 58%
[[goal]]
figure = "die_area_um2"
max = 8300
