# Top functional ECO on the routed database

source flow/dpa_top/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
source flow/dpa_top/tree_figures.tcl
set report_dir $::env(ECO_DIR)
file mkdir $report_dir
read_db $::env(START_DB)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Time the start database
# Its constraints are release 1.0's, since the patched ones name the new flops.
set ::clock_tree_built 1
read_constraints $::env(START_SDC)
source $platform/setRC.tcl
read_routed_parasitics $::env(START_SPEF) $corners
file mkdir $report_dir/start
report_stage_timing start $corners $report_dir/start
puts [format "functional_eco: start wns_ps %.1f hold_ps %.1f" [worst_slack -max] [worst_slack -min]]

# Write every endpoint's worst slack, to compare the paths that the patch leaves alone
proc write_endpoint_slacks {file} {
  global corners
  set channel [open $file w]
  foreach corner $corners {
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable report {
        report_checks -corner $corner -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1
      }
      foreach line [split $report \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words end] in {(MET) (VIOLATED)}} {
          set words [lrange $words 0 end-1]
        }
        if {[llength $words] >= 4 && [string is double -strict [lindex $words end]]} {
          puts $channel "$corner $kind [lindex $words 0] [lindex $words end]"
        }
      }
    }
  }
  close $channel
}
write_endpoint_slacks $report_dir/start/endpoints.txt

# Distance from an old driver beyond which a new load takes a buffer, in DBU
set isolate_distance [expr {10 * [$block getDbUnitsPerMicron]}]

# Patch commands that the generated patch calls
# New cells and nets are only noted here. Every old net is looked up through a
# pin that the patch leaves alone, before any pin moves.
set new_instances {}
set new_registers {}
set touched_nets {}
set released_nets {}
set tie_count 0
set new_loads {}

proc patch_add_instance {name master_name} {
  global block db new_instances new_registers
  # Take the scan twin of a new flop, as the scan swap does after the floorplan
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
    lappend new_registers $name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "functional_eco: could not create $name"
  }
  lappend new_instances $name
}

proc patch_new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# An old net is named by its driver first, then by its loads, in case the
# layout removed the driver. Repair may have swapped a load's inputs, so a
# load is taken only when no driver stands.
proc patch_pin_net {pins} {
  global block
  foreach pin_ref $pins {
    lassign $pin_ref inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "functional_eco: none of the pins $pins is in the database"
}

# An input port's logic hangs behind its input buffer
proc patch_port_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  error "functional_eco: the port $port has no single input buffer"
}

proc patch_tie {master_name pin} {
  global block db tie_count new_instances
  incr tie_count
  set name eco_tie_$tie_count
  odb::dbInst_create $block [$db findMaster $master_name] $name
  lappend new_instances $name
  set net [patch_new_net ${name}_net]
  [[$block findInst $name] findITerm $pin] connect $net
  return $net
}

proc patch_connect {inst_name pin net} {
  global block touched_nets new_loads
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm connect $net
  lappend touched_nets [$net getName]
  if {![$iterm isOutputSignal] && ![string match eco_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    dict lappend new_loads [$net getName] [list $inst_name $pin]
  }
}

# New flops hang on the leaf that clocks the request synchronizer beside them
proc patch_clock {inst_name port} {
  global block
  set reference [$block findInst {u_apb.u_request_sync.second$_DFF_P_}]
  patch_connect $inst_name CLK [[$reference findITerm CLK] getNet]
}

proc patch_reconnect {inst_name pin net} {
  global block touched_nets released_nets
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend released_nets [$old getName]
    lappend touched_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets [$net getName]
}

# Note every instance's master and place
set masters_before {}
set places_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Stop where a step moved a start cell
proc check_start_places {step} {
  global block places_before
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] &&
        [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "functional_eco: $step moved [llength $moved] start cells, such as [lrange $moved 0 4]"
  }
  puts "check: $step moved no start cell"
}

