# Tile cells on flat paths under the guard band

# The tile's own session cannot see every path as the block times it: inside
# the block the timer also counts inputs of a cell that switch together, and
# the tile's clock pin takes the top's tree. This session times the whole
# block flat at SS, with the recovered tile in every copy, and lists the tile
# cells on each path under the guard band.
set_thread_count $::env(LAYOUT_THREADS)
set platform $::env(PLATFORM_DIR)
set guard_ps $::env(GUARD_PS)

# Read the kit's abstracts, the slow corner's cell timing and the SRAM views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}

# Link the top with every copy of the tile, and read each copy's wires
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design -hier dpa_top
read_spef $::env(TOP_SPEF)
set copies 0
foreach module_inst [[ord::get_db_block] getModInsts] {
  if {[string match dpa_tile* [[$module_inst getMaster] getName]]} {
    read_spef -path [$module_inst getHierarchicalName] $::env(BLOCK_SPEF)
    incr copies
  }
}
if {$copies != 8} {
  error "flat_paths: $copies copies of dpa_tile, not 8"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# List the tile cells on the worst path to each endpoint under the guard band
set cells {}
set endpoints 0
set worst [worst_slack -max]
foreach path_end [find_timing_paths -path_delay max -slack_max $guard_ps -group_path_count 100000 \
    -endpoint_path_count 1] {
  incr endpoints
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[regexp {^u_tile\d+/(.+)/[^/]+$} $name -> cell]} {
      dict set cells [string map {\\ {}} $cell] 1
    }
  }
}
set channel [open $::env(FLAT_LIST) w]
puts -nonewline $channel [join [lsort [dict keys $cells]] \n]
close $channel
puts [format "flat_paths: worst %.1f ps, %d endpoints under %s ps, %d tile cells on their paths" \
  $worst $endpoints $guard_ps [dict size $cells]]
