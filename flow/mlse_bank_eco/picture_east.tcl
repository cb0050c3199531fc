# Picture of the east end of the routed ECO layout, from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeram7_128x64.lef] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Signal wires only, from the far stage of partition 6 to the east edge and from the south edge
# over the pins
set block [ord::get_db_block]
set east [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
save_image -area [list [expr {$east - 120}] 0 $east 40] -resolution 0.03 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
