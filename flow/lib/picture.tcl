set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)

# LIBRARY VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [glob -nocomplain $build_dir/../pf_channel/views/pf_channel.lef] {
  if {$::env(LEVEL) ne "pf_channel"} {
    read_lef $lef
  }
}

read_def $build_dir/$::env(PICTURE_STAGE).def

# PICTURE
# Cells are drawn only where they span a few pixels, so the picture is
# taken large and scaled down afterwards. The power grid would hide them.
save_image -width 2500 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
