# Clock insertion delay and skew

set insertion_limit $::env(INSERTION_LIMIT_PS)
set tile_limit $::env(TILE_SKEW_LIMIT_PS)
set block_limit $::env(BLOCK_SKEW_LIMIT_PS)
source scripts/flat_timing/load.tcl

# Measure the tree alone
# The constraints' 5% derate is a margin on paths. Left in, it would stretch
# every arrival and count as skew between the early and late sides.
unset_timing_derate

# Name the group of a register clock pin: the block copy that holds it, or the level itself
set flat [expr {![info exists ::env(DATABASE)]}]
set level [[ord::get_db_block] getName]
proc sink_group {pin_name} {
  global flat blocks level
  set parts [split $pin_name /]
  if {$flat && [llength $parts] > 2 && [dict exists $blocks [lindex $parts 0]]} {
    return [lindex $parts 0]
  }
  return $level
}

set blocks {}
if {$flat} {
  foreach copy $block_copies {
    dict set blocks $copy 1
  }
}

# Collect the arrivals at every register and SRAM clock pin
set arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list [sink_group $name] $early $late $name]
  }
}
if {[dict size $arrivals] == 0} {
  puts "clock_report: FAIL, no register clock pin carries a clock"
  exit 1
}

# Report a group of sinks and judge it
set failures 0
proc report_group {clock group sinks skew_limit} {
  global insertion_limit corner failures
  set early [lsort -real -index 1 $sinks]
  set late [lsort -real -index 2 $sinks]
  set first [lindex $early 0]
  set last [lindex $late end]
  set insertion [lindex $last 2]
  set skew [expr {$insertion - [lindex $first 1]}]
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set ok [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "clock_report: %-3s %-5s %-9s %6d sinks  earliest %6.1f  mean %6.1f  latest %6.1f  skew %5.1f of %s  %s" \
    $corner $clock $group [llength $sinks] [lindex $first 1] $mean $insertion $skew $skew_limit \
    [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    puts "clock_report:   earliest [lindex $first 3], latest [lindex $last 3]"
  }
  return [list $insertion $skew]
}

puts "clock_report: $level at $corner, arrivals in ps without derates, insertion limit $insertion_limit ps"
set summary {}
dict for {clock sinks} $arrivals {

  # every block copy against the tile's limit, the top's own registers and the whole block against the block's
  set groups {}
  foreach sink $sinks {
    dict lappend groups [lindex $sink 0] $sink
  }
  foreach group [lsort [dict keys $groups]] {
    set limit [expr {$flat && ![dict exists $blocks $group] ? $block_limit : $tile_limit}]
    lassign [report_group $clock $group [dict get $groups $group] $limit] insertion skew
    lappend summary "$corner $clock $group $insertion $skew"
  }
  if {$flat} {
    lassign [report_group $clock block $sinks $block_limit] insertion skew
    lappend summary "$corner $clock block $insertion $skew"

    # the tile clock pins, whose spread the plan holds to 20 ps
    set pins {}
    dict for {inst present} $blocks {
      set pin [get_pins -quiet $inst/$clock]
      if {$pin ne ""} {
        lappend pins [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $pins] > 0} {
      set pins [lsort -real $pins]
      puts [format "clock_report: %-3s %-5s tile pins %d, arrivals %.1f to %.1f, spread %.1f" \
        $corner $clock [llength $pins] [lindex $pins 0] [lindex $pins end] [expr {[lindex $pins end] - [lindex $pins 0]}]]
    }
  }
}

if {$unclocked > 0} {
  incr failures
  puts "clock_report: FAIL, $unclocked register clock pins carry no clock"
}
set handle [open $::env(OUT)/clock_$corner.txt w]
puts $handle [join $summary \n]
close $handle
if {$failures > 0} {
  puts "clock_report: FAIL at $corner, $failures groups beyond their limits"
} else {
  puts "clock_report: PASS at $corner"
}
