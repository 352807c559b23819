# Top settings

set design dpa_top
source flow/common/setup.tcl

# Read the SRAMs and the tile's abstract
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}
read_lef build/dpa_tile/abstract/dpa_tile.lef
read_liberty build/dpa_tile/abstract/dpa_tile_$corner.lib

# floorplan
set site asap7sc7p5t
set row_height 0.27
set x_step 0.432
set tile_master dpa_tile
set tile_pattern {u_tile(\d+)}
set b_sram_master fakeram_256x128
set b_sram_pattern {u_bmem(\d+)}
set a_sram_master fakeram_256x64
set a_sram_pattern {u_amem(\d+)}
set seed_sram_master fakeram7_128x64
set seed_sram_pattern {(u_seedmem)}
set sram_halo 2.0
set sram_channel 6.48
set west_logic_width 30.24
set network_pattern {u_bnet[./]*}
set network_density 0.45
set clock_port clk
set west_ports {rst_n pclk presetn fill_* cmd_* apb_p* scan_en test_mode scan_in*}
set east_ports {res_* scan_out*}
set pin_layer M4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_in_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
set scan_out_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
set scan_enable_port scan_en
set sync_patterns {*sync[./]first*}
set lockup_master DLLx1_ASAP7_75t_R

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.6
