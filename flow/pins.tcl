# Pins by edge: front end north, load-store unit east, multiply/divide south,
# AXI4-Lite with the clocks, resets and scan west
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc place_block_pins {} {
  set_io_pin_constraint -region top:* -pin_names [port_names fe_*]
  set_io_pin_constraint -region right:* -pin_names [port_names lsu_*]
  set_io_pin_constraint -region bottom:* -pin_names [port_names mdu_*]
  set_io_pin_constraint -region left:* -pin_names [port_names {axi_* clk rst_n scan_*}]
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
}
