read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# The met5 straps cover the whole die; without the supply nets the cells show.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
