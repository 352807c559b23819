# Timing and congestion at placement

source flow/$::env(DESIGN)/setup.tcl
load_stage $design place

# Time the functional mode with ideal clocks, as its constraints set them
set ::clock_tree_built 0
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the worst paths with their stages
set report_dir $::stage_root/$design/place
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/timing_max.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/timing_min.rpt
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set total_negative [total_negative_slack -max]
puts "place: worst paths"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  puts [format "  %8.1f ps  %2d stages  %s -> %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Estimate congestion with a global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt

# Sum the standard-cell area
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "place: figures wns_ps %.1f tns_ps %.1f hold_ps %.1f area_um2 %.1f" \
  [expr {min(0, $worst_setup)}] $total_negative $worst_hold $area]
