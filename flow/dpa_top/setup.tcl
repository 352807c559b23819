# Top settings

set design dpa_top
source flow/common/setup.tcl

# Keep the RVT XOR and XNOR cells out of repair
# Their fast-corner views hold an arc that the slow ones lack, so every
# constraint read warns once both corners are loaded.
lappend dont_use_cells XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# Read the SRAMs and the routed tile's views
# The SRAM views are typical only, so every corner reads the same file.
# TILE_VIEWS names another tile abstract, such as the one from placement.
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set tile_views build/dpa_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_lef $tile_views/dpa_tile.lef
foreach lib_corner $corners {
  set scope [expr {[info exists ::env(CORNERS)] ? [list -corner $lib_corner] : {}}]
  foreach master $sram_masters {
    read_liberty {*}$scope $platform/lib/NLDM/$master.lib
  }
  read_liberty {*}$scope $tile_views/dpa_tile_$lib_corner.lib
}

# Keep the tied tile_id pins from failing every constraint read
# The timer warns that a tile's model cannot see what its tied pins hold
# constant inside it. The pins are tied on purpose, and the flat timing of the
# block sees through them.
suppress_message STA 3793

# floorplan
# The outline was fixed when the RTL was frozen: two rows of four tiles about
# the SRAM band, with channels between the tiles and margins at the die's edges.
set die_width 453.168
set die_height 282.960
set tile_size {102.384 81.000}
set band_low 86.400
set band_height 110.160
set tile_channel 10.800
set margin_x 5.616
set margin_y 5.400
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
set network_density 0.40
set clock_port clk
set clock_pin_layer M7
set clock_pin_location {1.040 0.000}
set west_ports {rst_n pclk presetn fill_* cmd_* apb_p* scan_en test_mode scan_in*}
set east_ports {res_* scan_out*}
set pin_layer M4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# The M8 and M9 mesh repeats every 6 to 7.3 um for each rail, with straps just
# under the kit's widest of 2 um, because the bumps feed it only every 60 um and
# M9 is thin. M8 takes a fifteenth of the band's 110.16 um, so that both band edges
# fall in the middle of a gap: a stack down to M5 at an edge took the room of
# the wires into the tile pins there.
set mesh_pitch_m8 7.344
set mesh_offset_m8 0.108
set mesh_width_m8 1.9
set mesh_pitch_m9 6.0
set mesh_width_m9 1.9
set stack_rows 4

# scan
set scan_in_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
set scan_out_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
set scan_enable_port scan_en
set sync_patterns {*sync[./]first*}
set lockup_master DLLx1_ASAP7_75t_R

# placement
set place_density 0.6

# clock tree
# Tile pins get the same repeater that the tile's constraints assume as their
# driver and load.
set port_buffer BUFx4_ASAP7_75t_L
set tile_pin_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layers {M4 M5 M6 M7}
set tile_root_buffer BUFx16f_ASAP7_75t_L
set tile_clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_diameter 25
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set balance_corner SS
set balance_step 25
set balance_limit 12

# repair after the tree and after routing, in ps
set setup_margin 10
set hold_margin 6

# routing and fill
# The global route keeps no tracks back for the detailed router. The top uses
# a tenth of its tracks, and any share held back overflowed the few gcells at
# the network's east side, where the detailed router still found room.
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustments {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# A second build of the top reads its own changes of these settings
if {[info exists ::env(LEVEL_SETTINGS)]} {
  source $::env(LEVEL_SETTINGS)
}
