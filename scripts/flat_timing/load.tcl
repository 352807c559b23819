# Design loading for timing checks

# One level comes from its database (DATABASE, with SPEF or placement
# estimates). The top can also come from its netlist with the block's
# abstract views (BLOCK_VIEWS). The whole block comes flat from both levels'
# netlists, with the block's parasitics read into every copy of it by
# instance path.
set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# Read the kit's abstracts and the corner's cell timing
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, from $::env(SPEF)"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
} elseif {[info exists ::env(BLOCK_VIEWS)]} {

  # Read the SRAM views and the block's abstract, and link the top alone
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_lef $::env(BLOCK_VIEWS)/$::env(BLOCK).lef
  read_liberty $::env(BLOCK_VIEWS)/$::env(BLOCK)_$corner.lib
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
  set parasitics "extracted, from $::env(TOP_SPEF), with $::env(BLOCK) from its $corner abstract"
} else {

  # Read the SRAM views and both netlists, and link the top with its hierarchy
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(BLOCK_NETLIST)
  link_design -hier $::env(TOP)

  # Annotate the top and every copy of the block
  # Linking keeps the hierarchy and gives each copy a module of its own
  # (dpa_tile, dpa_tile_u_tile1 and so on), so copies are found by that name.
  read_spef $::env(TOP_SPEF)
  set block_copies {}
  foreach module_inst [[ord::get_db_block] getModInsts] {
    set module [[$module_inst getMaster] getName]
    if {$module eq $::env(BLOCK) || [string match $::env(BLOCK)_* $module]} {
      lappend block_copies [$module_inst getHierarchicalName]
    }
  }
  if {[llength $block_copies] == 0} {
    error "no instance of $::env(BLOCK) in $::env(TOP)"
  }
  foreach copy $block_copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
  }
  set parasitics "extracted, from $::env(TOP_SPEF), and from $::env(BLOCK_SPEF) in [llength $block_copies] copies of $::env(BLOCK)"
}
puts "load: [llength [get_cells -hierarchical *]] instances, parasitics $parasitics"

# Read the mode's constraints with the clocks propagated through the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
