# Picture of the placed top from its DEF, without the power grid and tracks

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/Names true} \
  $::env(LAYOUT_IMAGE)
