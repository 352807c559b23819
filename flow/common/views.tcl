# Views of a block for the level above, one view a session

source flow/$::env(DESIGN)/setup.tcl
source flow/common/figures.tcl
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
load_stage $design $stage
file mkdir $view_dir

switch -- $::env(VIEW) {
  lef {
    # Block every routing layer over the die but at the pins
    # At placement the layers are still empty, and a routed block has small
    # gaps between its wires, so the whole die is closed on every layer that the
    # block may use, and the level above routes over it from the next layer up.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign [split $signal_layers -] bottom_layer top_layer
    set tech [ord::get_db_tech]
    for {set level [[$tech findLayer M1] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} \
        {incr level} {
      odb::dbObstruction_create $block [$tech findRoutingLayer $level] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "views: wrote $view_dir/$design.lef from $stage"
  }
  netlist {
    write_verilog $view_dir/$design.v
    puts "views: wrote $view_dir/$design.v from $stage"
  }
  spef {
    extract_routed_parasitics $view_dir/${design}_$corner.spef
    puts "views: wrote $view_dir/${design}_$corner.spef from $stage"
  }
  lib {
    # Time the ports without the drivers that name one library
    # The driving cell's delay would be counted into every arc of the model, and
    # the level above gives its own drivers. The level's constraint files are
    # copied without those lines, side by side, so that a file which sources
    # another still finds it.
    set model_dir $view_dir/constraints_$corner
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

    # Read the block's wires as the stage has them
    source $platform/setRC.tcl
    if {$stage eq "place"} {
      set ::clock_tree_built 0
      read_sdc $model_dir/[file tail $::env(SDC)]
      estimate_parasitics -placement
    } else {
      set ::clock_tree_built 1
      read_sdc $model_dir/[file tail $::env(SDC)]
      read_routed_parasitics $view_dir/${design}_$corner.spef $corner
    }
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    puts "views: wrote $view_dir/${design}_$corner.lib from $stage at $corner"
  }
  sdc {
    # Write a mode's constraints as the timer holds them after reading them
    # The source files take the reference pin of the port budgets from this
    # layout's clock arrivals at the corner, through a helper that only
    # sign-off installs. The written file names that pin and stands alone. The
    # library of each driving cell is left open, so that every corner's view
    # of the cell applies.
    set mode $::env(MODE)
    read_spef $view_dir/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc [file dirname $::env(SDC)]/$design.$mode.sdc
    set written $view_dir/$design.$mode.$corner.sdc
    write_sdc -no_timestamp $written.tmp
    set channel [open $written.tmp]
    set text [read $channel]
    close $channel
    set channel [open $written w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
    close $channel
    file delete $written.tmp
    puts "views: wrote $written from $stage at $corner"
  }
  timing {
    # Time one mode's constraints at one corner, for a comparison of files
    read_spef $view_dir/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)
    puts [format "views: timing %s %s at %s setup %.1f hold %.1f from %s" $design $::env(MODE) $corner \
      [worst_slack -max] [worst_slack -min] $::env(TIMING_SDC)]
  }
  default {
    error "views: unknown view $::env(VIEW)"
  }
}
