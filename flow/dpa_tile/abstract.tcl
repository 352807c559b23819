# Tile abstract for the top

source flow/dpa_tile/setup.tcl
load_stage $design place
set abstract_dir build/$design/abstract
file mkdir $abstract_dir

if {$::env(ABSTRACT_VIEW) eq "lef"} {
  # Block every routing layer of the tile but at its pins
  # Only the rails and straps are drawn at placement, so the layers that routing
  # will fill are closed by hand before the abstract is written.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
  puts "abstract: wrote $abstract_dir/$design.lef"
} else {
  # Time the ports without the drivers that name one library
  # The driving cell's delay would be counted into every arc of the model. The
  # level's constraint files are copied without those lines, side by side, so
  # that a file which sources another still finds it.
  set model_dir $abstract_dir/constraints_$corner
  file mkdir $model_dir
  foreach sdc [glob [file dirname $::env(SDC)]/$design*.sdc] {
    set channel [open $sdc]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
    set channel [open $model_dir/[file tail $sdc] w]
    puts $channel [join $kept \n]
    close $channel
  }

  set ::clock_tree_built 0
  read_sdc $model_dir/[file tail $::env(SDC)]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib
  puts "abstract: wrote $abstract_dir/${design}_$corner.lib from $corner"
}
