read_db $::env(BUILD)/$::env(IMAGE_STAGE).odb

# Cells, macros, pins and wires, with the supply grid hidden. At 800 pixels
# the routed picture stays under a megabyte.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/reports/$::env(IMAGE_STAGE)_small.png
