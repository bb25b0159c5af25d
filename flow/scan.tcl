source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl

set ::clock_tree_built 1
read_db $::env(BUILD)/5_cts.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_cell_padding
set block [ord::get_db_block]

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set clock_of [dict create]
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set register [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $clock_of $register]} {
      error "$register is clocked by both clocks"
    }
    dict set clock_of $register $clock
  }
}
foreach flop $flops {
  if {![dict exists $clock_of $flop]} {
    error "$flop has no clock"
  }
}

# Reset entry registers. Each reset port reaches the D pin of its register
# through the input buffer and an inverter.
proc entry_registers {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
          }
          continue
        }
        set inputs 0
        set output NULL
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal]} {
            set output [$pin getNet]
          }
        }
        if {$inputs == 1 && $output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  if {[llength $found] == 0} {
    error "no register samples $port"
  }
  return $found
}

set reset_registers [concat [entry_registers rst_n] [entry_registers axi_rst_n]]
puts "Reset entry registers: $reset_registers"

# Serpentine lanes of points {name x y}. They are cut into an even number
# of lanes of equal count from north to south, the first lane running east,
# the next west and so on, so that the order starts and ends at the west edge,
# where the scan ports are.
proc lanes {points lane_height} {
  set points [lsort -real -decreasing -index 2 $points]
  set span [expr {[lindex $points 0 2] - [lindex $points end 2]}]
  set count [llength $points]
  set lanes [expr {max(2, 2 * round($span / (2.0 * $lane_height)))}]
  set lanes [expr {max(1, min($lanes, 2 * ($count / 2)))}]
  set result {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set direction [expr {$lane % 2 == 0 ? "-increasing" : "-decreasing"}]
    set names {}
    foreach point [lsort -real $direction -index 1 [lrange $points $first $last]] {
      lappend names [lindex $point 0]
    }
    lappend result $names
  }
  return $result
}

