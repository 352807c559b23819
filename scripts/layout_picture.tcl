# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}

read_def $::env(LAYOUT_DEF)
puts "picture: drawing $::env(LAYOUT_DEF) into $::env(PICTURE)"
# Show the placement density over the macros, without the rails and straps
# At the top's scale a cell is below one pixel, so the density map stands in for
# it. PICTURE_LAYERS shows the wires of the layers named instead, so that the
# SRAMs stay visible under the layers above them.
set options {{Nets/Power false} {Nets/Ground false}}
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) ne ""} {
  lappend options {{Heat Maps/Placement Density} false} {{Instances/Physical/Fill cell} false}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch -exact $::env(PICTURE_LAYERS) [$layer getName]] < 0} {
      lappend options [list Layers/[$layer getName] false]
    }
  }
} else {
  lappend options {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE)
