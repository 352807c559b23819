# scan_en settling time

set mode shift
source scripts/flat_timing/load.tcl
set out $::env(OUT)

# Free scan_en and time it from a virtual clock of its own
# The constraints' input delay on scan_en is left in place, because it counts
# from a reference pin and deleting such a delay can crash the timer later.
# An added delay of 0 from the virtual clock times the port with the
# constraints' driving cell and no input delay.
set port [get_ports scan_en]
unset_case_analysis $port
create_clock -name scan_en_source -period 10000
set_input_delay 0 -clock scan_en_source -add_delay $port
puts "scan_en_settle: timing every load of scan_en at $corner"

# Find the latest arrival at each load
# Each load keeps a path for a rise and one for a fall, because the worst
# slack at a pin need not come with the later edge.
set paths [find_timing_paths -from [get_clocks scan_en_source] -path_delay max \
  -group_path_count 2000000 -endpoint_path_count 2 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "scan_en reaches no timed pin"
}
set worst_path {}
set worst -1
set kinds {}
set loads {}
foreach path $paths {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_path $path
  }
  if {![dict exists $loads $name]} {
    set cell [get_cells -of_objects $end]
    dict incr kinds "[get_property $cell ref_name]/[get_property $end lib_pin_name]"
    dict set loads $name $arrival
  } elseif {$arrival > [dict get $loads $name]} {
    dict set loads $name $arrival
  }
}
set handle [open $out/loads_$corner.txt w]
dict for {name arrival} $loads {
  puts $handle [format "%8.1f %s" $arrival $name]
}
close $handle
puts "scan_en_settle: [dict size $loads] loads reached at $corner, by cell and pin"
dict for {kind count} $kinds {
  puts [format "scan_en_settle:   %6d  %s" $count $kind]
}

# List the stages of the worst path
set end [get_property $worst_path endpoint]
puts "scan_en_settle: stages of the worst path"
set previous top
foreach point [get_property $worst_path points] {
  set pin [get_property $point pin]
  set name [get_full_name $pin]
  set side [expr {[regexp {^(u_tile\d+)/} $name -> copy] ? $copy : "top"}]
  if {$side ne $previous} {
    puts "scan_en_settle:   enters $side"
    set previous $side
  }
  if {[get_property $pin is_port]} {
    set master port
  } else {
    set master [get_property [get_cells -of_objects $pin] ref_name]
  }
  if {[get_property $pin is_port] || [get_property $pin direction] eq "output" || $pin eq $end} {
    puts [format "scan_en_settle:   %8.1f ps  %s (%s)" [get_property $point arrival] $name $master]
  }
}
report_checks -from [get_clocks scan_en_source] -to $end -path_delay max -endpoint_path_count 2 \
  -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $out/worst_$corner.rpt

puts [format "scan_en_settle: worst arrival %.3f ns at %s, %d loads reached, at %s" \
  [expr {$worst / 1000.0}] [get_full_name $end] [dict size $loads] $corner]
