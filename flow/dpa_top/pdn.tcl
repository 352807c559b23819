# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band grid: rails on M1 and M2, M5 straps, then the M8 and M9 mesh over the die
# The M6 to M8 stack takes a cut pitch of 0.08 um and M8 to M9 one of 0.114 um,
# because the kit's default via arrays break its cut spacing rules there. The
# stacks from M5 keep to four rows of cuts, so that their pads on M6 and M7 take
# few of the tracks that the top's signals cross the die on.
define_pdn_grid -name band -voltage_domains CORE -pins M9
add_pdn_stripe -grid band -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid band -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid band -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.7
add_pdn_stripe -grid band -layer M8 -width $mesh_width_m8 -pitch $mesh_pitch_m8 -offset $mesh_offset_m8 \
  -extend_to_boundary
add_pdn_stripe -grid band -layer M9 -width $mesh_width_m9 -pitch $mesh_pitch_m9 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows
add_pdn_connect -grid band -layers {M8 M9} -cut_pitch 0.114

# Tiles: stacks from M8 onto their M5 supply pins
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows

# SRAMs: M5 straps over their M4 supply pins
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
  -halo "$sram_halo $sram_halo $sram_halo $sram_halo"
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows

pdngen
