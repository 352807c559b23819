# Tile settings

set design dpa_tile
source flow/common/setup.tcl

# Keep the RVT XOR and XNOR cells out of repair
# Their fast-corner views hold an arc that the slow ones lack, so once both
# corners are loaded every constraint read warns, and the flow stops on that.
lappend dont_use_cells XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# floorplan
# The outline was fixed when the RTL was frozen, at 58% starting utilization.
# A later netlist fills the same core more densely.
set die_width 102.384
set die_height 81.000
set core_box {0.216 0.270 102.168 80.730}
set clock_pin_location {51.192 81.000}
set site asap7sc7p5t
set row_height 0.27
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

# placement
set place_density 0.66

# ports and clock tree
set port_buffer BUFx3_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layers {M4 M5}
set clock_cluster_diameter 25

# repair after the tree and after routing, in ps
set setup_margin 10
set hold_margin 6

# routing
# Each layer keeps a share of its tracks for the detailed router. M4, the
# busiest layer, keeps the smallest share and M2 the next smallest.
set signal_layers M2-M5
set clock_layers M4-M5
set route_adjustments {M2 0.15 M3 0.2 M4 0.1 M5 0.2}
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
