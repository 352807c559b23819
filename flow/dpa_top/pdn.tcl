# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band grid: rails on M1 and M2, M5 straps, then the M8 and M9 mesh over the die
# The M6 to M8 stack takes a cut pitch of 0.08 um and M8 to M9 one of 0.114 um,
# because the kit's default via arrays break its cut spacing rules there.
define_pdn_grid -name band -voltage_domains CORE -pins M9
add_pdn_stripe -grid band -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid band -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid band -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.7
add_pdn_stripe -grid band -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid band -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid band -layers {M8 M9} -cut_pitch 0.114

# Tiles: stacks from M8 onto their M5 supply pins
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.08

# SRAMs: M5 straps over their M4 supply pins
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
  -halo "$sram_halo $sram_halo $sram_halo $sram_halo"
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.08

pdngen
