# Floorplan and scan checks

# The stage is floorplan (utilization as planned) or place (the rest, on the placed design).
set design $::env(DESIGN)
set stage $::env(CHECK_STAGE)
source flow/$design/setup.tcl
set frozen_width $die_width
set frozen_height $die_height
if {[info exists band_low]} {
  set frozen_band_low $band_low
}
set def build/$design/$stage/$design.def
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
}
puts "check_floorplan: $design at $stage from $def"
read_def $def
set block [ord::get_db_block]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr failures
  }
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc is_tap {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Utilization as the plan defines it
if {$stage eq "floorplan"} {
  if {$design eq "dpa_tile"} {
    set area 0.0
    foreach inst [$block getInsts] {
      if {![is_tap $inst]} {
        set area [expr {$area + [cell_area $inst]}]
      }
    }
    set core [$block getCoreArea]
    set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
    puts [format "check_floorplan: note  standard cells fill %.1f%% of the core (58%% when the outline was frozen)" \
      $utilization]
  } else {
    set rows [$block getRows]
    set band_low 1e9
    set band_high 0
    foreach row $rows {
      set box [$row getBBox]
      set band_low [expr {min($band_low, [microns [$box yMin]])}]
      set band_high [expr {max($band_high, [microns [$box yMax]])}]
    }
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq $tile_master || [is_tap $inst]} {
        continue
      }
      if {[$inst isBlock]} {
        set area [expr {$area + ([microns [$master getWidth]] + 2 * $sram_halo) * \
          ([microns [$master getHeight]] + 2 * $sram_halo)}]
      } else {
        set area [expr {$area + [cell_area $inst]}]
      }
    }
    set utilization [expr {100 * $area / ($die_width * ($band_high - $band_low))}]
    result [expr {abs($utilization - 46) <= 5}] \
      [format "own cells and SRAMs with halos fill %.1f%% of the band (46%% planned, 5 points allowed)" $utilization]
    result [expr {abs($band_low - $frozen_band_low) < 1e-3 && abs($band_high - $band_low - $band_height) < 1e-3}] \
      [format "band from y %.3f to %.3f um (frozen %.3f to %.3f)" $band_low $band_high \
        $frozen_band_low [expr {$frozen_band_low + $band_height}]]
  }
}

# Frozen outline
proc same_um {a b} {
  return [expr {abs($a - $b) < 1e-3}]
}
set die_box [list [microns [$die xMin]] [microns [$die yMin]] $die_width $die_height]
result [expr {[same_um [lindex $die_box 0] 0] && [same_um [lindex $die_box 1] 0] &&
  [same_um $die_width $frozen_width] && [same_um $die_height $frozen_height]}] \
  [format "die %.3f x %.3f um at (%.3f, %.3f) (frozen %.3f x %.3f um at the origin), %.2f:1, %.1f um2" \
    $die_width $die_height {*}[lrange $die_box 0 1] $frozen_width $frozen_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
if {$design eq "dpa_tile"} {
  set core [$block getCoreArea]
  set built_core [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $dbu}]
  set same 1
  foreach built $built_core frozen $core_box {
    set same [expr {$same && [same_um $built $frozen]}]
  }
  result $same "core [join [lmap value $built_core {format %.3f $value}]] um (frozen [join $core_box])"
} else {
  set off {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    regexp $tile_pattern [$inst getName] -> index
    set column [expr {$index % 4}]
    set x [expr {$margin_x + $column * ([lindex $tile_size 0] + $tile_channel)}]
    set y [expr {$index < 4 ? $frozen_band_low + $band_height : $margin_y}]
    set box [$inst getBBox]
    set built [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box getDX]] [microns [$box getDY]]]
    set wanted [list $x $y {*}$tile_size]
    foreach a $built b $wanted {
      if {![same_um $a $b]} {
        lappend off [format "%s at (%.3f, %.3f) %.3f x %.3f, (%.3f, %.3f) %.3f x %.3f frozen" \
          [$inst getName] {*}$built {*}$wanted]
        break
      }
    }
  }
  result [expr {[llength $off] == 0}] [format "tiles at the frozen places: %.3f um margins west and east, %.3f um south and north, %.3f um channels" \
    $margin_x $margin_y $tile_channel]
  foreach entry $off {
    puts "  tile: $entry"
  }
}

# Routing layers of the flow's settings
set top_layer [lindex [split $signal_layers -] 1]
set expected_layer [expr {$design eq "dpa_tile" ? "M5" : "M7"}]
result [expr {$top_layer eq $expected_layer}] "signals route up to $top_layer (the plan's $expected_layer)"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > [string range $top_layer 1 end]} {
        result 0 "pin [$bterm getName] lies on $layer, above $top_layer"
      }
    }
  }
}

