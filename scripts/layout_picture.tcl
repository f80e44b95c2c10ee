# Draws a level from its DEF for scripts/layout_picture.py

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Endcap false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE_PNG)
