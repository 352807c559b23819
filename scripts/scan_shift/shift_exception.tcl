# Ends of the paths that shift leaves untimed

# Shift mode leaves the paths from pclk flops into clk untimed, because they
# end at pins that shift does not use. Capture mode times the same paths, so
# every end is listed here from the capture constraints (SDC) and checked.
source scripts/flat_timing/load.tcl

# Name the cell and pin at a path end
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} port
  return "$master/$port"
}

# Ends that shift does not use while scan_en is high
set unused_ends {
  {SDFH*_ASAP7_75t_* D}
  {ICGx*_ASAP7_75t_* ENA}
  {fakeram7_128x64 *}
}

# List the paths from every pclk flop into clk
set starts [all_registers -clock pclk -edge_triggered]
puts "shift_exception: [llength $starts] pclk flops"
set paths [find_timing_paths -from $starts -to [get_clocks clk] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "shift_exception: [llength $paths] ends in clk"

# Check every end
set kinds {}
set wrong 0
foreach path $paths {
  set end [get_property $path endpoint]
  set kind [end_kind $end]
  set unused 0
  foreach pattern $unused_ends {
    lassign $pattern master port
    if {[string match "$master/$port" $kind]} {
      set unused 1
    }
  }
  dict incr kinds "$kind [expr {$unused ? {not used in shift} : {USED IN SHIFT}}]"
  if {!$unused} {
    incr wrong
    puts "shift_exception: used in shift: [get_full_name [get_property $path startpoint]] -> [get_full_name $end]"
  }
}
dict for {kind count} $kinds {
  puts [format "shift_exception: %6d ends at %s" $count $kind]
}

# Give the verdict
if {[llength $paths] == 0} {
  puts "shift_exception: FAIL, no path from a pclk flop into clk was found"
} elseif {$wrong > 0} {
  puts "shift_exception: FAIL, $wrong ends are used in shift"
} else {
  puts "shift_exception: PASS, [llength $paths] ends, none used in shift"
}
