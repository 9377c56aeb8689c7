# Picture of a metal-only change

# Read the kit and the changed layout
# DEF holds the layout with only the touched nets (scripts/eco_def.py), and AREA is the box to draw, in um.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

save_image -resolution 0.05 -area $::env(AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Tracks/* false} \
  $::env(IMAGE)
