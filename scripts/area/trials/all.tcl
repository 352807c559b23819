# Trial settings: those of release 1.3's top, saving the built tree
source flow/dpa_top-area/settings.tcl
lappend clock_scripts scripts/area/save_built.tcl
