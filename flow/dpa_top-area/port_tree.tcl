# Planned buffer tree of a port with many loads
#
# The scan enable reaches every scan flop and clock gate of the top and the
# eight tiles' scan_en pins. Sign-off holds it constant in every mode (low in
# func and capture, high in shift), so it times no path from it, and its tree
# has only Liberty's slew, capacitance and fanout limits to meet. Left to the
# repair, the placement's electrical repair strung it into a chain of small
# buffers seven deep, and setup repair, which the flow's own constraints let
# time it against the 1,176 ps clock, then rebuilt that chain with larger
# ones (runs/area-1.rst). Here the tree is planned once, ahead of the repair:
# the loads are split in halves across the longer side of their box until a
# group holds at most port_tree_leaf_loads, each group gets a leaf buffer at
# its centre, and the leaves are grouped the same way under middle buffers,
# which the port drives. The repair then only mends what still breaks a limit.

# Split a list of {item x y} in halves along the longer side of its box until
# each part holds at most limit items
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

# Centre of a group, in microns
proc group_centre {group} {
  set count [llength $group]
  set x [expr {[tcl::mathfunc::sum {*}[lmap item $group {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathfunc::sum {*}[lmap item $group {lindex $item 2}]] / $count}]
  return [list $x $y]
}
proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# A buffer in the fenced region keeps to it, as the cells that it drives do
proc join_region {inst_name x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[ord::microns_to_dbu $x] >= [$box xMin] && [ord::microns_to_dbu $x] <= [$box xMax] &&
          [ord::microns_to_dbu $y] >= [$box yMin] && [ord::microns_to_dbu $y] <= [$box yMax]} {
        $region addInst [[ord::get_db_block] findInst $inst_name]
        return
      }
    }
  }
}

# Give each group a buffer at its centre that drives the group's pins
# A group is a list of {pin x y}, with the timer's pin objects, and each
# buffer is returned as {input_pin x y}.
proc buffer_groups {groups master name} {
  set buffers {}
  foreach group $groups {
    lassign [group_centre $group] x y
    set inst [insert_buffer -buffer_cell $master -load_pins [lmap item $group {lindex $item 0}] \
      -location [list $x $y] -buffer_name $name -net_name $name]
    set inst_name [get_name $inst]
    join_region $inst_name $x $y
    set input [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
    lappend buffers [list $input $x $y]
  }
  return $buffers
}

proc plan_port_tree {port leaf_master leaf_loads middle_master middle_loads} {
  set block [ord::get_db_block]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$block findInst [string map {\\ {}} [get_name [get_cells -of_objects $pin]]]]
    set box [$inst getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
  }
  set leaves [buffer_groups [split_by_place $loads $leaf_loads] $leaf_master ${port}_leaf]
  set middles [buffer_groups [split_by_place $leaves $middle_loads] $middle_master ${port}_middle]
  puts [format "port_tree: %s drives %d middle buffers, %d leaf buffers and %d loads" $port [llength $middles] \
    [llength $leaves] [llength $loads]]
}

foreach {port leaf_master leaf_loads middle_master middle_loads} $port_trees {
  plan_port_tree $port $leaf_master $leaf_loads $middle_master $middle_loads
}
