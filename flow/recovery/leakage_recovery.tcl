# Leakage recovery on a routed database

source flow/$::env(DESIGN)/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
set report_dir $::env(RECOVERY_DIR)
file mkdir $report_dir/start
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Guard bands at SS and allowed hold loss at FF, in ps
# The derivation of the guard bands is in the plan's section on leakage
# recovery. Cells between an input port or a macro output and the first
# register take the port guard band, since sign-off times those paths with its
# own port budgets and reads the macros' views on its own terms.
# A cell whose worst path is under its guard band keeps its master.
set guard_ps $::env(GUARD_PS)
set port_guard_ps $::env(PORT_GUARD_PS)
set hold_loss_ps $::env(HOLD_LOSS_PS)
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]

# Time the start database with its routed wires
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
read_routed_parasitics $::env(START_SPEF) $corners

# Write every endpoint's worst slack at each corner
proc write_endpoint_slacks {file} {
  global corners
  set channel [open $file w]
  foreach corner $corners {
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable report {
        report_checks -corner $corner -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1
      }
      foreach line [split $report \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words end] in {(MET) (VIOLATED)}} {
          set words [lrange $words 0 end-1]
        }
        if {[llength $words] >= 4 && [string is double -strict [lindex $words end]]} {
          puts $channel "$corner $kind [lindex $words 0] [lindex $words end]"
        }
      }
    }
  }
  close $channel
}

# Print leakage by flavour and class at one corner, in uW
proc leakage_table {stage corner clock_cells file} {
  set totals {}
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
      set flavour macro
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $clock_cells $name]} {
      set class clock
    } elseif {[string match {SDF*} $cell] || [string match {DFF*} $cell] || [string match {DLL*} $cell]
              || [string match {DHL*} $cell]} {
      set class flop
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set class buffer
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
      continue
    } elseif {$flavour eq "macro"} {
      set class macro
    } else {
      set class logic
    }
    set leakage [lindex [sta::instance_power $inst [sta::find_scene $corner]] 2]
    dict incr counts "$flavour $class"
    if {![dict exists $totals "$flavour $class"]} {
      dict set totals "$flavour $class" 0.0
    }
    dict set totals "$flavour $class" [expr {[dict get $totals "$flavour $class"] + $leakage * 1e6}]
  }
  set channel [open $file a]
  set sum 0.0
  foreach key [lsort [dict keys $totals]] {
    set line [format "leakage: %s at %s, %-6s %-7s %6d cells %10.3f uW" $stage $corner {*}$key \
      [dict get $counts $key] [dict get $totals $key]]
    puts $channel $line
    set sum [expr {$sum + [dict get $totals $key]}]
  }
  set line [format "leakage: %s at %s, total %.3f uW" $stage $corner $sum]
  puts $line
  puts $channel $line
  close $channel
  return $sum
}

# Find the clock network's cells by tracing each clock port's net
# Buffers, inverters and clock gates on the way are clock cells. Registers,
# latches and macros end the trace.
proc clock_network_cells {ports} {
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $found [string map {\\ {}} [$inst getName]]]} {
          continue
        }
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
          dict set found [string map {\\ {}} [$inst getName]] $master
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Return the worst setup and hold slack over a cell's pins, in ps
proc cell_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "INF" && $max < $setup} {
      set setup $max
    }
    if {$min ne "INF" && $min < $hold} {
      set hold $min
    }
  }
  return [list $setup $hold]
}

