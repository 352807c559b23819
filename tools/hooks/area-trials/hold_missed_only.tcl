# Trial hook: release 1.3's settings, and hold repair that pads only the ends
# that miss the margin, not those that meet it narrowly
source tools/hooks/dpa_top-area.tcl
set ::hold_repair_options {-hold_missed_only}
