# Cell groups by register name and logic cone

# Collect the combinational cells in the fan-in of a set of cells, up to registers
proc fanin_cone {sinks} {
  set cone [dict create]
  set front $sinks
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[[$source getMaster] isSequential] || [$source isBlock] || [dict exists $cone $source]} {
            continue
          }
          dict set cone $source 1
          lappend next $source
        }
      }
    }
    set front $next
  }
  return $cone
}

# Give each cell the index of the group it belongs to alone
# A group takes the registers whose names match its pattern and the logic that
# feeds them and nothing else. Other registers, the logic before outputs and
# blocks, and logic shared by groups are left out of the result.
proc group_cells {patterns} {
  set block [ord::get_db_block]
  set owner [dict create]
  set registers [dict create]
  set outside {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }

    # match the name as written in the netlist, without the database's escapes
    set name [string map {\\ {}} [$inst getName]]
    set group -1
    for {set index 0} {$index < [llength $patterns]} {incr index} {
      if {[string match [lindex $patterns $index] $name]} {
        set group $index
      }
    }
    if {$group < 0} {
      lappend outside $inst
    } else {
      dict set owner $inst $group
      dict lappend registers $group $inst
    }
  }

  # mark what feeds registers, outputs and blocks outside the groups
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outside [$iterm getInst]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend outside $inst
    }
  }
  set shared [fanin_cone $outside]
  foreach inst $outside {
    if {![[$inst getMaster] isSequential] && ![$inst isBlock]} {
      dict set shared $inst 1
    }
  }

  for {set index 0} {$index < [llength $patterns]} {incr index} {
    if {![dict exists $registers $index]} {
      error "no registers match [lindex $patterns $index]"
    }
    dict for {inst _} [fanin_cone [dict get $registers $index]] {
      if {[dict exists $shared $inst]} {
        continue
      }
      if {[dict exists $owner $inst] && [dict get $owner $inst] != $index} {
        dict unset owner $inst
        dict set shared $inst 1
      } else {
        dict set owner $inst $index
      }
    }
  }
  return $owner
}

# Add up the area of a group's cells
proc group_area {owner index} {
  set area 0.0
  dict for {inst group} $owner {
    if {$group == $index} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}
