source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl

read_db $::env(BUILD)/4_global_place.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_cell_padding

# Electrical repair. The function mode holds scan_en at 0, which hides its
# net from the command, so it is freed for it: the net reaches every flop and
# clock gate, and it switches in scan shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair at SS, with margin left for the 833 MHz ECO
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies and endpoints again, with the new cells
global_connect
check_supplies
estimate_parasitics -placement
check_endpoints

write_db $::env(BUILD)/4_place.odb
write_sdc $::env(BUILD)/4_place.sdc

# Reports
set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/4_place_setup.rpt
report_worst_slack -max -digits 1 > $reports/4_place_summary.rpt
report_tns -max -digits 1 >> $reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# Threshold-voltage mix of the logic cells, taps aside
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set channel [open $reports/4_place_summary.rpt a]
puts $channel [format "slvt cells %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $channel
