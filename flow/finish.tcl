source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl

set ::clock_tree_built 1
read_db $::env(BUILD)/$::env(FINISH_FROM).odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Fill the rows around the taps. Filler cells only: decap cells carry M1
# shapes that can break spacing to the wires already routed.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Views
write_db $::env(BUILD)/9_final.odb
write_def $::env(BUILD)/9_final.def
set physical_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
write_verilog -remove_cells $physical_cells $::env(BUILD)/9_final.v
write_sdc $::env(BUILD)/9_final.sdc

# Layout picture, supply grid hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/reports/9_final.png

# Parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/9_final.spef
read_spef -corner slow $::env(BUILD)/9_final.spef
read_spef -corner fast $::env(BUILD)/9_final.spef

# Reports
set reports $::env(BUILD)/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/9_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/9_final_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $reports/9_final_hold.rpt
set channel [open $reports/9_final_summary.rpt w]
puts $channel [format "setup WNS %.1f ps at SS" [sta::worst_slack -max -scene slow]]
puts $channel [format "hold WNS %.1f ps at FF, %.1f ps at SS" [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
foreach clock {clk axi_clk} {
  puts $channel [format "%s mean arrival %.1f ps at SS, %.1f ps at FF" $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
close $channel
report_tns -max -digits 1 >> $reports/9_final_summary.rpt
report_tns -min -digits 1 >> $reports/9_final_summary.rpt
report_clock_skew -setup -scenes slow -digits 1 >> $reports/9_final_summary.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/9_final_summary.rpt
report_clock_latency -scenes slow -digits 1 >> $reports/9_final_summary.rpt
report_clock_latency -scenes fast -digits 1 >> $reports/9_final_summary.rpt

# report_design_area takes no redirection, so its line is caught
utl::teeStringBegin
report_design_area
set design_area [utl::teeStringEnd]
set channel [open $reports/9_final_summary.rpt a]
puts -nonewline $channel $design_area
close $channel
set channel [open $reports/8_route_summary.rpt r]
set routing [read $channel]
close $channel
set channel [open $reports/9_final_summary.rpt a]
puts -nonewline $channel $routing
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical_cells} {
    incr cells
  }
}
puts $channel "cells $cells, fill and taps aside"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final_electrical.rpt

# Setup margin for the B stepping: the same database against the 1.20 ns
# constraints, read last since they replace the clocks
read_sdc constraints/func_b.sdc
set channel [open $reports/9_final_summary.rpt a]
puts $channel [format "setup WNS %.1f ps at SS against the B stepping's 1.20 ns" [sta::worst_slack -max -scene slow]]
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/9_final_setup_1200.rpt