# Apply the patch inside one incremental round of the global router
global_route -start_incremental
source $::env(PATCH_TCL)
puts "functional_eco: [llength $new_instances] cells added, [llength $new_registers] of them flops"


# Remove the old gates that drive nothing now
# Only cones that the patch let go of are swept, so cells that were loose
# before, such as spare or tie cells, stay.
set removed 0
set removed_instances {}
set queue [lsort -unique $released_nets]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue [$input getName]
      lappend touched_nets [$input getName]
    }
  }
  puts "functional_eco: removing [$driver getName] ([$master getName]), which drives nothing"
  lappend removed_instances [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "functional_eco: $removed old cells removed"

# Stitch the new flops into the chain after the request synchronizer
# The presetn synchronizer's first stage then feeds only its second stage,
# and the chain still ends on a register that no synchronizer starts.
set chain_before [$block findInst {u_apb.u_request_sync.second$_DFF_P_}]
set chain_net [[$chain_before findITerm QN] getNet]
set chain_next {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "functional_eco: the request synchronizer's second stage feeds [llength $chain_next] scan inputs"
}
set chain_order {{u_apb.u_presetn_sync.first$_DFF_P_} {u_apb.u_presetn_sync.second$_DFF_P_} {u_apb.requests_enabled$_DFFE_PP_}}
if {[lsort $chain_order] ne [lsort $new_registers]} {
  error "functional_eco: the patch adds the flops $new_registers, not those the chain expects"
}
set scan_enable [[$chain_before findITerm SE] getNet]

# Feed the first new flop through a buffer of its own
# Its scan input hangs on the same clock leaf as the flop before it, and the
# old net can take no hold cell, so the buffer leaves hold repair a new net.
patch_add_instance eco_chain_buffer BUFx2_ASAP7_75t_L
set previous [patch_new_net eco_chain_buffer_net]
[[$block findInst eco_chain_buffer] findITerm A] connect $chain_net
[[$block findInst eco_chain_buffer] findITerm Y] connect $previous
lappend touched_nets [$chain_net getName]
foreach name $chain_order {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $scan_enable
  lappend touched_nets [$previous getName]
  set previous [[$inst findITerm QN] getNet]
}
set next_iterm [lindex $chain_next 0]
$next_iterm disconnect
$next_iterm connect $previous
lappend touched_nets [$previous getName] [$scan_enable getName]
puts "functional_eco: chain now runs [$chain_before getName] -> [join $chain_order { -> }] -> [[$next_iterm getInst] getName]"

# Take the patched constraints, which bound presetn into its new synchronizer
read_constraints $::env(SDC)

# Place each new cell at the middle of the cells it connects to
# Cells that only connect to other new cells take the middle of those, so
# a few passes settle the whole patch.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $new_instances {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq [$scan_enable getName]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        if {[[$other_inst getMaster] isBlock]} {
          continue
        }
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach name $new_instances {
  if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
    error "functional_eco: $name connects to no placed cell"
  }
}

# Read a far old net through a buffer beside its driver
# A new gate that sits far from the old driver would hang its wire on the
# old net and slow the old paths through it. The buffer keeps that wire off
# the old net, which then carries one pin more.
set isolated 0
dict for {name loads} $new_loads {
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far 0
  foreach load $loads {
    lassign [[$block findInst [lindex $load 0]] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $isolate_distance} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  incr isolated
  set buffer eco_isolate_$isolated
  patch_add_instance $buffer BUFx2_ASAP7_75t_L
  set buffer_inst [$block findInst $buffer]
  set output [patch_new_net ${buffer}_net]
  [$buffer_inst findITerm A] connect $net
  [$buffer_inst findITerm Y] connect $output
  foreach load $loads {
    lassign $load inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer_inst setLocation $driver_x $driver_y
  $buffer_inst setPlacementStatus PLACED
  lappend touched_nets [$output getName]
}
puts "functional_eco: $isolated far old nets read through a buffer beside their driver"
global_connect

# Legalize the new cells, holding every start cell in place
# Start cells are locked whatever their status, since the legalizer moves
# FIRM cells too.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED COVER}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement
check_start_places "legalization of the patch"

# Repair the patch alone
# Every start cell and every net that the patch did not create is held, so
# repair can only size the new cells and buffer their own nets. The synthesis
# left them at the smallest drive, and some now drive wires across the decode.
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set start_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_insts $inst
  }
}

