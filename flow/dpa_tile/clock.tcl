# Tile clock tree

source flow/dpa_tile/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
load_stage $design place
set_dont_use $dont_use_cells
set report_dir $::stage_root/$design/clock

# Time with ideal clocks while the tree is built
set ::clock_tree_built 0
read_constraints $::env(SDC)
source $platform/setRC.tcl

# Price clock wires by M4 and M5, where they are routed
# The platform's clock estimate is nearly three times the resistance of M5 per
# micron, which makes the tree deeper than it needs to be.
set_wire_rc -clock -layers $clock_wire_layers

# Release the lane columns
# The columns hold each lane's cells together during placement. Tree, port and
# repair buffers belong to no lane, and with the columns in place they crowd
# into the gaps between them, which overflowed the global route there.
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect
detailed_placement

# Build the tree from the clock pin on the north edge
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_tree built clk $corners $report_dir/tree_built.rpt
report_stage_timing built $corners $report_dir

# Repair setup and hold at both corners
# Hold keeps a few ps in hand, because a tile register reads hold 4 to 6 ps
# worse in the flat timing of the whole block than in the tile alone.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Report the repaired tree
report_clock_tree repaired clk $corners $report_dir/tree.rpt
report_stage_timing repaired $corners $report_dir
report_clock_skew > $report_dir/skew.rpt
puts [format "clock: figures wns_ps %.1f tns_ps %.1f hold_ps %.1f area_um2 %.1f" \
  [expr {min(0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min] [logic_area]]
check_supplies 1
save_stage $design clock
