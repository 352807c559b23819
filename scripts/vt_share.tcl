# Threshold flavour share of one level

lassign $argv path limit
if {$path eq "" || $limit eq ""} {
  puts "vt_share: FAIL, usage: tclsh vt_share.tcl LAYOUT_OR_NETLIST LIMIT_PERCENT"
  exit 1
}
if {![file readable $path]} {
  puts "vt_share: FAIL, $path cannot be read"
  exit 1
}
puts "vt_share: reading $path"

set counts [dict create R 0 L 0 SL 0]
set physical 0
set others [dict create]
set unparsed {}
set instances 0

# Sort one instance by its master
# Taps, fillers and decaps hold no logic and are left out, and so are macros
# and hardened blocks, which count at their own level.
proc count_master {master} {
  global counts physical others
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> cell flavour]} {
    dict incr others $master
  } elseif {![dict exists $counts $flavour]} {
    return 0
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
  } else {
    dict incr counts $flavour
  }
  return 1
}

set handle [open $path]
if {[string match *.def $path]} {

  # A DEF lists every instance in its COMPONENTS section
  set declared -1
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set inside 1
    } elseif {$inside && [regexp {^END COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      incr instances
      if {![count_master $master]} {
        lappend unparsed $line
      }
    }
  }
  if {$declared != $instances} {
    lappend unparsed "COMPONENTS declares $declared instances, $instances were read"
  }
} else {

  # A structural netlist gives one instance a statement, each starting on its own line
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(|$)} $line -> master name]} {
      continue
    }
    if {[lsearch -exact $keywords $master] >= 0} {
      continue
    }
    incr instances
    if {![count_master $master]} {
      lappend unparsed $line
    }
  }
}
close $handle

# Report the mix
if {[llength $unparsed] > 0} {
  puts "vt_share: FAIL, [llength $unparsed] lines not understood, for example:"
  foreach line [lrange $unparsed 0 4] {
    puts "  $line"
  }
  exit 1
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "vt_share: FAIL, no standard cell found in $path"
  exit 1
}
dict for {master count} $others {
  puts "vt_share: left out $count instances of $master"
}
puts "vt_share: left out $physical taps, fillers and decaps"
foreach flavour {R L SL} name {RVT LVT SLVT} {
  set count [dict get $counts $flavour]
  puts [format "vt_share: %-4s %7d cells  %5.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share <= $limit} {
  puts [format "vt_share: PASS, SLVT is %.1f%% of %d cells, limit %s%%" $share $cells $limit]
  exit 0
}
puts [format "vt_share: FAIL, SLVT is %.1f%% of %d cells, above the limit of %s%%" $share $cells $limit]
exit 1
