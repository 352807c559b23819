# Hold paths of the top before hold repair, by kind of endpoint
#
# Reads a stage with the clock tree built (HOLD_STAGE), times it at FF with the
# flow's constraints on placement estimates, and sorts every endpoint under
# the repair's hold margin by the kind of its path: scan shift (into a scan
# input), register to register, into an SRAM, into a tile, or from a port or
# tile. For each kind it prints the count, the median and worst slack, the
# median clock skew (capture less launch latency, after the pessimism removal)
# and how many paths have a skew of 20 ps or more.

source flow/$::env(DESIGN)/setup.tcl
source flow/common/checks.tcl
load_stage $design $::env(HOLD_STAGE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement
set corner $::env(HOLD_CORNER)
set margin $::env(HOLD_MARGIN_PS)

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0
  }
  return [lindex $sorted [expr {$count / 2}]]
}

proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match dpa_tile* $cell]} {
    return tile
  }
  if {[string match fakeram* $cell]} {
    return sram
  }
  if {[regexp {/SI$} $name]} {
    return scan_in
  }
  return reg
}

set kinds {}
foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set path [$path_end path]
  set start [pin_kind [get_property $path_end startpoint]]
  set end [pin_kind [get_property $path_end endpoint]]
  set kind "$start -> $end"
  set slack [get_property $path_end slack]
  # The timer gives the skew as launch less capture latency, in seconds
  set skew [expr {-1e12 * [$path_end clk_skew]}]
  dict lappend kinds $kind [list $slack $skew]
}
puts [format "hold_paths: endpoints under %s ps at %s before hold repair" $margin $corner]
puts [format "hold_paths: %-22s %6s %9s %9s %9s %9s" kind count worst median skew {skew>=20}]
dict for {kind rows} $kinds {
  puts [format "hold_paths: %-22s %6d %9.1f %9.1f %9.1f %9d" $kind [llength $rows] \
    [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] [median [lmap row $rows {lindex $row 0}]] \
    [median [lmap row $rows {lindex $row 1}]] [llength [lmap row $rows {expr {[lindex $row 1] >= 20 ? 1 : [continue]}}]]]
}
