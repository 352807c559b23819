# Trial settings: the netlist kept through timing-driven global placement
set timing_place_options {-keep_resize_below_overflow 0}
set clock_scripts [list scripts/area/save_built.tcl]
