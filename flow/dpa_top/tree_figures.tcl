# Clock figures of the block with its tiles

# Read the tile's own insertion delay from its Liberty view
# The view gives the shortest and longest clock path inside the tile as tables
# over the slew at its clock pin; the result is interpolated at that slew.
proc tile_insertion {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("?clk"?\)\s*\{(.*)} $text -> clock_pin]} {
    error "clock: no clock pin in $lib_file"
  }
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set table_pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $table_pattern $clock_pin -> template values]} {
      error "clock: no $kind in $lib_file"
    }
    set index_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $index_pattern $text -> index]} {
      error "clock: no template $template in $lib_file"
    }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, double($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Collect the register arrivals of the top and of each tile at one corner
# A tile's registers are reached at its pin's arrival plus its own insertion
# delay. Arrivals are midway between early and late, as in the stage reports.
proc clock_groups {corner} {
  global tile_master tile_views clock_port
  set groups [dict create]
  dict for {pin latency} [clock_sink_latencies $clock_port $corner] {
    set cell [get_cells -of_objects [get_pins $pin]]
    if {[get_property $cell ref_name] eq $tile_master} {
      set slew [get_property [get_pins $pin] slew_max_rise]
      lassign [tile_insertion $tile_views/${tile_master}_$corner.lib $slew] least most
      dict set groups [get_full_name $cell] [list [expr {$latency + $least}] [expr {$latency + $most}] $latency]
    } else {
      dict lappend groups top $latency
    }
  }
  return $groups
}

# Give the spread of the top's registers and that of all tile registers
proc clock_spreads {corner} {
  set groups [clock_groups $corner]
  set top [dict get $groups top]
  set tiles {}
  dict for {group values} $groups {
    if {$group ne "top"} {
      lappend tiles {*}[lrange $values 0 1]
    }
  }
  return [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
    [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
}

# Report insertion and skew of every tile, the top's own registers and the block
proc report_block_clock {stage corners report_file} {
  global clock_port
  set channel [open $report_file w]
  foreach corner $corners {
    set groups [clock_groups $corner]
    lassign [clock_spreads $corner] top_least top_most tile_least tile_most
    set lines [list [list block [expr {min($top_least, $tile_least)}] [expr {max($top_most, $tile_most)}] ""] \
      [list top $top_least $top_most ""]]
    foreach group [lsort -dictionary [dict keys $groups]] {
      if {$group ne "top"} {
        lassign [dict get $groups $group] least most pin
        lappend lines [list $group $least $most [format ", pin %.1f ps" $pin]]
      }
    }
    foreach entry $lines {
      lassign $entry group least most extra
      set line [format "clock tree: %s %s at %s, %-7s insertion %.1f to %.1f ps, skew %.1f ps%s" \
        $stage $clock_port $corner $group $least $most [expr {$most - $least}] $extra]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
