# Port declarations of kit cells for lint

# The lint reads no Liberty, so the cells and macros that the RTL places get
# empty modules with their Liberty ports.
set stubs [open $::env(STUB_FILE) w]
foreach lib $::env(STUB_LIBS) {
    read_liberty $lib
}

foreach cell $::env(STUB_CELLS) {
    set pins [get_lib_pins -quiet $cell/*]
    if {![llength $pins]} {
        error "cell $cell is in no library read"
    }

    # Gather bus bits into one port
    set widths [dict create]
    set directions [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
            dict set widths $name [expr {$bit + 1}]
        }
        dict set directions $name [get_property $pin direction]
    }

    # Write the module
    set ports [lsort [dict keys $widths]]
    puts $stubs "module $cell ([join $ports {, }]);"
    foreach port $ports {
        set width [dict get $widths $port]
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $stubs "  [dict get $directions $port] $range$port;"
    }
    puts $stubs "endmodule"
    puts "stub written for $cell"
}
close $stubs
