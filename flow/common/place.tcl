# Repair and detailed placement

source flow/$::env(DESIGN)/setup.tcl
source flow/common/checks.tcl
load_stage $design global_place
set_dont_use $dont_use_cells

# Time with ideal clocks until the tree is built
set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform/setRC.tcl
stage_hook place

# Buffer and size, then legalize
# A second build of a level may first plan some nets' buffers itself.
estimate_parasitics -placement
foreach script $place_scripts {
  source $script
}
repair_design
global_connect
detailed_placement
check_placement
check_supplies 1
save_stage $design place
