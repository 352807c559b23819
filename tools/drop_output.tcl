#!/usr/bin/env tclsh
# Drop an output port from a netlist

# The port becomes a plain wire of the module, so that its drivers stay and
# the equivalence check compares the remaining outputs only.
if {[llength $argv] != 3} {
    puts stderr "usage: drop_output.tcl MODULE PORT NETLIST > COPY"
    exit 2
}
lassign $argv module port netlist

set channel [open $netlist]
set text [read $channel]
close $channel

# Find the module header and its declaration of the port
set header_pattern "(module\\s+\\\\?$module\\s*\\()(\[^;\]*)(\\)\\s*;)"
if {![regexp -indices $header_pattern $text -> head ports tail]} {
    puts stderr "drop_output: module $module not found in $netlist"
    exit 1
}
set port_list [string range $text {*}$ports]
set kept [lsearch -all -inline -not -exact [lmap name [split $port_list ","] {string trim $name}] $port]
if {[llength $kept] == [llength [split $port_list ","]]} {
    puts stderr "drop_output: $port is not a port of $module"
    exit 1
}
set body_start [expr {[lindex $tail 1] + 1}]
set body [string range $text $body_start end]
set declaration "(^|\\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
if {[regsub $declaration $body "\\1\\2wire\\3$port;" body] != 1} {
    puts stderr "drop_output: no single output declaration of $port in $module"
    exit 1
}

# Write the copy
puts -nonewline [string range $text 0 [expr {[lindex $ports 0] - 1}]]
puts -nonewline [join $kept ",\n    "]
puts -nonewline [string range $text [lindex $tail 0] [lindex $tail 1]]
puts -nonewline $body
