# Picture of a layout from its DEF
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -width 2400 $::env(LAYOUT_IMAGE)
