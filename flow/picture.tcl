# Layout picture from a DEF (openroad with QT_QPA_PLATFORM=offscreen)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# no supply nets, which would hide the cells
set options {}
foreach option {Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