proc flop_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Centre of each group in a dict of flop names
proc leaf_centres {members} {
  set centres {}
  dict for {leaf names} $members {
    set x 0.0
    set y 0.0
    foreach name $names {
      lassign [flop_centre $name] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    lappend centres [list $leaf [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
  }
  return $centres
}

# Chains of one clock, of equal length. A link between flops of two clock
# leaves is a hold path across the skew between them, so the flops of one
# leaf follow each other: the leaves are taken from north to south by their
# centre and the flops cut into bands of equal count, so that a leaf is split
# only where a band ends. Inside a band the leaves run in serpentine lanes,
# and the flops of each leaf run in the direction of its lane.
proc leaf_chains {flops chains leaf_lane_height} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach flop $flops {
    set net [[[$block findInst $flop] findITerm CLK] getNet]
    dict lappend members [$net getName] $flop
  }
  set sequence {}
  foreach leaf [lsort -real -decreasing -index 2 [leaf_centres $members]] {
    foreach name [dict get $members [lindex $leaf 0]] {
      lappend sequence [list $name [lindex $leaf 0]]
    }
  }
  set count [llength $sequence]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $sequence [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set pieces [dict create]
    foreach entry $band {
      dict lappend pieces [lindex $entry 1] [lindex $entry 0]
    }
    set order {}
    set lane 0
    foreach leaf_lane [lanes [leaf_centres $pieces] $leaf_lane_height] {
      set direction [expr {$lane % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach leaf $leaf_lane {
        set points {}
        foreach name [dict get $pieces $leaf] {
          lappend points [list $name {*}[flop_centre $name]]
        }
        foreach point [lsort -real $direction -index 1 $points] {
          lappend order [lindex $point 0]
        }
      }
      incr lane
    }
    lappend result $order
  }
  return $result
}

# Chains 0 to 6 on clk and chain 7 on axi_clk
set leaf_lane_height 10.0
set core_flops {}
set axi_flops {}
foreach flop $flops {
  if {[dict get $clock_of $flop] eq "clk"} {
    lappend core_flops $flop
  } else {
    lappend axi_flops $flop
  }
}
set core_chains 7
set chains [concat [leaf_chains $core_flops $core_chains $leaf_lane_height] [leaf_chains $axi_flops 1 $leaf_lane_height]]
set chain_clocks [concat [lrepeat $core_chains clk] axi_clk]

# A reset entry register at either end of a chain changes places with its
# neighbour
set ordered {}
foreach order $chains {
  foreach end {0 end} inner {1 end-1} {
    if {[lindex $order $end] in $reset_registers} {
      set swap [lindex $order $inner]
      lset order $inner [lindex $order $end]
      lset order $end $swap
    }
  }
  foreach end {0 end} {
    if {[lindex $order $end] in $reset_registers} {
      error "reset entry register [lindex $order $end] ends a chain"
    }
  }
  lappend ordered $order
}
set chains $ordered

# Stitch: scan_in to the first SI, each QN to the next SI, and the last QN
# through an AND gate with scan_en to the buffer at scan_out, which takes the
# place of the tie cell that held the port low. The gate holds scan_out low
# in function mode, where a chain may end on a flop that reset never sets.
set old_ties {}
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set chain 0
foreach order $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [$block findInst $flop]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${flop}_scan"]
      $output connect $net
    }
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers [$out_net getITerms]
  if {[llength $drivers] != 1 || ![[lindex $drivers 0] isOutputSignal]} {
    error "scan_out\[$chain\] has [llength $drivers] pins on its net, expected one driver"
  }
  set driver [[lindex $drivers 0] getInst]
  set driver_master [[$driver getMaster] getName]
  if {[string match TIE* $driver_master]} {
    set location [$driver getLocation]
    odb::dbInst_destroy $driver
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "scan_out_buffer_$chain"]
    $driver setLocation {*}$location
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $out_net
  } elseif {[string match BUF* $driver_master]} {
    set tie_net [[$driver findITerm A] getNet]
    if {$tie_net ne "NULL" && [lsearch -exact $old_ties $tie_net] < 0} {
      lappend old_ties $tie_net
    }
    [$driver findITerm A] disconnect
  } else {
    error "scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not a tie cell or a buffer"
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$driver getLocation]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  [$driver findITerm A] connect $gated
  incr chain
}

# Tie cells left without a load
foreach tie_net $old_ties {
  set loads 0
  set tie NULL
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    if {$tie ne "NULL"} {
      puts "Removing [$tie getName], which tied scan_out low"
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}

# Port buffers and electrical repair with scan_en free, as in placement,
# since scan_en reaches every flop and clock gate
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup, then hold, at both corners, with the chains in place
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
set cells_before_hold [llength [$block getInsts]]
hold_repair
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(BUILD)/6_scan.odb
write_sdc $::env(BUILD)/6_scan.sdc

# Chains for the scan shift simulation
set reports $::env(BUILD)/reports
set channel [open $reports/scan_chains.txt w]
foreach order $chains clock $chain_clocks chain {0 1 2 3 4 5 6 7} {
  puts $channel "chain $chain clock $clock length [llength $order]"
  foreach flop $order {
    puts $channel [string map {\\ {}} $flop]
  }
}
close $channel

# Chain summary. Every link runs from QN to SI, so each flop inverts.
set channel [open $reports/6_scan.rpt w]
puts $channel "SDFH flops have QN only, so every link inverts: a chain of odd length\nshifts out the complement of what went in, and one of even length the same bits."
puts $channel ""
puts $channel [format "%-6s %-8s %7s %-9s %10s %12s  %s" chain clock length output wire_um leaf_changes "first, last"]
set total_changes 0
foreach order $chains clock $chain_clocks chain {0 1 2 3 4 5 6 7} {
  set length 0.0
  set changes 0
  set previous [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set previous_leaf NULL
  foreach flop $order {
    set inst [$block findInst $flop]
    set box [$inst getBBox]
    set length [expr {$length + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
    set previous $box
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "NULL" && $leaf ne $previous_leaf} {
      incr changes
    }
    set previous_leaf $leaf
  }
  incr total_changes $changes
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set length [expr {$length + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
  set output [expr {[llength $order] % 2 ? "inverted" : "true"}]
  puts $channel [format "%-6d %-8s %7d %-9s %10.1f %12d  %s, %s" $chain $clock [llength $order] $output \
    [ord::dbu_to_microns [expr {round($length)}]] $changes [lindex $order 0] [lindex $order end]]
}
puts $channel ""
puts $channel "Links between flops of two clock leaves: $total_changes"
puts $channel "Reset entry registers, kept off the chain ends: $reset_registers"
close $channel

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/6_scan_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/6_scan_hold.rpt
set channel [open $reports/6_scan_summary.rpt w]
puts $channel [format "setup WNS %.1f ps at SS" [sta::worst_slack -max -scene slow]]
puts $channel [format "hold WNS %.1f ps at FF, %.1f ps at SS" [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
puts $channel "cells [llength [$block getInsts]], of which $hold_buffers added by hold repair"
close $channel
report_tns -max -digits 1 >> $reports/6_scan_summary.rpt
report_tns -min -digits 1 >> $reports/6_scan_summary.rpt
report_clock_skew -setup -scenes slow -digits 1 > $reports/6_scan_clock.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/6_scan_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_scan_electrical.rpt
