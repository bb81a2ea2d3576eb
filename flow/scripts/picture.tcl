# Picture of a placed level from its DEF
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and the clock nets, without the supply grid and signal wires
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(PICTURE_PNG)
