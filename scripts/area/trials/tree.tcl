# Trial settings: as keep.tcl, with the planned tree of scan_en
source scripts/area/trials/keep.tcl
set place_scripts [list flow/dpa_top-area/port_tree.tcl]
set port_trees {scan_en BUFx12f_ASAP7_75t_R 64 BUFx16f_ASAP7_75t_R 16}
