foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros over the Metal5 straps, without the TopMetal1 pins and straps
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/Metal1 false} \
    $::env(PICTURE)
