# Shift paths between clk and pclk

set mode shift
source scripts/flat_timing/load.tcl
set out $::env(OUT)
file mkdir $out

# Name the cell and pin at a path end
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} port
  return "[get_property $cell ref_name]/$port"
}

# Time every path between the two clocks, both ways
set failures 0
foreach {from to} {clk pclk pclk clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set name ${from}_${to}_${check}_$corner
    set kinds {}
    set negative 0
    set handle [open $out/$name.txt w]
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set slack [get_property $path slack]
      set kind "[pin_kind $start] -> [pin_kind $end]"
      if {![dict exists $kinds $kind]} {
        dict set kinds $kind [list 0 0 $slack]
      }
      lassign [dict get $kinds $kind] count failing worst
      incr count
      if {$slack < 0} {
        incr failing
        incr negative
      }
      dict set kinds $kind [list $count $failing [expr {min($worst, $slack)}]]
      puts $handle [format "%9.1f %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
    }
    close $handle

    if {[llength $paths] == 0} {
      puts [format "shift_crossings: %-4s -> %-4s %-5s at %s  no paths" $from $to $check $corner]
      continue
    }
    set verdict [expr {$negative == 0 ? "pass" : "FAIL on $negative"}]
    if {$negative > 0} {
      incr failures
    }
    puts [format "shift_crossings: %-4s -> %-4s %-5s at %s  worst %8.1f ps  %5d endpoints  %s" \
      $from $to $check $corner [get_property [lindex $paths 0] slack] [llength $paths] $verdict]
    dict for {kind figures} $kinds {
      lassign $figures count failing worst
      puts [format "shift_crossings:   %5d endpoints, %5d failing, worst %8.1f ps  %s" $count $failing $worst $kind]
    }
    foreach path [lrange $paths 0 4] {
      puts [format "shift_crossings:   %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }

    # Keep the worst paths stage by stage
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 5 \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/$name.rpt
  }
}

if {$failures > 0} {
  puts "shift_crossings: FAIL at $corner"
} else {
  puts "shift_crossings: PASS at $corner"
}
