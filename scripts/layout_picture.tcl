# Picture of a placed or routed level, read from its DEF.
read_lef $::env(TECH_LEF)
foreach lef [split $::env(CELL_LEFS)] {
    read_lef $lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_OUT)
