# Trial hook: release 1.3's settings, and a register tree that spends no skew on data paths
source tools/hooks/dpa_top-area.tcl
if {$::hook_stage eq "clock"} {
  set ::register_tree_options {-useful_skew 0}
}
