# Top timing ECO

source flow/dpa_top/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
source flow/dpa_top/tree_figures.tcl
load_stage $design route
set_dont_use $dont_use_cells
set report_dir $::stage_root/$design/eco
set block [ord::get_db_block]

# Time the routed wires at both corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
read_routed_parasitics $::stage_root/$design/route/$design.spef $corners
stage_hook eco
report_stage_timing routed $corners $report_dir
report_block_clock routed $corners $report_dir/block_routed.rpt

# List what the routed timing misses
# Hold counts as missed below the repair's margin, since sign-off extracts the
# wires afresh and a few ps can go either way.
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
  puts "eco: the routed top misses nothing, so the routed database stands"
  foreach suffix {odb def v spef} {
    file copy -force $::stage_root/$design/route/$design.$suffix $report_dir/$design.$suffix
  }
  exit
}
puts "eco: repairing [join $misses {, }]"

# Note every instance's master and every signal net's pins
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc net_ends {} {
  set ends {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set ends [$net getName] [lsort $pins]
  }
  return $ends
}
set masters_before [cell_masters]
set ends_before [net_ends]

# Repair inside one incremental round of the global router
# Electrical repair runs only where the routed timing finds a slew, capacitance
# or fanout miss. Run on a clean routed top, it buffered long wires of the APB
# read path with small RVT buffers and took 116 ps from that crossing.
global_route -start_incremental
if {"slew, capacitance or fanout" in $misses} {
  repair_design
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_connect

# Legalize the new and resized cells, holding every other cell in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed, and route those again
set rerouted 0
dict for {name pins} [net_ends] {
  if {[dict exists $ends_before $name] && [dict get $ends_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_overflow $report_dir/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set violations [report_markers $report_dir/drc.rpt]
puts "eco: $violations violations left by the detailed router"
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
  error "eco: antenna violations on the routed wires"
}

# Save the repaired database ahead of extraction
check_supplies 1
save_stage $design eco

# Time the repaired wires
extract_routed_parasitics $report_dir/$design.spef
read_routed_parasitics $report_dir/$design.spef $corners
report_clock_tree eco clk $corners $report_dir/tree.rpt
report_block_clock eco $corners $report_dir/block.rpt
report_stage_timing eco $corners $report_dir
puts [format "eco: figures wns_ps %.1f tns_ps %.1f hold_ps %.1f drc %d area_um2 %.1f" \
  [expr {min(0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min] $violations [logic_area]]
if {$violations > 0} {
  error "eco: $violations violations left, listed in $report_dir/drc.rpt"
}
