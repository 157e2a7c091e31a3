set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {"RVT" in $::env(PICTURE_VTS)} {
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# signal and clock wires and the macros in view, the supply grid and fill left out
set hidden {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell" "Misc/Instances/Names"}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
