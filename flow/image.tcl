read_db $::env(BUILD)/4_place.odb

# Cells, macros, pins and the keep-out, with the supply grid hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/reports/4_place.png
