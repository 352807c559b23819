# Top clock tree

source flow/dpa_top/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
source flow/dpa_top/tree_figures.tcl
load_stage $design place
set_dont_use $dont_use_cells
set report_dir $::stage_root/$design/clock
set block [ord::get_db_block]

# Time with ideal clocks while the tree is built
set ::clock_tree_built 0
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
stage_hook clock

# Find the instances of some masters
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

# Tell whether a net is driven by a tie cell
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Name the driving instance of a net, and the input pin and net of a buffer
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no input"
}

proc input_net {inst} {
  return [[input_iterm $inst] getNet]
}

# Make a clock buffer that drives a new net from a given one
proc new_clock_buffer {master name input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [input_iterm $inst] connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setPlacementStatus PLACED
  return $net
}

# Trace a clock net back through the tree's buffers to the port that drives it
# A net behind a clock gate or any other logic returns nothing.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [input_net $driver]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Count the instances of a master below a clock buffer
proc clock_subtree_holds {inst master} {
  set count 0
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      if {[[$current getMaster] getName] eq $master} {
        incr count
        continue
      }
      if {![regexp {^(BUF|INV)} [[$current getMaster] getName]]} {
        continue
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
              lappend next [$load getInst]
            }
          }
        }
      }
    }
    set front $next
  }
  return $count
}

# Buffer every port
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Put a repeater at every tile pin, one row inside the band
# The tile's constraints time its ports with this cell as driver and load, so
# the tile sees at its pins what its own sign-off assumed.
set repeaters 0
foreach tile [instances_of $tile_master] {
  set inward [expr {[$tile getOrient] eq "MX" ? -1.0 : 0.5}]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $pin_name eq $clock_port || [tied $net]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0 + $inward}]
    set pin [get_pins [$tile getName]/$pin_name]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $tile_pin_buffer -net [get_nets -of_objects $pin] -location [list $x $y] \
        -buffer_name tile_out -net_name tile_out
    } else {
      insert_buffer -buffer_cell $tile_pin_buffer -load_pins $pin -location [list $x $y] \
        -buffer_name tile_in -net_name tile_in
    }
    incr repeaters
  }
}
puts "clock: $repeaters repeaters at the tile pins"
global_connect
detailed_placement

# Speed up the clock gates
# The RTL's gate is the smallest regular-Vt cell. Behind it the tree builder
# left the network's pattern registers up to 70 ps later than the rest, and a
# larger low-Vt gate halves that.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Take the tile and SRAM clock pins off the clock net
# The tiles get a branch of their own below, which arrives earlier by their own
# insertion delay. The SRAMs are hung on the register tree once it stands:
# left on the net, the tree builder clocked them with the tiles, far ahead of
# the registers that read and write them.
set tiles [instances_of $tile_master]
set srams [instances_of $sram_masters]
foreach macro [concat $tiles $srams] {
  [$macro findITerm [expr {$macro in $tiles ? $clock_port : $sram_clock_pin}]] disconnect
}

# Build the register trees of clk and pclk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$register_tree_options
set_propagated_clock [all_clocks]

# Give each SRAM a buffer beside its clock pin, fed like the nearest ungated leaf
# The buffer hangs on the same branch as that leaf's buffer, so that the SRAM
# is clocked with the registers around it. Put on the leaf net itself, the
# SRAM's long stub made its clock the latest of all. The SRAM's clock pin
# takes 25 fF, so the buffer is larger than a leaf's.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[$inst isBlock] || ![[$inst getMaster] isSequential] || $clock_pin eq "NULL" ||
      [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [clock_source $net] eq $clock_port} {
    lappend leaves [concat [$inst getLocation] $net]
  }
}
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "clock: no ungated leaf of $clock_port for [$sram getName]"
  }
  set leaf_buffer [driver_of $best]
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set name [string map {. _} [lindex [split [$sram getName] .] 0]]
  set copy_net [new_clock_buffer $master clkbuf_$name [input_net $leaf_buffer] clknet_$name]
  set copy [driver_of $copy_net]
  $pin connect $copy_net
  set sram_box [$sram getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  if {[$box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$box xMax]} {
    $copy setLocation [expr {[$sram_box xMin] - $halo - [$master getWidth]}] $y
  } else {
    $copy setLocation [expr {[$sram_box xMax] + $halo}] $y
  }
  puts [format "clock: %s gets a %s beside its clock pin, on the branch of %s" [$sram getName] [$master getName] \
    [$leaf_buffer getName]]
}

# Build the tiles' branch from its own root at the band's entry
set clock_net [[$block findBTerm $clock_port] getNet]
set band_low [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
set tile_net [new_clock_buffer [[ord::get_db] findMaster $tile_root_buffer] clk_tiles_root $clock_net clk_tiles]
[driver_of $tile_net] setLocation [ord::microns_to_dbu 1.5] $band_low
foreach tile $tiles {
  [$tile findITerm $clock_port] connect $tile_net
}
detailed_placement
clock_tree_synthesis -root_buf $tile_root_buffer -buf_list $tile_clock_buffers -clk_nets [list [$tile_net getName]]
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# Delay the register tree until the top's registers sit midway in the tiles'
# The tiles' registers are reached at their pin's arrival plus their own
# insertion delay, which holds the tiles' branch back less than the top's
# larger tree. Buffers go in front of the register tree's root, one at a time,
# until the middles of both spreads lie within half a buffer at the slow corner.
estimate_parasitics -placement
set delay_count 0
while 1 {
  lassign [clock_spreads $balance_corner] top_least top_most tile_least tile_most
  set lag [expr {($tile_least + $tile_most - $top_least - $top_most) / 2}]
  puts [format "clock: top's registers %.1f to %.1f ps, tiles' %.1f to %.1f ps at %s, %.1f ps to add" \
    $top_least $top_most $tile_least $tile_most $balance_corner $lag]
  if {$lag < $balance_step / 2 || $delay_count >= $balance_limit} {
    break
  }
  set roots {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [clock_subtree_holds $inst $tile_master] == 0} {
      lappend roots $inst
    }
  }
  if {[llength $roots] != 1} {
    error "clock: [llength $roots] roots of the register tree on $clock_port"
  }
  set root [lindex $roots 0]
  set root_pin [get_pins [$root getName]/[[[input_iterm $root] getMTerm] getName]]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $root_pin -location [list 1.5 [expr {$band_low / 1e3 + 1}]] \
    -buffer_name clk_delay -net_name clk_delay
  incr delay_count
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: $delay_count buffers ahead of the register tree"
global_connect
detailed_placement

# A second build of the top may change the netlist to suit the built tree
foreach script $clock_scripts {
  source $script
}

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_tree built clk $corners $report_dir/tree_built.rpt
report_block_clock built $corners $report_dir/block_built.rpt
report_stage_timing built $corners $report_dir

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Report the repaired tree
report_clock_tree repaired clk $corners $report_dir/tree.rpt
report_block_clock repaired $corners $report_dir/block.rpt
report_stage_timing repaired $corners $report_dir
report_clock_skew -include_internal_latency > $report_dir/skew.rpt
puts [format "clock: figures wns_ps %.1f tns_ps %.1f hold_ps %.1f area_um2 %.1f" \
  [expr {min(0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min] [logic_area]]
check_supplies 1
save_stage $design clock
