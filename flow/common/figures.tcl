# Figures of a layout stage

# Return the latency of each register clock pin at one corner, midway between
# early and late, for every register that the clock's rising edge triggers
# Clock gates and lockup latches are not sinks of the tree and are left out.
proc clock_sink_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "clock tree: no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  if {[dict size $latencies] == 0} {
    error "clock tree: $clock reaches no register"
  }
  return $latencies
}

# Print the insertion delay and skew of the tree at every corner
# The lines "clock tree: ..." are the figures that the run records quote.
proc report_clock_tree {stage clock corners report_file} {
  set channel [open $report_file w]
  foreach corner $corners {
    set latencies [clock_sink_latencies $clock $corner]
    set values [dict values $latencies]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "clock tree: %s %s at %s, %d registers, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $stage $clock $corner [llength $values] $least $mean $most [expr {$most - $least}]]
    puts $line
    puts $channel $line
    foreach {pin latency} $latencies {
      if {$latency == $least || $latency == $most} {
        puts $channel [format "  %.1f ps  %s" $latency $pin]
      }
    }
  }
  close $channel
}

# Print the worst slacks of every corner and keep the worst paths
proc report_stage_timing {stage corners report_dir} {
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
      > $report_dir/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
      > $report_dir/hold_$corner.rpt
    puts [format "timing: %s at %s, setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
  puts "timing: $stage, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
    and [sta::max_fanout_violation_count] fanout violations"
}

# Sum the area of the cells that do work, leaving out taps and fillers
proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Extract the routed wires into a SPEF file
# Write the stage's database first, because extraction drops the router's
# patches from the session's copy.
proc extract_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

# Time every corner with the extracted wires
# The kit has one set of extraction rules, so every corner reads the same file.
proc read_routed_parasitics {spef corners} {
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

# Count the markers in a router's report of violations or congestion
proc report_markers {report} {
  if {![file exists $report]} {
    error "router: no report $report"
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Stop where the global route leaves gcell edges over their capacity
# The router writes its congestion report only where edges overflow, and the
# stage's folder starts empty, so a missing report means none.
proc check_overflow {report} {
  set overflow [expr {[file exists $report] ? [report_markers $report] : 0}]
  if {$overflow > 0} {
    error "global route: $overflow gcell edges over capacity, listed in $report"
  }
  puts "check: the global route ends without overflow"
}
