# Top cells on flat paths under the guard band

# The top's own session times its ports against budgets that count from the
# mean clock arrival at the top's registers. Flat timing counts them from the
# mean over every register of the block, the tiles' included, which lies about
# 50 ps earlier, so that paths to the output ports have less slack flat than
# in the top's session. This session loads the block flat as the tile's flat
# step does (which also lists the tile cells under the guard band in
# FLAT_LIST), and then lists the top cells on each flat path under the guard
# band in TOP_FLAT_LIST.
source flow/recovery/flat_paths.tcl

set top_cells {}
set top_endpoints 0
foreach path_end [find_timing_paths -path_delay max -slack_max $guard_ps -group_path_count 100000 \
    -endpoint_path_count 1] {
  incr top_endpoints
  foreach pin [[$path_end path] pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![regexp {^u_tile\d+/} $name] && [regexp {^([^/]+)/[^/]+$} $name -> cell]} {
      dict set top_cells $cell 1
    }
  }
}
set channel [open $::env(TOP_FLAT_LIST) w]
# One name a line, each ended, so that lists can be concatenated
foreach cell [lsort [dict keys $top_cells]] {
  puts $channel $cell
}
close $channel
puts [format "flat_top_paths: worst %.1f ps, %d endpoints under %s ps, %d top cells on their paths" \
  $worst $top_endpoints $guard_ps [dict size $top_cells]]
