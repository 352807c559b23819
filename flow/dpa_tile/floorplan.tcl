# Tile floorplan

source flow/dpa_tile/setup.tcl
source flow/common/scan.tcl
source flow/common/groups.tcl

read_verilog $::env(NETLIST)
link_design $design

# Set the frozen outline
set cell_area [area_with_scan]
lassign $core_box core_x core_y core_right core_top
set width [expr {$core_right - $core_x}]
set height [expr {$core_top - $core_y}]
set rows [expr {int(round($height / $row_height))}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
  $cell_area $width $height $rows [expr {100 * $cell_area / ($width * $height)}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area $core_box -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in scan flops
swap_scan_flops $scan_enable_port

# Share the cells out among the lanes
set block [ord::get_db_block]
set lane_patterns {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lane_patterns [format $lane_pattern $lane]
}
set owner [group_cells $lane_patterns]

# Keep each lane in a column that starts at the pin edge
# Each column gives its lane a share of its width in proportion to the lane's
# area, and leaves the rest to the shared logic beside it.
set column_width [expr {$width / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_area [group_area $owner $lane]
  set share [expr {$lane_area / ($cell_area / $lane_count)}]
  set left [expr {$core_x + $lane * $column_width}]
  set right [expr {$left + $share * $column_width}]
  if {$lane % 2} {
    set right [expr {$core_x + ($lane + 1) * $column_width}]
    set left [expr {$right - $share * $column_width}]
  }
  set region [odb::dbRegion_create $block lane$lane]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_y] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$core_y + $height}]]
  set members 0
  dict for {inst owner_lane} $owner {
    if {$owner_lane == $lane} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "floorplan: lane %d holds %d cells, %.1f um2, in x %.2f to %.2f um" \
    $lane $members $lane_area $left $right]
}

# Place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Build the power grid
source flow/dpa_tile/pdn.tcl

# Place the pins on the band-facing edge
# The band lies north of the south row, which is placed N, and the north row
# is placed FS, so the tile's own north edge faces the band in both rows.
place_pin -pin_name $clock_port -layer $pin_layer -location $clock_pin_location -force_to_die_boundary
for {set chain 0} {$chain < [llength $scan_in_ports]} {incr chain} {
  set x [expr {$core_x + ($chain + 0.5) * $column_width}]
  place_pin -pin_name [lindex $scan_in_ports $chain] -layer $pin_layer -location "[expr {$x - 1}] $die_height" \
    -force_to_die_boundary
  place_pin -pin_name [lindex $scan_out_ports $chain] -layer $pin_layer -location "[expr {$x + 1}] $die_height" \
    -force_to_die_boundary
}

# Spread the other pins over the whole edge
# The top's wires come in from the band, and pins bunched under the shared
# logic gave the top its worst congestion at placement.
set pin_pitch [[[ord::get_db_tech] findLayer $pin_layer] getPitch]
set pin_tracks [expr {int([ord::microns_to_dbu [expr {$die_width - 2}]] / $pin_pitch / [llength [$block getBTerms]])}]
place_pins -hor_layers M4 -ver_layers $pin_layer -exclude left:* -exclude right:* -exclude bottom:* \
  -min_distance $pin_tracks -min_distance_in_tracks

save_stage $design floorplan
