# Order the scan chains by clock leaf once the register tree stands
#
# The chains are stitched by location after the first global placement, before
# the tree exists. The tree then clocks neighbouring flops from different
# branches, those behind clock gates among them, and most of the top's hold
# misses were shift paths from one flop's QN to the next one's SI across such
# a skew (runs/area-1.rst). Here each chain segment, the flops of one clock
# between two lockup latches or ports, keeps its first and last flop, and its
# inner flops are grouped by the net that clocks them: the groups follow each
# other in the order in which the stitched chain first reached them, and the
# flops of a group keep their stitched order. A shift path then crosses from
# one leaf to another only where one group ends, and the chains keep their
# ports, lockup latches, lengths and members.

set block [ord::get_db_block]

proc scan_pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
    return scan
  }
  if {[string match DLL* [$master getName]] && $pin eq "D"} {
    return lockup
  }
  if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
    return buffer
  }
  return ""
}

# The scan input or lockup latch that a net reaches, through buffers
proc scan_successor {net} {
  set found {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        switch -- [scan_pin_kind $iterm] {
          scan {
            lappend found [list scan [$iterm getInst]]
          }
          lockup {
            lappend found [list lockup [$iterm getInst]]
          }
          buffer {
            foreach out [[$iterm getInst] getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc flop_output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# Trace each chain from its scan input port into segments of flops
set segments {}
set chain_flops 0
foreach port $scan_in_ports {
  set net [[$block findBTerm $port] getNet]
  set segment {}
  set steps 0
  while 1 {
    set found [lsearch -all -inline -regexp [scan_successor $net] {^(scan|lockup|port) }]
    set scan_next [lsearch -all -inline -index 0 $found scan]
    set other [lsearch -all -inline -index 0 -not $found scan]
    if {[llength $scan_next] + [llength [lsearch -all -inline -index 0 $other lockup]] != 1 &&
        !([llength $scan_next] == 0 && [llength [lsearch -all -inline -index 0 $other port]] > 0)} {
      # A net that reaches a port and nothing else of the chain ends it
      error "scan_reorder: chain from $port branches or breaks after $steps flops: $found"
    }
    if {[llength $scan_next] == 1} {
      set inst [lindex $scan_next 0 1]
      lappend segment $inst
      set net [flop_output_net $inst]
      incr chain_flops
    } elseif {[llength [lsearch -all -inline -index 0 $other lockup]] == 1} {
      lappend segments $segment
      set segment {}
      set latch [lindex [lsearch -all -inline -index 0 $other lockup] 0 1]
      set net [[$latch findITerm Q] getNet]
    } else {
      lappend segments $segment
      break
    }
    if {[incr steps] > 100000} {
      error "scan_reorder: chain from $port does not end"
    }
  }
}

# Regroup the inner flops of each segment by clock net and rewire their scan inputs
set rewired 0
set crossings_before 0
set crossings_after 0
foreach segment $segments {
  if {[llength $segment] < 3} {
    continue
  }
  set clock_of {}
  foreach inst $segment {
    dict set clock_of $inst [[[$inst findITerm CLK] getNet] getName]
  }
  for {set index 1} {$index < [llength $segment]} {incr index} {
    if {[dict get $clock_of [lindex $segment $index]] ne [dict get $clock_of [lindex $segment [expr {$index - 1}]]]} {
      incr crossings_before
    }
  }
  set inner [lrange $segment 1 end-1]
  set groups {}
  foreach inst $inner {
    dict lappend groups [dict get $clock_of $inst] $inst
  }
  set order [list [lindex $segment 0]]
  dict for {clock members} $groups {
    lappend order {*}$members
  }
  lappend order [lindex $segment end]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {[dict get $clock_of $inst] ne [dict get $clock_of [lindex $order [expr {$index - 1}]]]} {
      incr crossings_after
    }
    set source [flop_output_net [lindex $order [expr {$index - 1}]]]
    set si [$inst findITerm SI]
    if {[$si getNet] ne $source} {
      $si disconnect
      $si connect $source
      incr rewired
    }
  }
}

# Take out buffers that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          odb::dbInst_destroy $inst
          incr removed
          set again 1
        }
        break
      }
    }
  }
}
puts [format "scan_reorder: %d flops in %d segments, %d scan inputs rewired, %d buffers left idle and removed, \
clock changes along the chains %d before and %d after" $chain_flops [llength $segments] $rewired $removed \
  $crossings_before $crossings_after]
