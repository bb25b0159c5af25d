# Close of every ECO round: legalize, reroute, fill and write the views

# Cells that kept their outline and place are locked, so that only new
# and resized cells move. An SLVT swap keeps the LVT cell's outline.
proc footprint {master} {
  return [regsub {_ASAP7_75t_S?L$} $master ""]
}

# Worst setup path through the cells that this round added
proc report_new_cells {added path} {
  if {[llength $added] == 0} {
    return
  }
  set outputs [get_pins -of_objects [get_cells $added] -filter "direction == output"]
  report_checks -path_delay max -scenes slow -through $outputs -digits 1 > $path
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $placed $name] master location
  if {[footprint $master] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The padding serves the cells placed now. The A database of run
# backend_signoff was placed before the flow padded cells and breaks it at
# 23,351 cells, so the check goes without it.
set_placement_padding -global -right 0
check_placement -verbose
step_done "legalization"

# What the round touched. Nets of new, moved or refooted cells and of cells
# whose pins were swapped lose their wires; a Vt swap in place keeps them.
set added {}
set resized {}
set moved {}
set pin_swapped {}
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $physical_cells} {
    continue
  }
  if {![dict exists $placed $name]} {
    lappend added $name
    set reroute 1
  } else {
    lassign [dict get $placed $name] old_master old_location old_nets
    set reroute 0
    if {$old_master ne $master} {
      lappend resized $name
      set reroute [expr {[footprint $old_master] ne [footprint $master]}]
    }
    if {$old_location ne [$inst getLocation]} {
      lappend moved $name
      set reroute 1
    }
    set new_nets [pin_nets $inst]
    if {$old_nets ne $new_nets} {
      set reroute 1
      if {[lsort [dict values $old_nets]] eq [lsort [dict values $new_nets]]} {
        lappend pin_swapped $name
      }
    }
  }
  if {!$reroute} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
set rerouted [lsort -unique $rerouted]
set touched [lsort -unique [concat $added $resized $moved $pin_swapped]]
set channel [open $reports/round${round}_touched.txt w]
foreach name $added {
  puts $channel "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  puts $channel "resized $name [lindex [dict get $placed $name] 0] [[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
  puts $channel "moved $name"
}
foreach name $pin_swapped {
  puts $channel "pins swapped $name"
}
close $channel
global_connect
global_route -end_incremental

# Incremental global route takes the wires off the nets of every cell that
# changed master, Vt swaps too: round 1's 222 swaps on run closure_pad's
# database left 549 nets open. Every net left without a wire is routed again.
set rerouted [lsort -unique [concat $rerouted [unwired_nets $block]]]
set counts "round $round touched [llength $touched] cells: [llength $added] added, [llength $resized] resized, [llength $moved] moved, [llength $pin_swapped] with pins swapped; [llength $rerouted] nets rerouted"
puts $counts
step_done "incremental global route"

# Dry run: with ECO_ROUTE=0 the round ends before detailed routing. Its
# timing keeps the extracted parasitics of every net as routed, which holds
# for the Vt swaps, whose wires stay; the nets to be rerouted carry the
# resizer's estimates.
if {!$::env(ECO_ROUTE)} {
  set after [slack_line "round $round after, extracted parasitics, [llength $rerouted] nets to reroute as estimated"]
  puts $after
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/round${round}_setup_after.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/round${round}_hold_after.rpt
  report_new_cells $added $reports/round${round}_setup_new_cells.rpt
  write_db $::env(B_BUILD)/${round}_eco_unrouted.odb
  step_done "timing after, database written"
  set channel [open $reports/round${round}_summary.rpt w]
  puts $channel $before
  puts $channel $after
  puts $channel $counts
  puts $channel "not detailed-routed: ECO_ROUTE=0"
  puts $channel [join $step_times \n]
  close $channel
  exit
}

set violations 0
if {[llength $rerouted] > 0} {
  set violations [reroute $block $reports/round${round}_drc.rpt $::env(ROUTE_PASSES) $::env(B_BUILD)/round${round}_retry_nets.txt]
}
set open_nets [unwired_nets $block]
if {[llength $open_nets] > 0} {
  error "round $round left [llength $open_nets] nets without a wire, first [lindex $open_nets 0]"
}
step_done "detailed route"

# A round that fails writes only a _failed database, so that make takes
# nothing of it as built
if {$violations > 0} {
  write_db $::env(B_BUILD)/${round}_eco_failed.odb
  error "detailed routing in round $round left $violations violations, listed in $reports/round${round}_drc.rpt"
}

# Fill and supplies. Extraction drops the router's patches from the
# database in memory, and a DEF written after it lacked 106,162 wires and
# vias of the routed database (run release_1_2), so the database and its
# views are written before it, under names that make takes for nothing.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set unchecked $::env(B_BUILD)/${round}_eco_unchecked
write_db $unchecked.odb
write_def $unchecked.def
write_verilog -remove_cells $physical_cells $unchecked.v
write_sdc $unchecked.sdc
step_done "fill"

# Timing and electrical limits on the new routes, extracted after the
# database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(B_BUILD)/${round}_eco.spef
read_spef -corner slow $::env(B_BUILD)/${round}_eco.spef
read_spef -corner fast $::env(B_BUILD)/${round}_eco.spef
set after [slack_line "round $round after, extracted"]
puts $after
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/round${round}_setup_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/round${round}_hold_after.rpt
report_new_cells $added $reports/round${round}_setup_new_cells.rpt
set electrical [electrical_violations $reports/round${round}_electrical.rpt]
step_done "extraction, timing and electrical limits"

set channel [open $reports/round${round}_summary.rpt w]
puts $channel $before
puts $channel $after
puts $channel $counts
puts $channel "router violations $violations"
puts $channel "electrical violations $electrical"
puts $channel [join $step_times \n]
close $channel
if {$electrical > 0} {
  file rename -force $unchecked.odb $::env(B_BUILD)/${round}_eco_failed.odb
  file delete $unchecked.def $unchecked.v $unchecked.sdc
  error "$electrical slew or capacitance violations after round $round, listed in $reports/round${round}_electrical.rpt"
}

# Views of the checked round
file rename -force $unchecked.odb $::env(B_BUILD)/${round}_eco.odb
file copy -force $::env(B_BUILD)/${round}_eco.odb $::env(B_BUILD)/9_final.odb
file copy -force $::env(B_BUILD)/${round}_eco.spef $::env(B_BUILD)/9_final.spef
foreach view {def v sdc} {
  file rename -force $unchecked.$view $::env(B_BUILD)/9_final.$view
}
step_done "views"