# Pin sides
proc pin_edges {bterm} {
  global die_width die_height
  set edges {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == 0} { lappend edges south }
    if {[microns [$box yMax]] == $die_height} { lappend edges north }
    if {[$box xMin] == 0} { lappend edges west }
    if {[microns [$box xMax]] == $die_width} { lappend edges east }
  }
  return $edges
}

proc port_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set edges [pin_edges $bterm]
  if {$design eq "dpa_tile"} {
    set wanted north
  } elseif {$name eq $clock_port} {
    continue
  } elseif {[port_matches $name $east_ports]} {
    set wanted east
  } else {
    set wanted west
  }
  if {[llength $edges] == 0 || [lsearch -exact $edges $wanted] < 0} {
    lappend misplaced "$name ($wanted wanted, [expr {[llength $edges] ? [join $edges] : "inside"}] found)"
  }
}
result [expr {[llength $misplaced] == 0}] \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their planned edge"
foreach entry [lrange $misplaced 0 9] {
  puts "  misplaced: $entry"
}

set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set clock_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
lassign $clock_pin_location clock_x_frozen clock_y_frozen
result [expr {abs($clock_x - $clock_x_frozen) <= 1 && abs($clock_y - $clock_y_frozen) <= 1}] \
  [format "clock pin at (%.3f, %.3f) um (frozen at (%.3f, %.3f))" $clock_x $clock_y $clock_x_frozen $clock_y_frozen]

# Keep-outs and macro orientations
if {$design eq "dpa_tile"} {
  set regions [$block getRegions]
  result [expr {[llength $regions] == $lane_count}] "[llength $regions] lane regions for $lane_count lanes"
} else {
  set center [expr {$die_width / 2}]
  set wrong {}
  set blocked {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$master eq $tile_master} {
      regexp $tile_pattern $name -> index
      set wanted [expr {$index < 4 ? "MX" : "R0"}]
      set halo 0.0
    } else {
      set middle [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$master eq $b_sram_master} {
        set wanted [expr {$middle < $center ? "MY" : "R0"}]
      } elseif {$master eq $a_sram_master} {
        set wanted R0
      } else {
        set wanted MY
      }
      set halo $sram_halo
    }
    if {$orient ne $wanted} {
      lappend wrong "$name $orient ($wanted wanted)"
    }

    # no row may reach into the macro or its halo
    set x0 [expr {[$box xMin] - $halo * 1000}]
    set x1 [expr {[$box xMax] + $halo * 1000}]
    set y0 [expr {[$box yMin] - $halo * 1000}]
    set y1 [expr {[$box yMax] + $halo * 1000}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
        lappend blocked $name
        break
      }
    }
  }
  result [expr {[llength $wrong] == 0}] "macros face as planned: tiles FS in the north row and N in the south, SRAM pins towards their logic"
  foreach entry $wrong {
    puts "  orientation: $entry"
  }
  result [expr {[llength $blocked] == 0}] "no placement row reaches into a macro or its ${sram_halo} um halo"
  foreach entry $blocked {
    puts "  halo: $entry"
  }
}

# Scan chains, traced from each input port to its output port
# Repair may have put buffers on the chain's nets, so the trace walks through
# buffers and inverters to the next scan input.
proc next_link {net out_net visited_name} {
  upvar $visited_name visited
  set front [list $net]
  set seen [dict create]
  while {[llength $front] > 0} {
    set next_front {}
    foreach current $front {
      if {$current eq $out_net} {
        return [list port $current]
      }
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && ![dict exists $visited $inst]} {
          return [list flop $inst]
        }
        if {$pin eq "D" && [string match "scan_lockup*" [$inst getName]]} {
          lappend next_front [[$inst findITerm Q] getNet]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] && ![dict exists $seen $inst]} {
          dict set seen $inst 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next_front [$output getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return [list end NULL]
}

if {$stage eq "place"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set traced 0
  set visited [dict create]
  foreach in_port $scan_in_ports out_port $scan_out_ports {
    set net [[$block findBTerm $in_port] getNet]
    set out_net [[$block findBTerm $out_port] getNet]
    set length 0
    set reached 0
    while {$length <= $scan_flops} {
      lassign [next_link $net $out_net visited] kind found
      if {$kind eq "port"} {
        set reached 1
        break
      }
      if {$kind ne "flop"} {
        break
      }
      dict set visited $found 1
      incr length
      set net [[$found findITerm QN] getNet]
    }
    result $reached "chain $in_port to $out_port holds $length flops"
    incr traced $length
  }
  result [expr {$traced == $scan_flops && [llength $scan_in_ports] == 4}] \
    "[llength $scan_in_ports] chains hold $traced of $scan_flops scan flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