# Stage figures
proc report_figures {stage} {
  global corners report_dir
  set folder $report_dir/$stage
  file mkdir $folder
  report_stage_timing $stage $corners $folder
  report_clock_tree $stage clk $corners $folder/tree.rpt
  write_endpoint_slacks $folder/endpoints.txt
}
# Find the cells between an input port or a macro output and the first
# register or macro
proc input_cone_cells {} {
  set found {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set master [$inst getMaster]
        if {[dict exists $found $name] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        dict set found $name 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set port_cells [input_cone_cells]
puts "leakage_recovery: [dict size $port_cells] cells behind input ports and macro outputs take the port guard band"

# Return a cell's guard band
proc cell_guard {name} {
  global port_cells guard_ps port_guard_ps
  return [expr {[dict exists $port_cells $name] ? $port_guard_ps : $guard_ps}]
}

# Map the database's instance names to the timer's cells
set sta_cells {}
foreach inst [get_cells *] {
  dict set sta_cells [string map {\\ {}} [get_full_name $inst]] $inst
}
set clock_ports [lmap clock [get_clocks *] {get_property $clock name}]
set clock_cells [clock_network_cells $clock_ports]
puts "leakage_recovery: [dict size $clock_cells] clock network cells stay on their masters"
report_figures start
set start_leakage [leakage_table start $slow_corner $clock_cells $report_dir/leakage.rpt]
set start_setup [worst_slack -max -corner $slow_corner]
set start_hold [worst_slack -min -corner $fast_corner]
set hold_floor_ps [expr {$start_hold - $hold_loss_ps}]
puts [format "leakage_recovery: start setup %.1f ps at %s, hold %.1f ps at %s" \
  $start_setup $slow_corner $start_hold $fast_corner]

# Flavours from the highest threshold down
# The RVT XOR and XNOR cells stay out, since their fast views hold an arc
# that the slow ones lack.
set flavours {R L SL}
set excluded_masters {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}

# Return the masters above a cell's own flavour, highest first
proc higher_masters {master_name} {
  global flavours excluded_masters db
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return {}
  }
  set result {}
  foreach candidate $flavours {
    if {$candidate eq $flavour} {
      break
    }
    set name $stem$candidate
    if {$name in $excluded_masters || [$db findMaster $name] eq "NULL"} {
      continue
    }
    lappend result $name
  }
  return $result
}

# Read the cells that flat timing of the block asks to keep
# A run of the tile's stage lists the tile cells on flat paths under the guard
# band, and the next run keeps them on their masters.
set kept_cells {}
if {[info exists ::env(KEEP_LIST)] && [file exists $::env(KEEP_LIST)]} {
  set channel [open $::env(KEEP_LIST)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set kept_cells $name 1
    }
  }
  close $channel
}

# Collect the candidates with their start slack
# Fill, tap and clock cells, the kept cells and every cell under the guard
# band keep their masters.
set candidates {}
set under_guard 0
set kept_for_flat 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $clock_cells $name] || [regexp {^(FILLER|TAPCELL|DECAP|TIE)} $master_name]} {
    continue
  }
  set targets [higher_masters $master_name]
  if {[llength $targets] == 0} {
    continue
  }
  if {[dict exists $kept_cells $name]} {
    incr kept_for_flat
    continue
  }
  if {![dict exists $sta_cells $name]} {
    error "leakage_recovery: the timer has no cell $name"
  }
  set sta_inst [dict get $sta_cells $name]
  lassign [cell_slacks $sta_inst] setup hold
  if {$setup < [cell_guard $name]} {
    incr under_guard
    continue
  }
  lappend candidates [list $setup $name $master_name $targets $sta_inst]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "leakage_recovery: [llength $candidates] candidates, $under_guard cells under the guard band and\
  $kept_for_flat on flat paths under it keep their masters"

# Restore every swapped cell whose worst path has fallen under its guard band
# A swap also changes the load on the cell's drivers and, for a flop, on the
# clock tree, so paths outside a batch can lose a little.
proc restore_under_guard {} {
  global swapped restored_for_setup
  for {set round 1} {$round <= 10} {incr round} {
    set count 0
    dict for {name item} $swapped {
      lassign $item master_name new_master sta_inst
      lassign [cell_slacks $sta_inst] setup hold
      if {$setup < [cell_guard $name]} {
        replace_cell $sta_inst $master_name
        dict unset swapped $name
        incr count
      }
    }
    incr restored_for_setup $count
    if {$count == 0} {
      return
    }
  }
  error "leakage_recovery: swapped cells still under the guard band after ten rounds"
}
set restored_for_setup 0

