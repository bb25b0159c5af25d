source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl

set reports $::env(BUILD)/reports
set ::clock_tree_built 1
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/6_scan.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_cell_padding
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Pin-dense bins hold back more of M2 and M3. In run backend_signoff the
# router's markers gathered where cells had 15 to 18 pins a square micron,
# above the register file's read multiplexers, while global route saw the
# same tracks as anywhere else and sent wires through.
set bin_size [expr {round([ord::microns_to_dbu $::env(PIN_DENSE_BIN)])}]
set pin_counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set bin [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      incr pins
    }
  }
  dict incr pin_counts $bin $pins
}
set dense_bins 0
foreach {bin pins} $pin_counts {
  if {$pins < $::env(PIN_DENSE_LIMIT) * $::env(PIN_DENSE_BIN) * $::env(PIN_DENSE_BIN)} {
    continue
  }
  lassign $bin column row
  set box [list [ord::dbu_to_microns [expr {$column * $bin_size}]] [ord::dbu_to_microns [expr {$row * $bin_size}]] \
    [ord::dbu_to_microns [expr {($column + 1) * $bin_size}]] [ord::dbu_to_microns [expr {($row + 1) * $bin_size}]]]
  foreach {layer adjustment} $::env(PIN_DENSE_ADJUSTMENTS) {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
  incr dense_bins
}
puts "Pin-dense bins: $dense_bins of [dict size $pin_counts]"

# Global route, with its usage table kept as the congestion report. On
# overflow the database is kept for the congestion map, and the run stops.
pin_access
utl::teeStringBegin
set failed [catch {global_route -congestion_report_file $reports/7_congestion_map.rpt -verbose} message]
set congestion [utl::teeStringEnd]
set channel [open $reports/7_congestion.rpt w]
puts -nonewline $channel $congestion
close $channel
if {$failed} {
  write_db $::env(BUILD)/7_groute_failed.odb
  error "global route: $message"
}

# Timing on the routes, against the limit for going on
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/7_groute_before_repair.rpt
report_tns -max -digits 1 >> $reports/7_groute_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/7_groute_before_repair.rpt
report_tns -min -digits 1 >> $reports/7_groute_before_repair.rpt
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$::env(MAX_SETUP_LOSS_PS)} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/7_groute_setup.rpt
  write_db $::env(BUILD)/7_groute_failed.odb
  error [format "setup slack %.1f ps after global route, worse than -%s ps" $setup_slack $::env(MAX_SETUP_LOSS_PS)]
}

# Repair on the routed parasitics, then legalize and reroute what changed.
# In the first pass, hold read on the new routes was 31 ps worse at FF than
# the repair's own last figure, so hold is read again after each reroute and
# repaired in up to three rounds.
# The slew margin is for detours that global route does not show: in run
# backend_signoff, 76 pins of weak gates' nets of 25 to 125 um ended over
# the slew limit at SS once routed.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
hold_repair
for {set round 1} {1} {incr round} {
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $reports/7_congestion_map.rpt -verbose
  set congestion [utl::teeStringEnd]
  set channel [open $reports/7_congestion.rpt a]
  puts $channel "\nAfter repair round $round"
  puts -nonewline $channel $congestion
  close $channel
  estimate_parasitics -global_routing
  set hold_slack [sta::worst_slack -min -scene fast]
  puts [format "Repair round %d: hold WNS %.1f ps at FF, %d cells added so far" $round $hold_slack \
    [expr {[llength [$block getInsts]] - $cells_before}]]
  if {$hold_slack >= 0 || $round == 3} {
    break
  }
  global_route -start_incremental
  hold_repair
}
check_placement -verbose
global_connect

write_db $::env(BUILD)/7_groute.odb
write_sdc $::env(BUILD)/7_groute.sdc

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/7_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/7_groute_hold.rpt
set channel [open $reports/7_groute_summary.rpt w]
puts $channel [format "setup WNS %.1f ps at SS" [sta::worst_slack -max -scene slow]]
puts $channel [format "hold WNS %.1f ps at FF, %.1f ps at SS" [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
close $channel
report_tns -max -digits 1 >> $reports/7_groute_summary.rpt
report_tns -min -digits 1 >> $reports/7_groute_summary.rpt
report_design_area >> $reports/7_groute_summary.rpt
utl::teeStringBegin
report_wire_length -global_route -summary
set wire_length [utl::teeStringEnd]
set channel [open $reports/7_groute_summary.rpt a]
puts -nonewline $channel $wire_length
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_groute_electrical.rpt
