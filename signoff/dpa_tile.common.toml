# dpa_tile sign-off settings of every build of the tile

# tile ports: the plan's split of the top's register-to-register paths
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# functional, scan shift and scan capture
[[mode]]
name = "func"
sdc = ["constraints/dpa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpa_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpa_tile.capture.sdc"]

# scan, which the layout inserts
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches the four chains by place, so the RTL ties scan_out low and leaves scan_in unread"

# a port of the interface that no tile logic reads
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer for test_mode to bypass and its clock gates open on scan_en alone, so no tile logic reads the port, which the interface gives every tile"

# the tile alone, with idle slots and ctl_seed that the top never sends
[[extra_bench]]
top = "dpa_tile_tb"
files = ["model/dpa_model_pkg.sv", "tb/tile/dpa_tile_tb_pkg.sv", "tb/tile/dpa_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tile_random +seed=1", "+test=tile_random +seed=2", "+test=tile_random +seed=3", "+test=tile_long +seed=4"]
