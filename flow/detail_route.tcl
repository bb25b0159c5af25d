source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl

set reports $::env(BUILD)/reports
set ::clock_tree_built 1
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/7_groute.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "$::env(BUILD)/7_groute.odb holds no global route"
}

# Antennas, before the router
set antenna_violations [check_antennas -report_file $reports/8_antenna_before.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only -iterations 3
}

# Markers written after every pass, to show where the router struggles. The
# router ends when no marker is left. The pass limit is only a guard: a route
# that has not converged by then fails the stage, and its database is kept
# for the marker map. The router counts its passes from 0.
set last_pass [expr {$::env(ROUTE_PASSES) - 1}]
detailed_route -output_drc $reports/8_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $last_pass -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $reports/8_antenna.rpt]
if {$violations > 0} {
  write_db $::env(BUILD)/8_route_failed.odb
  error "detailed routing left $violations violations after $::env(ROUTE_PASSES) passes, listed in $reports/8_route_drc.rpt"
}

write_db $::env(BUILD)/8_route.odb

set channel [open $reports/8_route_summary.rpt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antenna_violations"
close $channel
utl::teeStringBegin
report_wire_length -detailed_route -summary
set wire_length [utl::teeStringEnd]
set channel [open $reports/8_route_summary.rpt a]
puts -nonewline $channel $wire_length
close $channel
report_design_area
