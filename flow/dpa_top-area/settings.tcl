# Settings of the top of release 1.3, over those of flow/dpa_top/setup.tcl
#
# The top is built again from release 1.1's function on the same floorplan,
# with the changes below; runs/area-1.rst gives the trials behind each.

# Keep the netlist through timing-driven global placement
# Its passes buffer and size for the electrical limits with the margins of an
# unplaced net, and the cells stay: 45.8% of the cell area in release 1.0,
# every one of them with 100 ps of setup slack or more at the end. Placed
# without them, the repair after placement and the setup repair behind the
# tree buffer what the placed nets and the built tree need.
set timing_place_options {-keep_resize_below_overflow 0}

# Plan the scan enable's tree ahead of the placement's repair
# Sign-off holds scan_en constant in every mode, so the tree needs only to meet
# the limits of slew, capacitance and fanout: at most 64 of the top's 7,502
# loads a leaf (about 65 fF of pins and the cluster's wires on a BUFx12f), at
# most 16 leaves a middle buffer, and the port's buffer drives the middles.
# test_mode reaches 12 pins, the 8 tiles' among them, and is left to the repair.
set place_scripts [list flow/dpa_top-area/port_tree.tcl]
set port_trees {scan_en BUFx12f_ASAP7_75t_R 64 BUFx16f_ASAP7_75t_R 16}

# Order the scan chains by clock leaf once the tree stands
# The chains were stitched by place before the tree existed, and shift paths
# across the skew of two branches made most of the hold misses.
set clock_scripts [list flow/dpa_top-area/scan_reorder.tcl]
