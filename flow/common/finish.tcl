# Filler cells and the final database

source flow/$::env(DESIGN)/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
load_stage $design eco
set report_dir $::stage_root/$design/final

# Fill every gap in the rows
# The kit's rules need every row filled, and filler cells carry only the rails,
# so they go in after routing without touching a wire.
filler_placement $filler_masters
global_connect
check_placement
check_supplies 1
save_stage $design final

# Time the final wires at every corner
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
extract_routed_parasitics $report_dir/$design.spef
read_routed_parasitics $report_dir/$design.spef $corners
report_clock_tree final clk $corners $report_dir/tree.rpt
report_stage_timing final $corners $report_dir
puts [format "final: figures wns_ps %.1f tns_ps %.1f hold_ps %.1f area_um2 %.1f" \
  [expr {min(0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min] [logic_area]]
