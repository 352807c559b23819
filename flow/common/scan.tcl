# Scan insertion by database edits

# Name the scan twin of a flop, or nothing for a cell that has none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# Add up the cell area that the floorplan must hold once every flop is a scan flop
proc area_with_scan {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Replace every flop by its scan twin and tie its shift enable to the port
# A sequential cell without a twin stops the run, because the chains would miss it.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      error "no scan twin for [$inst getName] ([$master getName])"
    }

    # keep the flop's name on the new cell
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# List the scan flops with their location and clock
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set location [$inst getLocation]
    set clock_pin [get_pins -quiet [$inst getName]/CLK]
    set clocks [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
    lappend flops [list $inst [lindex $location 0] [lindex $location 1] [join $clocks ,]]
  }
  return $flops
}

# Order a chain's flops as a snake: up the west half and down the east half
proc snake_order {flops row_pitch} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    set row [expr {int([lindex $flop 2] / $row_pitch)}]
    if {[lindex $flop 1] < $middle} {
      lappend west [list $row [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}] $flop]
    } else {
      lappend east [list [expr {-$row}] [expr {$row % 2 ? [lindex $flop 1] : -[lindex $flop 1]}] $flop]
    }
  }
  set order {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real $west]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real $east]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Connect an input port's net to a pin, making the net if the port has none
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_net"]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a net, removing the constant that held it
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $net
}

# Stitch the scan flops into chains by location
# Flops are shared out west to east in equal counts, one chain a column. Within a
# chain each clock gets its own segment, and a low-transparent latch on the
# launching clock sits between segments so that shift holds across the skew.
proc stitch_scan_chains {in_ports out_ports sync_patterns lockup_master} {
  set block [ord::get_db_block]
  set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set flops [lsort -real -index 1 [scan_flops]]
  set chain_count [llength $in_ports]
  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered [snake_order $members $row_pitch]

    # group by clock, keeping the snake order inside each group
    # The chain ends on the clock that holds most of its flops, which times the
    # scan outputs. A chain that ended on another clock would cross domains at
    # its output port.
    set clocks [lsort -unique [lmap flop $ordered {lindex $flop 3}]]
    set segments {}
    foreach clock $clocks {
      lappend segments [lsearch -all -inline -index 3 $ordered $clock]
    }
    set segments [lsort -command {apply {{first second} {expr {[llength $first] - [llength $second]}}}} $segments]

    # end on a flop that is not in a synchronizer
    set last_segment [lindex $segments end]
    set end_index -1
    for {set index [expr {[llength $last_segment] - 1}]} {$index >= 0} {incr index -1} {
      set name [string map {\\ {}} [[lindex $last_segment $index 0] getName]]
      set in_sync 0
      foreach pattern $sync_patterns {
        if {[string match $pattern $name]} {
          set in_sync 1
        }
      }
      if {!$in_sync} {
        set end_index $index
        break
      }
    }
    if {$end_index < 0} {
      error "scan chain $chain has only synchronizer flops in its last segment"
    }
    set last_flop [lindex $last_segment $end_index]
    set last_segment [lreplace $last_segment $end_index $end_index]
    lappend last_segment $last_flop
    lset segments end $last_segment

    # wire the chain
    set previous_net [port_net [lindex $in_ports $chain]]
    set lockups 0
    set length 0
    foreach segment $segments {
      if {$length > 0} {
        set launch [lindex $previous_flop 0]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] \
          "scan_lockup_${chain}_$lockups"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $previous_net
        set next_flop [lindex $segment 0 0]
        $latch setLocation {*}[$next_flop getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      foreach flop $segment {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
          set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $previous_net
        }
        set previous_flop $flop
        incr length
      }
    }
    drive_port [lindex $out_ports $chain] $previous_net
    puts "scan: chain $chain from [lindex $in_ports $chain] to [lindex $out_ports $chain],\
      $length flops, [llength $segments] clocks, $lockups lockup latches"
  }
}
