# Flat timing across the hierarchy

set mode $::env(MODE)
source scripts/flat_timing/load.tcl

# Name the side of a path end: a block copy, or the top
proc path_side {pin} {
  set name [get_full_name $pin]
  set parts [split $name /]
  if {[llength $parts] > 2} {
    return [lindex $parts 0]
  }
  return top
}

# Report the worst paths of one check
set failures 0
set figures {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  dict set figures ${check}_wns_ps $worst
  dict set figures ${check}_tns_ps $total
  set verdict [expr {$worst >= 0 ? "pass" : "FAIL"}]
  if {$worst < 0} {
    incr failures
  }
  puts [format "flat_timing: %-7s %-2s %-5s worst %8.1f ps  total %10.1f ps  %s" $mode $corner $check $worst $total $verdict]

  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [path_side $start]
    set to [path_side $end]
    set crossing [expr {$from ne $to ? "  crosses $from -> $to" : ""}]
    puts [format "flat_timing:   %8.1f ps  %s -> %s%s" [get_property $path slack] \
      [get_full_name $start] [get_full_name $end] $crossing]
  }
  report_checks -path_delay $delay -group_path_count 20 -fields {slew cap} -digits 1 \
    > $::env(OUT)/${mode}_${corner}_$check.rpt
}

set handle [open $::env(OUT)/${mode}_${corner}.txt w]
dict for {name value} $figures {
  puts $handle "$name $value"
}
close $handle

if {$failures > 0} {
  puts "flat_timing: FAIL in $mode at $corner"
} else {
  puts "flat_timing: PASS in $mode at $corner"
}
