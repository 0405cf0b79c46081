read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps cover the cells at this scale, so the grid layers are hidden.
foreach layer {Metal1 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
    gui::set_display_controls "Layers/$layer" visible false
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
