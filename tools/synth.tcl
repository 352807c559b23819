# gatesyn synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synthesis of $top into $out"

# Read the cell and macro libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Name the sources
# The top file is read, and every other module is found by its file name in
# the RTL folder, so that a level reads only the modules that it instantiates.
set options [list -top $top -library_dir $::env(SYNTH_RTL_DIR)]
foreach parameter $::env(SYNTH_PARAMS) {
    lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options [file join $::env(SYNTH_RTL_DIR) $top.v]

# Keep every register of the RTL under its own name and polarity
# Sign-off pairs registers with the RTL by name, and the scan chains need
# every flop, also those that are constant or equal to another from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the modules as groups of cells, for counts by module
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Keep the hand-placed clock gates, also those that are always enabled
set gates {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == true" *] {
    if {[get_property $cell ref_name] eq $::env(SYNTH_CLOCK_GATE)} {
        lappend gates $cell
    }
}
puts "clock gates kept: [llength $gates]"
if {$::env(SYNTH_NEED_GATES) && ![llength $gates]} {
    error "no instance of $::env(SYNTH_CLOCK_GATE) found in $top"
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Synthesize
# Register-to-register paths get 5% more delay than the layout's derates, so
# that what placement and repair lose leaves the clock met. At this size high
# effort came out smaller as well as faster than medium.
set_layout_estimate -figures {derate 0.05}
file mkdir $out
synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells and their area, by top-level instance
# Cells of the level's own module are counted under the name "top". Macros
# and black boxes are no cells of this level.
array set all {total 0}
array set logic {total 0}
array set area {total 0.0}
foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $reference in $::env(SYNTH_BLACKBOXES)} {
        continue
    }
    set group top
    regexp {^([^./]+)[./]} [get_full_name $cell] -> group
    if {![info exists all($group)]} {
        set all($group) 0
        set logic($group) 0
        set area($group) 0.0
    }
    set is_logic [expr {![get_property $cell is_buffer] && ![string match TIE* $reference]}]
    foreach key [list $group total] {
        incr all($key)
        incr logic($key) $is_logic
        set area($key) [expr {$area($key) + [get_property $cell area]}]
    }
}

# Write the counts
set summary [open $out/counts.txt w]
puts $summary [format "%-24s %10s %10s %12s" group logic all area_um2]
foreach group [lsort [array names all]] {
    puts $summary [format "%-24s %10d %10d %12.1f" $group $logic($group) $all($group) $area($group)]
}
puts $summary "worst_setup_slack_ps [worst_slack -max]"
puts $summary "total_negative_slack_ps [total_negative_slack -max]"
close $summary
puts "cells without buffers and ties: $logic(total), in all: $all(total)"
puts "cell area: [format %.1f $area(total)] um2"
puts "worst setup slack: [worst_slack -max] ps"
