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

# A repair that stops on a routed net whose tree the resizer cannot build
# from its wires adds the net to the round's list and ends the process with
# status 3, for the recipe to run the round again
proc resize {args} {
  utl::teeStringBegin
  set failed [catch {repair_timing {*}$args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $log line name]} {
    error "repair_timing $args: $message"
  }
  set channel [open $::resizer_file a]
  puts $channel $name
  close $channel
  puts "Net $name: no tree from its wires, routed globally in the next attempt"
  exit 3
}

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

# Cells as routed: each one's master, place and the net on each pin
proc pin_nets {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [lsort -stride 2 -index 0 $connections]
}
set physical_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}
# The resizer builds its buffer trees on routed nets from their wires, and
# on one net of the release_1_2 A database it found only one of two loads
# (RSZ-0074) and stopped the round. A round that stops so lists the net, and
# the next attempt takes that net's wires off and routes it globally before
# the repair, as it would route a new net.
set resizer_file $::env(B_BUILD)/round${round}_resizer_nets.txt
if {[file exists $resizer_file]} {
  set channel [open $resizer_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$resizer_file names net $name, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  puts "Routed globally before the repair, listed by an earlier attempt: [llength $names] nets"
}
global_route -start_incremental
step_done "timing before, fill removed"
