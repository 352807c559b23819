# Top floorplan

source flow/dpa_top/setup.tcl
source flow/common/scan.tcl
source flow/common/groups.tcl

read_verilog $::env(NETLIST)
link_design $design

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

# Find instances of a master and order them by the index in their names
proc indexed_instances {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![regexp $pattern [$inst getName] -> index]} {
        error "[$inst getName] does not match $pattern"
      }
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Take the frozen outline, which the tile's abstract must fit exactly
lassign [master_size $tile_master] tile_width tile_height
if {abs($tile_width - [lindex $tile_size 0]) > 1e-3 || abs($tile_height - [lindex $tile_size 1]) > 1e-3} {
  error [format "the tile's abstract is %.3f x %.3f um, not the frozen %.3f x %.3f um" \
    $tile_width $tile_height {*}$tile_size]
}
set band $band_height
set channel $tile_channel
set band_high [expr {$band_low + $band}]
if {abs(2 * $margin_x + 4 * $tile_width + 3 * $channel - $die_width) > 1e-3 ||
    abs(2 * $margin_y + 2 * $tile_height + $band - $die_height) > 1e-3 ||
    abs($margin_y + $tile_height - $band_low) > 1e-3} {
  error "the frozen die, tiles, channels, margins and band do not add up"
}
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), tiles %.3f x %.3f um, band %.2f um high at y %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height $band $band_low]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep rows in the band only
# The top's own cells all sit in the band; over the tile rows there are only the
# tiles, the channels and the margins, which carry wires.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / 1e3}]
  if {$y < $band_low - 1e-6 || $y + $row_height > $band_high + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# Place the tiles, north row mirrored so that every tile faces the band
set tiles [indexed_instances $tile_master $tile_pattern]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}
foreach tile $tiles {
  regexp $tile_pattern [$tile getName] -> index
  set x [expr {$margin_x + ($index % 4) * ($tile_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$tile getName] -location "$x $band_high" -orientation MX
  } else {
    place_macro -macro_name [$tile getName] -location "$x $margin_y" -orientation R0
  }
}

# Swap in scan flops
# The swap makes new instances, so it comes before the fence takes its members.
swap_scan_flops $scan_enable_port

# Fence the network at the band's centre
set network [group_cells [list $network_pattern]]
set network_area [group_area $network 0]
set sram_pitch_y 2.16
set network_width [snap [expr {$network_area / $network_density / $band}] $x_step]
set network_left [snap [expr {($die_width - $network_width) / 2}] $x_step]
set network_right [expr {$network_left + $network_width}]
set region [odb::dbRegion_create $block network]
odb::dbBox_create $region [ord::microns_to_dbu $network_left] [ord::microns_to_dbu $band_low] \
  [ord::microns_to_dbu $network_right] [ord::microns_to_dbu $band_high]
dict for {inst _} $network {
  $region addInst $inst
}
puts [format "floorplan: network fence holds %d cells, %.1f um2, in x %.2f to %.2f um" \
  [dict size $network] $network_area $network_left $network_right]

# Stand the B SRAMs on either side of the network, pins towards it
# Each buffer's SRAM sits next to the other buffer's SRAM of the same bytes, so
# that the buffer select of a byte lane sees two neighbours.
set b_srams [indexed_instances $b_sram_master $b_sram_pattern]
lassign [master_size $b_sram_master] sram_width sram_height
set sram_y [snap [expr {$band_low + ($band - $sram_height) / 2}] $sram_pitch_y]
set west_order {5 1 4 0}
set east_order {2 6 3 7}
for {set slot 0} {$slot < 4} {incr slot} {
  set offset [expr {$sram_channel + $slot * ($sram_width + $sram_channel)}]
  set west [lindex $b_srams [lindex $west_order $slot]]
  set x [snap [expr {$network_left - $offset - $sram_width}] $x_step]
  place_macro -macro_name [$west getName] -location "$x $sram_y" -orientation MY
  set east [lindex $b_srams [lindex $east_order $slot]]
  set x [snap [expr {$network_right + $offset}] $x_step]
  place_macro -macro_name [$east getName] -location "$x $sram_y" -orientation R0
}

# Put the A SRAMs in a column behind the west logic, pins towards it
set a_srams [indexed_instances $a_sram_master $a_sram_pattern]
lassign [master_size $a_sram_master] a_width a_height
set a_x [snap [expr {$margin_x + $west_logic_width}] $x_step]
set a_gap [expr {2 * $sram_halo}]
set a_bottom [snap [expr {$band_low + ($band - 2 * $a_height - $a_gap) / 2}] $sram_pitch_y]
place_macro -macro_name [[lindex $a_srams 1] getName] -location "$a_x $a_bottom" -orientation R0
set a_top [snap [expr {$a_bottom + $a_height + $a_gap}] $sram_pitch_y]
place_macro -macro_name [[lindex $a_srams 0] getName] -location "$a_x $a_top" -orientation R0

# Put the seed SRAM beside them, pins towards the sequencer
set seed_sram [indexed_instances $seed_sram_master $seed_sram_pattern]
lassign [master_size $seed_sram_master] seed_width seed_height
set seed_x [snap [expr {$a_x + $a_width + $sram_channel}] $x_step]
set seed_y [snap [expr {$band_low + ($band - $seed_height) / 2}] $sram_pitch_y]
place_macro -macro_name [[lindex $seed_sram 0] getName] -location "$seed_x $seed_y" -orientation MY

# Place taps, with the rows kept clear of the SRAMs by their halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Build the power grid
source flow/dpa_top/pdn.tcl

# Place the clock at the southwest corner and the ports on the band's ends
# PIN_DEF names a layout whose pins are frozen: each signal pin then takes its
# layer, place, size and status from there, since the pin placer orders pins by the netlist
# and another netlist of the same ports gets another order.
if {[info exists ::env(PIN_DEF)]} {
  set channel [open $::env(PIN_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    error "floorplan: no pins in $::env(PIN_DEF)"
  }
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set copied 0
  foreach entry [split [string map {";\n" "\x01"} $pin_text] "\x01"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> pin_name] || [regexp {\+ USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> status x y]} {
      error "floorplan: pin $pin_name of $::env(PIN_DEF) has no single placed shape"
    }
    set pin_name [string map {\\ {}} $pin_name]
    place_pin -pin_name $pin_name -layer $layer -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] \
      [expr {($y + ($y1 + $y2) / 2.0) / $units}]] -pin_size [list [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
    foreach bpin [[$block findBTerm $pin_name] getBPins] {
      # The database calls a DEF pin status of FIXED FIRM
      $bpin setPlacementStatus [string map {PLACED PLACED FIXED FIRM} $status]
    }
    incr copied
  }
  set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] \
    {^(POWER|GROUND)$}]]
  if {$copied != $signal_ports} {
    error "floorplan: $copied signal pins in $::env(PIN_DEF), for $signal_ports signal ports"
  }
  puts "floorplan: $copied pins placed as in $::env(PIN_DEF)"
} else {
  place_pin -pin_name $clock_port -layer $clock_pin_layer -location $clock_pin_location -force_to_die_boundary
  set band_span [expr {$band_low + 1}]-[expr {$band_high - 1}]
  set_io_pin_constraint -pin_names [lmap port [get_ports $west_ports] {get_name $port}] -region left:$band_span
  set_io_pin_constraint -pin_names [lmap port [get_ports $east_ports] {get_name $port}] -region right:$band_span
  place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

save_stage $design floorplan
