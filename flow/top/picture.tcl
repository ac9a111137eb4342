foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(LANE_LEF)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, lanes and pins over the TopMetal2 straps and bars
save_image -width 1600 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia2 false} \
    -display_option {Layers/Metal1 false} \
    $::env(PICTURE)