# Lock the start cells as well, since repair makes room for its buffers by
# moving neighbours that are merely held
foreach item $held {
  [lindex $item 0] setPlacementStatus LOCKED
}
repair_design
check_start_places "repair of the new nets"

# Take the fastest flavour for every new gate and buffer
# The patched read path runs from the decode at x = 252 um back to the
# response registers at x = 87 um, as the old one did through SLVT buffers.
# Setup repair cannot reach it, since it stops at the worst ends of the
# block, which are held. A flavour swap keeps each cell's footprint.
set swapped 0
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[string match *DFF* $master_name] || [string match SDF* $master_name] || [string match TIE* $master_name]} {
    continue
  }
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} {
    set fast [$db findMaster ${base}_ASAP7_75t_SL]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
      incr swapped
    }
  }
}
puts "functional_eco: $swapped new cells take the SLVT flavour"
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
check_start_places "hold repair"
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] && $name ni $new_instances} {
    lappend new_instances $name
  }
}
puts "functional_eco: [llength $new_instances] cells added after repair"

# Legalize what repair added or resized
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement
check_start_places "legalization after repair"

# Take the wires off every touched net and route those again
foreach name $new_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "functional_eco: $rerouted nets to route again"
# The patch lies in the APB decode, whose gcells were full before it, and
# the incremental round leaves one to five edges there one or two tracks
# over, all within 4 um of the decode column at x = 252 um. Padding the new
# cells, or setting the isolating buffers towards their loads, only moved
# them further and overflowed more. The detailed router
# takes the few extra wires, so a small overflow is allowed here and the
# router's own violation count decides.
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
set overflow [expr {[file exists $report_dir/congestion.rpt] ? [report_markers $report_dir/congestion.rpt] : 0}]
puts "functional_eco: $overflow gcell edges over capacity after the incremental global route"
if {$overflow > 8} {
  error "functional_eco: $overflow gcell edges over capacity, listed in $report_dir/congestion.rpt"
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set violations [report_markers $report_dir/drc.rpt]
puts "functional_eco: $violations violations left by the detailed router"
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
  error "functional_eco: antenna violations on the routed wires"
}

# List the removed start cells and the new flops for the frozen comparison
set channel [open $report_dir/removed.txt w]
puts $channel [join [lsort $removed_instances] \n]
close $channel
set channel [open $report_dir/new_flops.txt w]
puts $channel [join [lsort $new_registers] \n]
close $channel

# Fill the rows again and save the final database
check_start_places "routing"
filler_placement $filler_masters
global_connect
check_placement
check_supplies 1
write_db $report_dir/$design.odb
write_def $report_dir/$design.def
write_verilog $report_dir/$design.v
puts "saved $report_dir/$design.odb, .def and .v"

# Time the patched wires
extract_routed_parasitics $report_dir/$design.spef
read_routed_parasitics $report_dir/$design.spef $corners
report_clock_tree functional_eco clk $corners $report_dir/tree.rpt
report_block_clock functional_eco $corners $report_dir/block.rpt
report_stage_timing functional_eco $corners $report_dir
write_endpoint_slacks $report_dir/endpoints.txt
puts [format "functional_eco: figures wns_ps %.1f tns_ps %.1f hold_ps %.1f drc %d area_um2 %.1f cells_added %d cells_removed %d nets_rerouted %d" \
  [expr {min(0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min] $violations [logic_area] \
  [llength $new_instances] $removed $rerouted]
if {$violations > 0} {
  error "functional_eco: $violations violations left, listed in $report_dir/drc.rpt"
}
