# Scan chain trace

set top $::env(TOP)
set netlist $::env(NETLIST)
puts "trace: $top from $netlist"

# Read the kit's abstracts and the netlist
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
suppress_message ORD 2011
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# Read the traces of the hardened blocks
# A block is a black box here. Its chains and clock gates come from its own
# trace, named as MASTER=FOLDER in BLOCK_TRACES.
set block_chains {}
set block_gates {}
set block_traces {}
if {[info exists ::env(BLOCK_TRACES)]} {
  set block_traces $::env(BLOCK_TRACES)
}
foreach pair $block_traces {
  lassign [split $pair =] master folder
  set handle [open $folder/chains.tsv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain in_port out_port length inverting status
    if {$status ne "complete"} {
      error "block $master has a chain that its own trace found $status: $line"
    }
    dict set block_chains $master $in_port [list $out_port $length $inverting]
  }
  close $handle
  set handle [open $folder/gates.txt]
  dict set block_gates $master [split [string trim [read $handle]] \n]
  close $handle
  puts "trace: block $master has [dict size [dict get $block_chains $master]] chains (from $folder)"
}

# Sort the cells into scan flops, clock gates, lockup latches and blocks
proc has_pin {master pin} {
  return [expr {[$master findMTerm $pin] ne "NULL"}]
}

set scan_flops {}
set clock_gates {}
set unscanned {}
set block_instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[dict exists $block_chains [$master getName]]} {
    lappend block_instances $inst
  } elseif {[$inst isBlock]} {
    continue
  } elseif {[has_pin $master SI]} {
    dict set scan_flops $inst 1
  } elseif {[has_pin $master GCLK]} {
    lappend clock_gates $name
  } elseif {[has_pin $master CLK] && ![string match scan_lockup* $name]} {
    lappend unscanned "$name ([$master getName])"
  }
}
puts "trace: [dict size $scan_flops] scan flops, [llength $clock_gates] clock gates,\
  [llength $block_instances] hardened blocks, [llength $unscanned] other sequential cells"

