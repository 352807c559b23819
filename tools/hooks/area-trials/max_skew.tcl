# Trial hook: release 1.3's settings, and the register tree bounded to 20 ps of skew
source tools/hooks/dpa_top-area.tcl
if {$::hook_stage eq "clock"} {
  set ::register_tree_options {-max_skew 20}
}
