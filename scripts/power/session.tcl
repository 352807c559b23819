# Leakage, clock network and buffer slacks of a routed level

source flow/$::env(DESIGN)/setup.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]
puts "power: $::env(DESIGN) at $corner, [llength [$block getInsts]] instances"

# Follow the clock ports through buffers, inverters, clock gates and any other
# logic, up to the pins of flops, latches and blocks
# A flop or latch ends the walk whichever pin the clock reaches, so a clock
# that feeds a data pin adds nothing to the network.
proc clock_network {ports} {
  set block [ord::get_db_block]
  set network {}
  set front {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "power: no clock port $port"
    }
    lappend front [$bterm getNet]
  }
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst isBlock]} {
          continue
        }
        if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
          continue
        }
        dict set network [$inst getName] [$master getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $network
}

# Write the clock network
set clock_ports {}
foreach port {clk pclk} {
  if {[$block findBTerm $port] ne "NULL"} {
    lappend clock_ports $port
  }
}
set network [clock_network $clock_ports]
set channel [open $out_dir/clock_$corner.tsv w]
puts $channel "instance\tcell"
dict for {name master} $network {
  puts $channel "$name\t$master"
}
close $channel
puts "power: [dict size $network] cells on the clock network of [join $clock_ports { and }]"

# Write every leaf instance's leakage
set channel [open $out_dir/leakage_$corner.tsv w]
puts $channel "instance\tcell\tleakage_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  puts $channel "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t[lindex $power 2]"
  incr count
}
close $channel
puts "power: leakage of $count instances written to $out_dir/leakage_$corner.tsv"

# Write the pins of every signal net
if {[info exists ::env(NETS)]} {
  set channel [open $out_dir/pins.tsv w]
  puts $channel "net\tinstance\tpin\tdirection"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      puts $channel "[$net getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t$direction"
    }
    foreach bterm [$net getBTerms] {
      set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
      puts $channel "[$net getName]\tPORT\t[$bterm getName]\t$direction"
    }
  }
  close $channel
  puts "power: pins written to $out_dir/pins.tsv"
}

# Write the slack and delay of every buffer and inverter off the clock network
# The constraints are the flow's own, read as its repair steps read them.
if {[info exists ::env(SDC)]} {
  set ::clock_tree_built 1
  source flow/common/checks.tcl
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  set kind [expr {$corner eq "FF" ? "min" : "max"}]
  set channel [open $out_dir/slack_$corner.tsv w]
  puts $channel "instance\tcell\tslack_${kind}_ps\tdelay_${kind}_ps\tslew_ps"
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master] || [dict exists $network [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_$kind]
    set arrivals {}
    foreach pin [list $input $output] {
      set rise [get_property $pin arrival_${kind}_rise]
      set fall [get_property $pin arrival_${kind}_fall]
      lappend arrivals [expr {$kind eq "min" ? min($rise, $fall) : max($rise, $fall)}]
    }
    set slew [get_property $output slew_max]

    # mark an untimed buffer, such as one on a tie net
    if {![string is double -strict $slack] || abs($slack) >= 1e29 || abs([lindex $arrivals 0]) >= 1e29} {
      puts $channel [format "%s\t%s\t-\t-\t%.1f" $name $master $slew]
      incr count
      continue
    }
    set delay [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
    puts $channel [format "%s\t%s\t%.1f\t%.1f\t%.1f" $name $master $slack $delay $slew]
    incr count
  }
  close $channel
  puts "power: slacks of $count buffers and inverters written to $out_dir/slack_$corner.tsv"
}
puts "power: session done"
