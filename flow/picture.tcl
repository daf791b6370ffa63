read_db $::env(PICTURE_ODB)

# Cells are too small to draw at this scale, so placement is shown as a
# density map and a routed database by its signal wires.
if { $::env(PICTURE_MODE) == "placement" } {
  gui::set_heatmap Placement GridX 40
  gui::set_heatmap Placement GridY 40
  gui::set_heatmap Placement rebuild
  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(PICTURE)
} else {
  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Instances/StdCells/* false} \
    $::env(PICTURE)
}
