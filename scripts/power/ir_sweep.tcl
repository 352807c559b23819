# Static drop of the top at bump registrations

set_thread_count $::env(LAYOUT_THREADS)
set supply_v $::env(SUPPLY_V)
set part [file rootname [file tail $::env(RESULT)]]
puts "ir-sweep: $part starts"

# Read the kit, the macros and the layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Set the kit's resistances as the sign-off command's IR check does
# The technology LEF holds none, so the analysis would otherwise guess them
# from the widths. Metals are in ohms a square, cuts in ohms a cut.
set tech [ord::get_db_tech]
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Set each instance's power from the sign-off power table
# The table drops the escapes of the layout's names, so they are matched
# without them.
set layout_names {}
foreach inst [$block getInsts] {
  dict set layout_names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set channel [open $::env(POWER)]
gets $channel
set count 0
set total 0.0
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name watts
  if {![dict exists $layout_names $name]} {
    error "ir-sweep: $name of the power table is not in the layout"
  }
  set_pdnsim_inst_power -inst [dict get $layout_names $name] -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $channel
puts [format "ir-sweep: %s powers %d instances, %.3f mW" $part $count [expr {$total * 1e3}]]

# Name both rails' voltages
# OpenROAD asks for them on either rail even where -vsrc gives the sources,
# and the layout tool takes them from -vsrc.
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Analyse each registration and keep its worst pin
set jobs [open $::env(JOBS)]
set result [open $::env(RESULT).tmp w]
puts $result "net\tdx_um\tdy_um\tdrop_mv\tinstance\tseconds"
set voltage_file [file rootname $::env(RESULT)].voltage.csv
while {[gets $jobs line] >= 0} {
  lassign $line net dx dy sources
  set start [clock milliseconds]
  file delete $voltage_file
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    error "ir-sweep: no voltage file for $net at ($dx, $dy)"
  }

  # find the pin furthest from its rail
  set channel [open $voltage_file]
  gets $channel
  set worst -1.0
  set worst_name ""
  foreach row [split [read -nonewline $channel] "\n"] {
    set fields [split $row ","]
    set volts [lindex $fields 5]
    set drop [expr {$net eq "VSS" ? $volts : $supply_v - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_name [lindex $fields 0]
    }
  }
  close $channel
  if {$worst_name eq ""} {
    error "ir-sweep: no pin voltage for $net at ($dx, $dy)"
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts $result [format "%s\t%s\t%s\t%.4f\t%s\t%.1f" $net $dx $dy [expr {$worst * 1e3}] $worst_name $seconds]
  flush $result
  puts [format "ir-sweep: %s %s at (%s, %s) drops %.3f mV at %s" $part $net $dx $dy [expr {$worst * 1e3}] $worst_name]
}
close $jobs
close $result
file delete $voltage_file
file rename -force $::env(RESULT).tmp $::env(RESULT)
puts "ir-sweep: $part done"
