# Checks that stop the flow

# Read the constraints and stop on any that match nothing
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set faults [regexp -all -line {^\[WARNING STA-} $messages]
  if {$faults > 0} {
    error "constraints: $faults warnings while reading $sdc, such as a constraint that matches nothing"
  }
  puts "check: constraints read from $sdc without warnings"
}

# Stop on endpoints that no constraint times
# check_setup leaves out path delays, so an endpoint that it lists but that a
# set_max_delay bounds, such as a reset synchronizer's first stage, counts as timed.
proc check_endpoints {} {
  with_output_to_variable messages { check_setup -unconstrained_endpoints -verbose }
  set untimed {}
  set listed 0
  foreach line [split [string trim $messages] \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> listed]} {
      continue
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports $name]
      }
      set slack [get_property $object slack_max]
      if {![string is double -strict $slack] || abs($slack) >= 1e29} {
        lappend untimed $name
      }
    } elseif {$line ne ""} {
      error "endpoints: unread line from check_setup: $line"
    }
  }
  foreach name $untimed {
    puts "endpoint: $name is not timed"
  }
  if {[llength $untimed] > 0} {
    error "endpoints: [llength $untimed] unconstrained"
  }
  puts "check: every endpoint is constrained ([expr {$listed - [llength $untimed]}] by path delays alone)"
}

# Stop on a cell whose supply pin is on no net, or a supply net that is broken
# Before legalization the cells do not touch the rails yet, so only the grid's own
# shapes and pins are checked then.
proc check_supplies {legal} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      error "supplies: $net grid is broken: $message"
    }
  }
  puts "check: every supply pin is connected and both grids are whole"
}

# Stop on a macro that is unplaced, off the grid, outside the core or on another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} {
      puts "macro: $name is not fixed"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro: $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro: $name lies outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "macros: $faults faults"
  }
  puts "check: [llength $macros] macros placed legally"
}
