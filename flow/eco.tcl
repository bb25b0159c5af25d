source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl
source flow/reroute.tcl
source flow/electrical.tcl

set ::clock_tree_built 1
set_thread_count $::env(THREADS)
# Input. A first pass that leaves setup or hold under zero on its extracted
# routes writes 8_eco_first, and the next attempt repairs that database again.
set first_pass_output $::env(BUILD)/8_eco_first
set second_pass [file exists $first_pass_output.odb]
set input [expr {$second_pass ? $first_pass_output : "$::env(BUILD)/8_route"}]
read_db $input.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_cell_padding
set block [ord::get_db_block]
set reports $::env(BUILD)/reports

# Timing on the extracted routes. Extraction drops the router's patches from
# the database in memory, so the routed database is extracted in a session of
# its own and this one reads the result.
read_spef -corner slow $input.spef
read_spef -corner fast $input.spef

proc slack_line {label} {
  return [format "%s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $label \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}

set before [slack_line "routed"]
puts $before
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/8_eco_hold_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $reports/8_eco_setup_before.rpt

# Cells as routed: each one's master and place, to find what repair touches
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew, setup and hold repair on the extracted parasitics. Every cell in
# place is locked while the new cells are legalized, so that only those move.
# The margin keeps slew within the limit when the reroute lengthens a net.
# In run release_1_1, without it, net10145's 21 pins came out of the route
# up to 6.9 ps over the 320 ps limit at SS.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)

# Nets whose load pins stay over the slew limit on the extracted routes,
# which repair_design's estimate does not see, get their farther loads moved
# behind a new buffer at those loads' centre
set slow_nets {}
report_check_types -max_slew -violators > $reports/8_eco_slew_before.rpt
set channel [open $reports/8_eco_slew_before.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    lappend slow_nets [get_full_name $net]
  }
}
close $channel
puts "nets over the slew limit on the extracted routes: [llength [lsort -unique $slow_nets]]"

# Nets that an earlier attempt's reroute left over the limit, among them
# those that repair_design built on estimated parasitics
set slew_list $::env(BUILD)/8_eco_slew_nets.txt
set listed_nets {}
if {[file exists $slew_list]} {
  set channel [open $slew_list]
  set listed_nets [split [string trim [read $channel]] \n]
  close $channel
  foreach net_name $listed_nets {
    if {[$block findNet $net_name] eq "NULL"} {
      error "$slew_list lists $net_name, which this attempt did not build"
    }
  }
  puts "nets listed by an earlier attempt: [llength $listed_nets]"
}
set slow_nets [lsort -unique [concat $slow_nets $listed_nets]]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set split_number 0
foreach net_name $slow_nets {
  set net [$block findNet $net_name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [llength $loads] < 4} {
    continue
  }
  set origin [[$driver getInst] getLocation]
  set by_distance {}
  foreach iterm $loads {
    set location [[$iterm getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    lappend by_distance [list $distance $iterm]
  }
  set by_distance [lsort -integer -index 0 $by_distance]
  set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
  set x 0
  set y 0
  foreach entry $far {
    set location [[[lindex $entry 1] getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  incr split_number
  set buffer [odb::dbInst_create $block $buffer_master eco_split_buffer$split_number]
  set far_net [odb::dbNet_create $block eco_split_net$split_number]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  puts "split $net_name: [llength $far] of [llength $loads] loads behind eco_split_buffer$split_number"
}
# Clock leaves over the slew limit. Sign-off holds clock pins to 60 ps at
# TT, and our corners are SS and FF. The worst clock pins of runs
# release_1_2_split and release_1_2_leaves had 0.89 to 0.91 of their SS slew
# at TT, so a leaf buffer with a flop pin over ECO_CLOCK_SLEW_PS at SS on the
# extracted routes becomes a BUFx24. In run release_1_2_leaves the leaf of
# register row 45 came out of detailed routing with 41% more wire than in
# run release_1_2_split and 63.0 ps at TT.
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_UPSIZE)]
set upsized_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set leaf [$driver getInst]
  if {[[$leaf getMaster] getName] eq $::env(CLOCK_LEAF_UPSIZE)} {
    puts "[get_full_name $pin] is still over $::env(ECO_CLOCK_SLEW_PS) ps at SS behind [$leaf getName]"
    continue
  }
  if {[[$leaf getMaster] getName] ne $::env(CTS_BUFFER)} {
    error "[get_full_name $pin] is over $::env(ECO_CLOCK_SLEW_PS) ps at SS behind [$leaf getName], not a $::env(CTS_BUFFER)"
  }
  if {[lsearch -exact $upsized_leaves $leaf] < 0} {
    lappend upsized_leaves $leaf
  }
}
foreach leaf $upsized_leaves {
  $leaf swapMaster $leaf_master
  puts "clock leaf [$leaf getName] made a $::env(CLOCK_LEAF_UPSIZE)"
}
puts "clock leaves over $::env(ECO_CLOCK_SLEW_PS) ps at SS: [llength $upsized_leaves]"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS)
hold_repair
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $upsized_leaves $inst] >= 0} {
    continue
  }
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend touched $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO touched [llength $touched] cells"

