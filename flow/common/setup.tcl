# Kit views and run settings

set_thread_count $::env(LAYOUT_THREADS)

set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# Read technology and cell abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Name the corners of a session that repairs setup and hold together
set corners $corner
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
}

# Read each corner's cell timing for every threshold flavour
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach lib_corner $corners {
  set scope [expr {[info exists ::env(CORNERS)] ? [list -corner $lib_corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $cell_groups {
      read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${release}.lib.gz
    }
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
}

# Cells the kit reserves, and sequential cells that repair must not add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Stage databases
# STAGE_ROOT puts a level's stages, reports included, in a folder of their own,
# read and written there, as a trial or a second build of the level does.
set ::stage_root build
if {[info exists ::env(STAGE_ROOT)]} {
  set ::stage_root $::env(STAGE_ROOT)
}

# Options that a second build of a level adds to its placement, repair and
# clock tree steps, scripts that its placement and clock tree stages run
# ahead of their repair, and a script of tool settings that each stage reads once its
# constraints are in (STAGE_HOOKS, sourced at global level with ::hook_stage
# naming the stage). The levels' first builds have neither.
set timing_place_options {}
set hold_repair_options {}
set register_tree_options {}
set place_scripts {}
set clock_scripts {}
proc stage_hook {stage} {
  if {[info exists ::env(STAGE_HOOKS)]} {
    set ::hook_stage $stage
    puts "hook: $::env(STAGE_HOOKS) at $stage"
    uplevel #0 [list source $::env(STAGE_HOOKS)]
  }
}

proc load_stage {design stage} {
  read_db $::stage_root/$design/$stage/$design.odb
}

proc save_stage {design stage} {
  set folder $::stage_root/$design/$stage
  file mkdir $folder
  write_db $folder/$design.odb
  write_def $folder/$design.def
  write_verilog $folder/$design.v
  puts "saved $folder/$design.odb, .def and .v"
}
