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
# pins on their edges, then the timing-driven placement
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_block_pins

# Routability mode, as in the stock flow, inflates the cells of bins that
# its wire estimate finds crowded. It changes nothing while that estimate
# stays below its target, which the pin crowding of the register file does
# not reach.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Port buffers and electrical repair. The function mode holds scan_en at 0,
# which hides its net from both commands, so it is freed for them: the net
# reaches every flop and clock gate, and it switches in scan shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair at SS, with margin left for the 833 MHz ECO
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Every endpoint constrained and clocked. The scan inputs (SI) stay open until
# the chains are stitched, so only those unconnected pins may go untimed.
estimate_parasitics -placement
set problems 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set pins {}
  foreach name [lrange $problem 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend pins $name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getNet] ne "NULL"} {
      lappend pins $name
    }
  }
  if {[llength $pins] > 0 || [llength $problem] == 1} {
    puts "[lindex $problem 0] [lrange $pins 0 9]"
    incr problems
  }
}
if {$problems > 0} {
  error "timing checks found $problems kinds of unconstrained or unclocked paths"
}

write_db $::env(BUILD)/4_place.odb
write_sdc $::env(BUILD)/4_place.sdc

# Reports
set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/4_place_setup.rpt
report_worst_slack -max -digits 1 > $reports/4_place_summary.rpt
report_tns -max -digits 1 >> $reports/4_place_summary.rpt
report_design_area >> $reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# Threshold-voltage mix of the logic cells, taps aside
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
