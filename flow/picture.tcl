# Layout picture of a placed level, from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeram7_128x64.lef] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
