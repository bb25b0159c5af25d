read_db $::env(BUILD)/4_place.odb

# Cells, macros, pins and the keep-out; the grid above M6 would hide them
foreach layer {M7 M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -width 1600 $::env(BUILD)/reports/4_place.png
