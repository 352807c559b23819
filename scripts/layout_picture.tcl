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
# At the top's scale a cell is below one pixel, so the density map stands in for it.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE)
