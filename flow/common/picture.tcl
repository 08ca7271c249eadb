# LAYOUT PICTURE
# The routed level with its supply nets hidden, so that the signal and clock
# wires show.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ABE_LEFS) {
  read_lef $lef
}
read_def $::env(ABE_DEF)

save_image -width $::env(ABE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(ABE_IMAGE)
