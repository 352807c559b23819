# Trial settings: the top's own flow as release 1.0 ran it, saving the built tree
set clock_scripts [list scripts/area/save_built.tcl]
