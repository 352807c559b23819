# Global and detailed routing

source flow/$::env(DESIGN)/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
load_stage $design clock
set_dont_use $dont_use_cells
set report_dir $::stage_root/$design/route

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
stage_hook route

# Route on the gcell grid, which must end without overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
check_overflow $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route $corners $report_dir

# Repair what the routes changed, then route every net again
# A full route takes seconds here and clears the overflow that an incremental
# one leaves around the hold buffers.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_connect
detailed_placement
check_placement
global_route -congestion_report_file $report_dir/congestion_repaired.rpt -verbose
check_overflow $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_clock_tree global_route clk $corners $report_dir/tree_global_route.rpt
report_stage_timing repaired $corners $report_dir

# Check antennas on the global routes
# The kit's technology file gives no antenna rules, so none is expected here.
if {[check_antennas -report_file $report_dir/antenna_global_route.rpt] > 0} {
  error "route: antenna violations on the global routes"
}

# Route in detail on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set violations [report_markers $report_dir/drc.rpt]
puts "route: $violations violations left by the detailed router"
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
  error "route: antenna violations on the routed wires"
}

# Save the routed database ahead of extraction
check_supplies 1
save_stage $design route

# Time the extracted wires
extract_routed_parasitics $report_dir/$design.spef
read_routed_parasitics $report_dir/$design.spef $corners
report_clock_tree routed clk $corners $report_dir/tree.rpt
report_stage_timing routed $corners $report_dir
puts [format "route: figures wns_ps %.1f tns_ps %.1f hold_ps %.1f drc %d area_um2 %.1f" \
  [expr {min(0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min] $violations [logic_area]]

# Stop on violations only now, so that the database and reports are kept
if {$violations > 0} {
  error "route: $violations violations left, listed in $report_dir/drc.rpt"
}
