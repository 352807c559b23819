# Remove the load_slew buffers of sample tile and SRAM nets and time them
#
# Reads a routed top (TRIAL_DB) with the recovered tile's views, at SS and FF
# with the flow's constraints and propagated clocks, and estimates every wire
# from placement, before and after, so that both readings use the same model.
# For each kind of net it takes up to SAMPLES nets whose buffer tree holds
# load_slew buffers, in name order: fill (into the SRAMs' data and address
# pins), A broadcast (into the tiles' a_data pins), B from the network (into
# b_data), results (out of sum_data) and control (into the ctl_ pins). It
# prints each tree's buffers, the worst slew at its end pins, its largest
# fanout, and the worst setup and hold slack at the end pins over both
# corners (the limits are the pins' Liberty values: 320 ps at cells, about
# 319.9 ps at the tile's inputs and 227 ps at the SRAMs'), then takes the load_slew buffers of all samples out and
# prints the same figures, and the limit checks of the whole design.

source flow/$::env(DESIGN)/setup.tcl
source flow/common/checks.tcl
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set samples $::env(SAMPLES)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back through buffers to the net's root driver
proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# The buffers and end pins of the tree below a root net
proc tree_of {root} {
  set buffers {}
  set ends {}
  set fanout 0
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend buffers $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    set front $next
  }
  return [list $buffers $ends $fanout]
}

# Figures of a tree: buffers, load_slew buffers, worst end slew, largest
# fanout, and the worst setup and hold slack at its end pins over both corners
proc tree_figures {root} {
  lassign [tree_of $root] buffers ends fanout
  set load_slew [llength [lsearch -all -inline -regexp [lmap inst $buffers {$inst getName}] {^load_slew}]]
  set slew 0
  set limit 1e9
  set setup 1e9
  set hold 1e9
  foreach name $ends {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list [llength $buffers] $load_slew $slew $fanout $setup $hold [llength $ends]]
}

# Pick the sample roots of each kind
proc pins_matching {masters pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set kinds [list \
  fill [pins_matching $sram_masters {^(wd_in|addr_in)}] \
  a_broadcast [pins_matching $tile_master {^a_data}] \
  b_network [pins_matching $tile_master {^b_data}] \
  results [pins_matching $tile_master {^sum_data}] \
  control [pins_matching $tile_master {^ctl_}]]
set chosen {}
foreach {kind iterms} $kinds {
  set roots {}
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getNet] getName] [[$b getNet] getName]}}} $iterms] {
    set root [expr {[$iterm isOutputSignal] ? [$iterm getNet] : [root_net [$iterm getNet]]}]
    if {[dict exists $roots [$root getName]]} {
      continue
    }
    lassign [tree_of $root] buffers
    if {[llength [lsearch -all -inline -regexp [lmap inst $buffers {$inst getName}] {^load_slew}]] == 0} {
      continue
    }
    dict set roots [$root getName] $root
    if {[dict size $roots] >= $samples} {
      break
    }
  }
  dict set chosen $kind $roots
}

proc report_trees {label chosen} {
  estimate_parasitics -placement
  dict for {kind roots} $chosen {
    dict for {name root} $roots {
      lassign [tree_figures [[ord::get_db_block] findNet $name]] buffers load_slew slew fanout setup hold ends
      puts [format "load_slew_trial: %-7s %-12s %-32s buffers %3d load_slew %3d ends %3d fanout %3d slew %6.1f ps setup %7.1f ps hold %6.1f ps" \
        $label $kind $name $buffers $load_slew $ends $fanout $slew $setup $hold]
    }
  }
}

report_trees before $chosen
set removed {}
dict for {kind roots} $chosen {
  dict for {name root} $roots {
    lassign [tree_of $root] buffers
    foreach inst $buffers {
      if {[string match load_slew* [$inst getName]]} {
        lappend removed [$inst getName]
      }
    }
  }
}
if {[llength $removed] == 0} {
  error "load_slew_trial: no load_slew buffer in the samples"
}
remove_buffers {*}[get_cells $removed]
puts "load_slew_trial: removed [llength $removed] load_slew buffers"
report_trees after $chosen
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "load_slew_trial: limit violations [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
 [sta::max_fanout_violation_count] fanout"