# Find the next chain element behind a net
# The walk passes buffers, inverters (the clock inverters among them, which
# setup repair also uses in pairs) and lockup latches, which repair and
# stitching put on chain nets, and stops at scan inputs, block chain inputs and
# output ports. Each result is {kind object inverted}.
proc next_elements {net} {
  set found {}
  set front [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $front] > 0} {
    set next_front {}
    foreach entry $front {
      lassign $entry current inverted
      foreach bterm [$current getBTerms] {
        if {[regexp {^scan_out\[} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        set follow ""
        if {[dict exists $::block_chains $master_name]} {
          if {[dict exists $::block_chains $master_name $pin]} {
            lappend found [list block [list $inst $pin] $inverted]
          }
        } elseif {$pin eq "SI"} {
          lappend found [list flop $inst $inverted]
        } elseif {[string match scan_lockup* [$inst getName]] && $pin eq "D"} {
          set follow [list Q $inverted]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
          set follow [list Y $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
          set follow [list Y [expr {!$inverted}]]
        }
        if {$follow ne ""} {
          set output [$inst findITerm [lindex $follow 0]]
          set output_net [$output getNet]
          if {$output_net ne "NULL" && ![dict exists $seen $output_net]} {
            dict set seen $output_net 1
            lappend next_front [list $output_net [lindex $follow 1]]
          }
        }
      }
    }
    set front $next_front
  }
  return $found
}

# List the scan ports by index
proc scan_ports {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports [list $index [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

set in_ports [scan_ports scan_in]
set out_ports [scan_ports scan_out]
if {[llength $in_ports] == 0 || [llength $in_ports] != [llength $out_ports]} {
  error "[llength $in_ports] scan inputs and [llength $out_ports] scan outputs"
}

# Walk every chain from its input port
set visited [dict create]
set block_flops 0
set failures 0
set rows {}
foreach in_port $in_ports out_port $out_ports {
  set chain [lsearch -exact $in_ports $in_port]
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set inverted 0
  set status complete
  while 1 {
    if {$net eq "NULL"} {
      set status "broken after $length flops (an open output)"
      break
    }
    set found [next_elements $net]
    if {[llength $found] != 1} {
      set names [lmap element $found {lindex $element 0}]
      set status [expr {[llength $found] == 0 ? "broken after $length flops (no scan input follows net [$net getName])" \
        : "forked after $length flops (net [$net getName] reaches [join $names {, }])"}]
      break
    }
    lassign [lindex $found 0] kind object step_inverted
    set inverted [expr {$inverted ^ $step_inverted}]
    if {$kind eq "port"} {
      if {$object ne $out_port} {
        set status "ends at $object instead of $out_port after $length flops"
      }
      break
    }
    if {$kind eq "block"} {
      lassign $object inst pin
      set master_name [[$inst getMaster] getName]
      lassign [dict get $block_chains $master_name $pin] block_out length_inside block_inverting
      incr length $length_inside
      incr block_flops $length_inside
      set inverted [expr {$inverted ^ $block_inverting}]
      set net [[$inst findITerm $block_out] getNet]
      continue
    }
    if {[dict exists $visited $object]} {
      set status "loops back to [$object getName] after $length flops"
      break
    }
    dict set visited $object 1
    incr length
    set output [expr {[has_pin [$object getMaster] QN] ? "QN" : "Q"}]
    if {$output eq "QN"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$object findITerm $output] getNet]
  }
  if {$status ne "complete"} {
    incr failures
  }
  puts "trace: chain $chain $in_port -> $out_port: $length flops,\
    [expr {$inverted ? "inverting" : "not inverting"}], $status"
  lappend rows [list $chain $in_port $out_port $length $inverted $status]
}

# Every flop must sit on a chain
set missing {}
foreach inst [dict keys $scan_flops] {
  if {![dict exists $visited $inst]} {
    lappend missing [string map {\\ {}} [$inst getName]]
  }
}
set expected_block_flops 0
foreach inst $block_instances {
  dict for {pin chain} [dict get $block_chains [[$inst getMaster] getName]] {
    incr expected_block_flops [lindex $chain 1]
  }
}
set traced [expr {[dict size $visited] + $block_flops}]
set total [expr {[dict size $scan_flops] + $expected_block_flops}]
puts "trace: chains hold $traced of $total scan flops ([dict size $scan_flops] own, $expected_block_flops in blocks)"
if {[llength $missing] > 0} {
  incr failures
  puts "trace: [llength $missing] scan flops on no chain, for example [join [lrange [lsort $missing] 0 4] {, }]"
}
if {$block_flops != $expected_block_flops} {
  incr failures
  puts "trace: the chains pass through $block_flops of the $expected_block_flops flops in blocks"
}
if {[llength $unscanned] > 0} {
  incr failures
  puts "trace: [llength $unscanned] sequential cells without scan, for example [join [lrange [lsort $unscanned] 0 4] {, }]"
}

# Write the chains and the clock gates
set out $::env(OUT)
file mkdir $out
set handle [open $out/chains.tsv w]
puts $handle [join {chain in_port out_port length inverting status} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

set handle [open $out/gates.txt w]
puts $handle [join $clock_gates \n]
close $handle

set gates [lmap gate $clock_gates {list $gate}]
foreach inst $block_instances {
  foreach gate [dict get $block_gates [[$inst getMaster] getName]] {
    lappend gates [list [$inst getName] $gate]
  }
}

# Write the bench's view: the chains, and the instance with every port driven and its gates watched
proc escaped {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set directions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^(.*)\[\d+\]$} $name -> name
  dict set directions $name [$bterm getIoType]
}

set handle [open $out/scan_chains.vh w]
puts $handle "localparam int CHAINS = [llength $rows];"
puts $handle "localparam int LENGTH \[CHAINS\] = '{[join [lmap row $rows {lindex $row 3}] {, }]};"
puts $handle "localparam bit INVERTING \[CHAINS\] = '{[join [lmap row $rows {lindex $row 4}] {, }]};"
puts $handle "localparam bit TRACED \[CHAINS\] = '{[join [lmap row $rows {expr {[lindex $row 5] eq "complete"}}] {, }]};"
puts $handle "localparam int GATES = [llength $gates];"
close $handle

set clock_ports $::env(SHIFT_CLOCKS)
set high_ports $::env(SHIFT_HIGH)
set handle [open $out/scan_dut.vh w]
puts $handle "$top dut ("
set connections {}
foreach name [lsort [dict keys $directions]] {
  if {[dict get $directions $name] eq "OUTPUT"} {
    set value [expr {$name eq "scan_out" ? "scan_out" : ""}]
  } elseif {$name eq "scan_in"} {
    set value scan_in
  } elseif {[lsearch -exact $clock_ports $name] >= 0} {
    set value shift_clock
  } elseif {[lsearch -exact $high_ports $name] >= 0} {
    set value "1'b1"
  } else {
    set value "'0"
  }
  lappend connections "    .[escaped $name]($value)"
}
puts $handle [join $connections ",\n"]
puts $handle ");"
puts $handle ""
set index 0
foreach gate $gates {
  set path [join [lmap part $gate {escaped $part}] .]
  puts $handle "always @(posedge dut.$path.GCLK) gate_pulses\[$index\]++;"
  incr index
}
close $handle

if {$failures > 0} {
  puts "trace: FAIL, faults found: $failures"
} else {
  puts "trace: PASS, [llength $rows] chains complete"
}
