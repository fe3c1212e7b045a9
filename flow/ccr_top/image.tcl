read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Macros and the placement density of the cells, which are too small to see one by one at
# this scale. The display controls go to save_image because there is no window to set them in.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
save_image -width 800 -display_option {Layers/* false} -display_option {Layers/Metal1 true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