# Swap in batches, from the most slack down
# Each batch takes every cell to its highest flavour, and then steps a cell of
# the batch one flavour down while its worst path is under the guard band.
# Batches shrink as the slack nears the guard band, where paths share cells.
set swapped {}
set index 0
set total [llength $candidates]
while {$index < $total} {
  set slack [lindex $candidates $index 0]
  set size [expr {$slack > $guard_ps + 200 ? 2000 : ($slack > $guard_ps + 60 ? 500 : 100)}]
  set batch [lrange $candidates $index [expr {$index + $size - 1}]]
  incr index $size
  set live {}
  foreach item $batch {
    lassign $item slack name master_name targets sta_inst
    replace_cell $sta_inst [lindex $targets 0]
    lappend live [list $name $master_name $targets 0 $sta_inst]
  }
  while {[llength $live] > 0} {
    set next {}
    set stepped 0
    foreach item $live {
      lassign $item name master_name targets level sta_inst
      lassign [cell_slacks $sta_inst] setup hold
      if {$setup >= [cell_guard $name]} {
        lappend next $item
        continue
      }
      incr level
      incr stepped
      if {$level < [llength $targets]} {
        replace_cell $sta_inst [lindex $targets $level]
        lappend next [list $name $master_name $targets $level $sta_inst]
      } else {
        replace_cell $sta_inst $master_name
      }
    }
    set live $next
    if {$stepped == 0} {
      break
    }
  }
  foreach item $live {
    lassign $item name master_name targets level sta_inst
    dict set swapped $name [list $master_name [lindex $targets $level] $sta_inst]
  }
  restore_under_guard
  puts [format "leakage_recovery: %d of %d candidates done, %d swapped, setup %.1f ps" $index $total \
    [dict size $swapped] [worst_slack -max -corner $slow_corner]]
}

# Take back swaps that leave hold under its floor at the fast corner
# A slower cell can delay a clock pin's load or raise a flop's hold time.
set restored 0
for {set round 1} {$round <= 5} {incr round} {
  set worst [worst_slack -min -corner $fast_corner]
  if {$worst >= $hold_floor_ps} {
    break
  }
  set count 0
  dict for {name item} $swapped {
    lassign $item master_name new_master sta_inst
    lassign [cell_slacks $sta_inst] setup hold
    if {$hold < $hold_floor_ps} {
      replace_cell $sta_inst $master_name
      dict unset swapped $name
      incr count
    }
  }
  incr restored $count
  puts [format "leakage_recovery: hold round %d restored %d cells, hold %.1f ps" $round $count \
    [worst_slack -min -corner $fast_corner]]
}

# Take back swaps that break a slew or capacitance limit
# A violating pin's own cell and the driver of its net go back.
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
    break
  }
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set count 0
  foreach line [split $report \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words end] ne "(VIOLATED)"} {
      continue
    }
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} [string map {\\ {}} [lindex $words 0]]]]
    if {$pin eq ""} {
      continue
    }
    set owners [list [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend owners [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]]
    }
    foreach name $owners {
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] master_name new_master sta_inst
        replace_cell $sta_inst $master_name
        dict unset swapped $name
        incr count
      }
    }
  }
  puts "leakage_recovery: limit round $round restored $count cells"
}

# Check the guard bands once more after the restores above
restore_under_guard

# Count the swaps by flavour and class
set channel [open $report_dir/swaps.txt w]
dict for {name item} $swapped {
  lassign $item master_name new_master
  puts $channel "$name $master_name $new_master"
  regexp {_(SL|L|R)$} $master_name -> from
  regexp {_(SL|L|R)$} $new_master -> to
  dict incr moves "$from>$to"
}
close $channel
dict for {move count} $moves {
  puts "leakage_recovery: swaps $move $count"
}
puts "leakage_recovery: $restored_for_setup swaps taken back for setup outside their batch"

# Save the database, whose placement and wires are the start's
write_db $report_dir/$design.odb
write_def $report_dir/$design.def
write_verilog $report_dir/$design.v
file copy -force $::env(START_SPEF) $report_dir/$design.spef
puts "saved $report_dir/$design.odb, .def, .v and .spef"

# Figures after the swaps
report_figures recovered
set end_leakage [leakage_table recovered $slow_corner $clock_cells $report_dir/leakage.rpt]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "leakage_recovery: figures setup_ps %.1f hold_ps %.1f leakage_uw %.3f start_leakage_uw %.3f ratio %.3f swapped %d limits %d" \
  [worst_slack -max -corner $slow_corner] [worst_slack -min -corner $fast_corner] $end_leakage $start_leakage \
  [expr {$end_leakage / $start_leakage}] [dict size $swapped] $limit_misses]
if {[worst_slack -max -corner $slow_corner] < min($guard_ps, $start_setup)} {
  error "leakage_recovery: setup under the guard band after the swaps"
}
if {$limit_misses > 0} {
  error "leakage_recovery: $limit_misses slew, capacitance or fanout violations after the swaps"
}
