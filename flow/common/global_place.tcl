# Global placement with scan

source flow/$::env(DESIGN)/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
load_stage $design floorplan
set_dont_use $dont_use_cells

# Time with ideal clocks until the tree is built
set ::clock_tree_built 0
read_constraints $::env(SDC)
source $platform/setRC.tcl
stage_hook global_place

# Place once for wire length to order the scan chains
global_placement -density $place_density
stitch_scan_chains $scan_in_ports $scan_out_ports $sync_patterns $lockup_master
global_connect

# Place again for timing, from where the cells stand
global_placement -timing_driven -skip_initial_place -density $place_density {*}$timing_place_options

# Stop on faults that later stages would carry
check_endpoints
check_supplies 0
check_macros
save_stage $design global_place