global_connect
global_route -end_incremental

# Nothing touched, nothing to route
set violations 0
if {[llength $touched] > 0} {
  set violations [reroute $block $reports/8_eco_drc.rpt $::env(ROUTE_PASSES) $::env(BUILD)/8_eco_retry_nets.txt]
}
if {$violations > 0} {
  write_db $::env(BUILD)/8_eco_failed.odb
  error "detailed routing after the ECO left $violations violations, listed in $reports/8_eco_drc.rpt"
}

write_db $::env(BUILD)/8_eco.odb

# Timing after the ECO, extracted after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/8_eco.spef
read_spef -corner slow $::env(BUILD)/8_eco.spef
read_spef -corner fast $::env(BUILD)/8_eco.spef
set after [slack_line "after ECO"]
puts $after
set channel [open $reports/8_eco_summary.rpt w]
puts $channel $before
puts $channel $after
puts $channel "cells touched [llength $touched] of [llength [dict keys $placed]] before the ECO"
puts $channel "router violations $violations"
puts $channel "clock leaves made a $::env(CLOCK_LEAF_UPSIZE): [llength $upsized_leaves]"
close $channel
report_tns -max -digits 1 >> $reports/8_eco_summary.rpt
report_tns -min -digits 1 >> $reports/8_eco_summary.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/8_eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $reports/8_eco_setup.rpt

# Electrical limits on the extracted routes. A failing database is renamed,
# so that make does not take it as built.
set electrical [electrical_violations $reports/8_eco_electrical.rpt]
set channel [open $reports/8_eco_summary.rpt a]
puts $channel "electrical violations $electrical"
close $channel
if {$electrical > 0} {
  file rename -force $::env(BUILD)/8_eco.odb $::env(BUILD)/8_eco_failed.odb

  # A net not yet split is listed, and the stage ends with status 3 so that
  # the next attempt splits it with the others (Makefile, run_retry). In run
  # release_1_2_split a repeater's net from repair_design came out of the
  # reroute 0.7 ps over the limit.
  set new_nets {}
  set channel [open $reports/8_eco_electrical.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
      if {[lsearch -exact $listed_nets $net_name] < 0 && [lsearch -exact $new_nets $net_name] < 0} {
        lappend new_nets $net_name
      }
    }
  }
  close $channel
  if {[llength $new_nets] > 0} {
    set channel [open $slew_list a]
    foreach net_name $new_nets {
      puts $channel $net_name
    }
    close $channel
    puts "$electrical slew or capacitance violations after the ECO on [llength $new_nets] nets not split yet, listed in $slew_list"
    exit 3
  }
  error "$electrical slew or capacitance violations after the ECO, listed in $reports/8_eco_electrical.rpt"
}

# Timing on the extracted routes. The reroute of an upsized clock leaf moves
# its arrival, which the hold repair before it cannot see. In run
# release_1_2_leaves row 38's leaf came out about 16 ps earlier at FF and a
# scan link from it missed hold by 6.4 ps. The repairs also time the nets of
# their new cells on wire-load models (EST-0027): in run release_1_2_rows a
# slew buffer and an 86 ps hold buffer on front.d2[196]'s net took setup
# from +4.1 to -17.1 ps at SS. A first pass under zero on either hands its
# database to a second pass (status 3, run_retry), which repairs it again
# with every net extracted.
set setup_slack [sta::worst_slack -max -scene slow]
set hold_slack [sta::worst_slack -min -scene fast]
if {$setup_slack < 0 || $hold_slack < 0} {
  if {$second_pass} {
    file rename -force $::env(BUILD)/8_eco.odb $::env(BUILD)/8_eco_failed.odb
    error [format "setup WNS %.1f ps at SS, hold WNS %.1f ps at FF after the second pass" $setup_slack $hold_slack]
  }
  file rename -force $::env(BUILD)/8_eco.odb $first_pass_output.odb
  file rename -force $::env(BUILD)/8_eco.spef $first_pass_output.spef
  puts [format "setup WNS %.1f ps at SS, hold WNS %.1f ps at FF after the first pass, which the next attempt repairs" $setup_slack $hold_slack]
  exit 3
}
