# Tile settings

set design dpa_tile
source flow/common/setup.tcl

# floorplan
set core_utilization 0.58
set site asap7sc7p5t
set row_height 0.27
set tile_width_step 0.432
set pin_layer M5
set clock_port clk
set lane_count 4
set lane_pattern {g_lane\[%d\][./]*}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_enable_port scan_en
set sync_patterns {}
set lockup_master DLLx1_ASAP7_75t_R

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# placement
set place_density 0.66
