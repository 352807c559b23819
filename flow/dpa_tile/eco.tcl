# Tile timing ECO

source flow/dpa_tile/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
load_stage $design route
set_dont_use $dont_use_cells
set report_dir $::stage_root/$design/eco

# Time the routed wires at both corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
read_routed_parasitics $::stage_root/$design/route/$design.spef $corners
report_stage_timing routed $corners $report_dir

# Find what the routed timing misses
set misses {}
foreach corner $corners {
  if {[worst_slack -max -corner $corner] < 0} {
    lappend misses "setup at $corner"
  }
  if {[worst_slack -min -corner $corner] < $hold_margin} {
    lappend misses "hold margin at $corner"
  }
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  lappend misses "slew, capacitance or fanout"
}

# Keep the routed database where nothing misses
if {[llength $misses] == 0} {
  puts "eco: the routed tile misses nothing, so the database is kept as routed"
  foreach suffix {odb def v spef} {
    file copy -force $::stage_root/$design/route/$design.$suffix $report_dir/$design.$suffix
  }
  exit
}
puts "eco: repairing [join $misses {, }]"

# Record each signal net's pins with the master and place of their cells
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair in one incremental round of the global router
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize new and resized cells, holding the others where they stand
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed, and route those nets again
set changed 0
dict for {name ends} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $ends} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_overflow $report_dir/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set violations [report_markers $report_dir/drc.rpt]
puts "eco: $violations violations left by the detailed router"

# Save the repaired database ahead of extraction
check_supplies 1
save_stage $design eco

# Time the repaired wires
extract_routed_parasitics $report_dir/$design.spef
read_routed_parasitics $report_dir/$design.spef $corners
report_clock_tree eco clk $corners $report_dir/tree.rpt
report_stage_timing eco $corners $report_dir
puts [format "eco: figures wns_ps %.1f tns_ps %.1f hold_ps %.1f drc %d area_um2 %.1f" \
  [expr {min(0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min] $violations [logic_area]]

# Stop on violations only now, so that the database and reports are kept
if {$violations > 0} {
  error "eco: $violations violations left, listed in $report_dir/drc.rpt"
}
