source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl
source flow/pins.tcl

read_db $::env(BUILD)/3_pdn.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# One tie cell for each constant input instead of Yosys's single tie net, then
# the synthesis buffers go; electrical repair puts back those that placement
# needs. Ties come first, as a tie may drive buffers that drive several ports.
foreach {cell port} [list {*}$::env(SYNTH_TIE_LOW) {*}$::env(SYNTH_TIE_HIGH)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
remove_buffers

# Pins follow the cells that they serve: a first placement without them, the
# pins on their edges, then the placement with the pins
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)
place_block_pins

# Port buffers before the placement, so that they are placed with the cells
# they drive. The function mode holds scan_en at 0, which hides it from
# buffer_ports, so it is freed for the command.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

# Routability mode, as in the stock flow, inflates the cells of bins that
# its wire estimate finds crowded. That estimate does not see crowded pins,
# so both placements also pad each cell by a site on either side. The
# resizer inside timing-driven placement runs repair_design twice, about ten
# minutes each in one thread, so CI, which reads no timing, places without
# it (PLACE_TIMING_DRIVEN = 0). Without it the sign-off flow lost 17 ps of
# setup and 8% of wire length by the end of placement (run closure_route).
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)

# Legal placement, so that the supply check can find each cell on its rails
set_cell_padding
detailed_placement

# The global placement ends with the checks that stop the flow: supplies,
# constraints and endpoints
global_connect
check_supplies
estimate_parasitics -placement
check_endpoints

write_db $::env(BUILD)/4_global_place.odb

set reports $::env(BUILD)/reports
report_worst_slack -max -digits 1 > $reports/4_global_place_summary.rpt
report_tns -max -digits 1 >> $reports/4_global_place_summary.rpt
