# Opening of every ECO round: the previous database with its extracted
# parasitics at SS and FF, timed against the B stepping's 1.20 ns
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl
source flow/reroute.tcl
source flow/electrical.tcl

set round $::env(ECO_ROUND)
set reports $::env(B_BUILD)/reports
file mkdir $reports
set step_times {}
set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  lappend ::step_times [format "%-28s %7.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  puts "ECO step $name done after [expr {($now - $::step_start) / 1000.0}] s"
  set ::step_start $now
}

set ::clock_tree_built 1
set_thread_count $::env(THREADS)
read_db $::env(ECO_FROM)
read_spef -corner slow $::env(ECO_FROM_SPEF)
read_spef -corner fast $::env(ECO_FROM_SPEF)
utl::teeStringBegin
read_sdc constraints/func_b.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
  error "constraints/func_b.sdc: $line"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_cell_padding
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
step_done "read database"

proc slack_line {label} {
  return [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" $label \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}

set before [slack_line "round $round before"]
puts $before
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/round${round}_setup_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/round${round}_hold_before.rpt

# Fill goes before the repair and comes back at the end, in the flavour
# that each new neighbour needs
remove_fillers

# Cells as routed: each one's master and place
set physical_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
step_done "timing before, fill removed"
