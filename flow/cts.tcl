source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl

read_db $::env(BUILD)/4_place.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_cell_padding
set block [ord::get_db_block]

# Macro clocks, found through their gates. Each Liberty clock pin of a macro
# is driven by a clock gate of its own on clk. The gates come off the clock
# net, since the builder would give them a macro tree of their own, clocked
# far from their flops, and join the register tree once it is built. Each
# becomes a strong gate beside its pin.
set clock_net [[$block findBTerm clk] getNet]
set macro_gate_master [[ord::get_db] findMaster [lindex $::env(MACRO_GATE_CELLS) 0]]
set macro_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_pin_names [lsort -unique [lmap pin [get_lib_pins -filter "is_clock==1" [$master getName]/*] {get_name $pin}]]
  if {[llength $clock_pin_names] == 0} {
    error "[$master getName] has no Liberty clock pin"
  }
  foreach pin_name $clock_pin_names {
    set iterm [$inst findITerm $pin_name]
    set gated_net [$iterm getNet]
    if {$gated_net eq "NULL"} {
      error "[$inst getName]/$pin_name is unconnected"
    }
    set driver [$gated_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
      error "[$gate getName] clocks [$inst getName]/$pin_name from [[$gate_clock getNet] getName], not from clk"
    }
    if {[llength [$gated_net getITerms]] != 2} {
      error "[$gate getName] drives more than [$inst getName]/$pin_name"
    }
    $gate_clock disconnect
    $gate swapMaster $macro_gate_master
    $gate setLocation {*}[lrange [$iterm getAvgXY] 1 2]
    $gate setPlacementStatus PLACED
    lappend macro_gates [list $gate $iterm]
  }
}
puts "Took [llength $macro_gates] macro clock gates off clk"

# Trees on M5 wire, of LVT BUFx12. Dummy loads would leave buffers that
# drive nothing. The builder's default clusters gave 1,412 buffers for
# 10,679 sinks in run backend_signoff, about seven sinks a leaf and up to 88
# buffers in one 20 x 15 um bin over the register file, so the clusters are
# set larger.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load

# Register rows, rebuilt by hand. Each of the register file's rows has its
# own clock gate for 32 flops spread over the whole array, and the builder
# gave each an H-tree of five BUFx12, two nets of it on the tree's double
# spacing rule, which crowded the array's bins (run closure_td). Each row's
# buffers go, its gate becomes an ICGx4 in the middle of its flops, and
# ROW_LEAF_BUFFERS BUFx12 under it each drive one part of the flops, cut by
# halving across the longer side of their box. Four leaves of 8 flops left a
# pin at 68.3 ps at SS behind a leaf input of 207 ps (run release_1_2_leaves).
# Eight leaves at their flops' middle took the rows' worst pin to 34.7 ps at
# global route, but the gate's longer net then reached 276 ps at a leaf
# input, so each leaf sits ROW_LEAF_PULL of the way from its flops' middle
# towards the gate.
proc bisect {sinks parts} {
  if {$parts <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set parts [expr {$parts / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $parts] [bisect [lrange $sorted $half end] $parts]]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set row_gate_master [[ord::get_db] findMaster $::env(ROW_GATE)]
set removed_buffers 0
set row_buffers 0
set rows 0
foreach row_net [$block getNets] {
  if {![regexp $::env(ROW_CLOCK_NETS) [$row_net getName] -> row]} {
    continue
  }
  incr rows

  # Flop clock pins below the builder's buffers
  set sinks {}
  set buffers {}
  set nets [list $row_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::env(CTS_BUFFER) && [string match clkbuf_* [$inst getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
      }
    }
    set nets $next
  }

  # Builder's buffers out, sinks back on the gate's net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
  }
  $row_net setNonDefaultRule NULL

  # Gate in the middle of its flops
  set gate [[$row_net getFirstOutput] getInst]
  $gate swapMaster $row_gate_master
  lassign [centroid $sinks] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  # One leaf buffer for each part
  set part_index 0
  foreach part [bisect $sinks $::env(ROW_LEAF_BUFFERS)] {
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_row_${row}_$part_index"]
    set net [odb::dbNet_create $block "clknet_row_${row}_$part_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $row_net
    [$buffer findITerm Y] connect $net
    lassign [centroid $part] part_x part_y
    set buffer_x [expr {round($part_x + $::env(ROW_LEAF_PULL) * ($gate_x - $part_x))}]
    set buffer_y [expr {round($part_y + $::env(ROW_LEAF_PULL) * ($gate_y - $part_y))}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    foreach sink $part {
      [lindex $sink 0] connect $net
    }
    incr part_index
    incr row_buffers
  }
}
if {$rows == 0} {
  error "no net matches ROW_CLOCK_NETS $::env(ROW_CLOCK_NETS)"
}
puts "Register rows: $rows rebuilt, $removed_buffers builder's buffers removed, $row_buffers leaf buffers placed"

# Wide leaves. The bypass queue's entries each clock 99 flops
# spread over most of the die, and the builder gave each entry eight leaves
# of up to 21 flops over 40 x 18 um, whose clock slew reached 83.5 ps at TT
# against 60 (run closure_pad). The builder leaves a leaf buffer at its tap
# point, up to 20 um from its flops. Where a leaf's box, buffer included,
# has a half perimeter of more than LEAF_SPLIT_SPAN um, its buffer moves to
# the middle of its flops, and a leaf of more than LEAF_SPLIT_SINKS flops
# gets a second BUFx12, fed from the same net, for one half of them. The
# builder's leaves of clk and clk_regs (clkbuf_leaf_*) are taken too: one of
# 30 flops over 61 um reached 74.4 ps at TT (run release_1_2_split).
# A leaf is also taken where a flop's clock slew at SS on placement wires is
# over LEAF_SPLIT_SLEW_PS. Two bypass-queue leaves of 21 flops spanned 39.4
# and 39.8 um, had 56.6 and 55.3 ps here, and one reached 70.1 ps at TT
# once routed (run release_1_2_slew).
estimate_parasitics -placement
set split_leaves 0
set moved_leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_BUFFER) || ![regexp {^clkbuf_([0-9]|leaf_)} [$inst getName]]} {
    continue
  }
  set leaf_net [[$inst findITerm Y] getNet]
  set sinks {}
  set only_flops 1
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set only_flops 0
      break
    }
    lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  if {!$only_flops} {
    continue
  }
  lassign [lrange [[$inst findITerm Y] getAvgXY] 1 2] driver_x driver_y
  set xs [lsort -integer [concat $driver_x [lmap sink $sinks {lindex $sink 1}]]]
  set ys [lsort -integer [concat $driver_y [lmap sink $sinks {lindex $sink 2}]]]
  set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  set worst_slew 0
  foreach sink $sinks {
    set slew [get_property [get_pins [[[lindex $sink 0] getInst] getName]/CLK] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  if {$span <= $::env(LEAF_SPLIT_SPAN) && $worst_slew <= $::env(LEAF_SPLIT_SLEW_PS)} {
    continue
  }
  if {$span <= $::env(LEAF_SPLIT_SPAN)} {
    puts [format "%s: %d flops over %.1f um, clock slew %.1f ps at SS" [$inst getName] [llength $sinks] $span $worst_slew]
  }
  if {[llength $sinks] <= $::env(LEAF_SPLIT_SINKS)} {
    $inst setLocation {*}[centroid $sinks]
    incr moved_leaves
    continue
  }
  lassign [bisect $sinks 2] kept moved
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_split_$split_leaves"]
  set net [odb::dbNet_create $block "clknet_split_$split_leaves"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach sink $moved {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  $buffer setLocation {*}[centroid $moved]
  $buffer setPlacementStatus PLACED
  $inst setLocation {*}[centroid $kept]
  incr split_leaves
}
puts "Wide leaves: $split_leaves split, $moved_leaves buffers moved to their flops"

# Leaf buffers of the clk tree that no clock gate stops: buffers are
# followed from the port, clock gates are not
set leaves {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set flop_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name]} {
        incr flop_loads
      } elseif {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$flop_loads > 0 && $driver ne "NULL"} {
      lappend leaves [list [$driver getInst] {*}[lrange [$driver getAvgXY] 1 2]]
    }
  }
  set nets $next
}
puts "Found [llength $leaves] ungated leaf buffers on clk"

# Arrival at each macro clock pin as release 1.0 clocked it, with a BUFx12
# of its own beside its pins, fed like the nearest leaf buffer, and no gate.
# That arrival is each gate's target below.
proc nearest_leaf {leaves x y} {
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  return $best
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "timing has no pin $name"
  }
  return $pin
}

proc pin_arrivals {iterm} {
  set pin [sta_pin $iterm]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set reference_buffers {}
foreach entry $macro_gates {
  lassign $entry gate iterm
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set leaf [nearest_leaf $leaves $x $y]
  set index [llength $reference_buffers]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_reference_$index"]
  set net [odb::dbNet_create $block "clknet_reference_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set gated_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend reference_buffers [list $buffer $net $gated_net $leaf]
}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set targets {}
foreach entry $macro_gates reference $reference_buffers {
  lassign $entry gate iterm
  lassign $reference buffer net gated_net
  lappend targets [pin_arrivals $iterm]
  $iterm disconnect
  $iterm connect $gated_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Each gate on the nearest leaf's input net, where release 1.0's BUFx12 hung.
# Feeding a gate from higher in the tree hung long wires on the trunk and
# slowed every flop below it (the first trial of this script), so the gate's
# own delay is matched instead: every gate is tried as each cell of
# MACRO_GATE_CELLS, and keeps the one whose arrivals at SS and FF come
# nearest its target.
foreach entry $macro_gates reference $reference_buffers {
  set gate_clock [[lindex $entry 0] findITerm CLK]
  $gate_clock connect [[[lindex $reference 3] findITerm A] getNet]
}
set trials {}
foreach cell $::env(MACRO_GATE_CELLS) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no master $cell in MACRO_GATE_CELLS"
  }
  foreach entry $macro_gates {
    [lindex $entry 0] swapMaster $master
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $macro_gates {
    lappend arrivals [pin_arrivals [lindex $entry 1]]
  }
  lappend trials $arrivals
}
set macro_report {}
set index 0
foreach entry $macro_gates target $targets {
  lassign $entry gate iterm
  lassign $target target_slow target_fast
  set best_cell {}
  set best_error {}
  set tried {}
  foreach cell $::env(MACRO_GATE_CELLS) arrivals $trials {
    lassign [lindex $arrivals $index] slow fast
    lappend tried [format "%s %.1f/%.1f" $cell $slow $fast]
    set error [expr {max(abs($slow - $target_slow), abs($fast - $target_fast))}]
    if {$best_error eq {} || $error < $best_error} {
      set best_cell $cell
      set best_error $error
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $best_cell]
  puts [format "%s target %.1f/%.1f ps, tried %s" [$gate getName] $target_slow $target_fast [join $tried ", "]]
  lappend macro_report [list $iterm $gate $best_cell $target_slow $target_fast]
  incr index
}
puts "Fed [llength $macro_gates] macro clock gates"

# Timing with the built tree. The port budgets follow the mean clock
# arrival, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The AXI tree is far shallower than the core's, and the two clocks are timed
# as one synchronous pair, so buffers at the axi_clk pin delay its tree until
# the mean arrivals at SS are within half a buffer of each other
set axi_port [$block findBTerm axi_clk]
set box [$axi_port getBBox]
set x [ord::dbu_to_microns [expr {[$box xMax] + 1000}]]
set y [ord::dbu_to_microns [$box yMin]]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set step 0.0
set delay_buffers 0
while {$gap > $step / 2} {
  set name axi_clk_delay_$delay_buffers
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [[$axi_port getNet] getName] -location [list $x $y] \
    -buffer_name $name -net_name $name
  incr delay_buffers
  estimate_parasitics -placement
  set new_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  set step [expr {$gap - $new_gap}]
  if {$step <= 0} {
    error "a buffer at the axi_clk pin did not delay its tree"
  }
  set gap $new_gap
}
set balance [format "Inserted %d buffers at axi_clk. Mean arrivals: clk %.1f and axi_clk %.1f ps at SS, clk %.1f and axi_clk %.1f ps at FF" \
  $delay_buffers [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk fast] [mean_clock_arrival axi_clk fast]]
puts $balance

detailed_placement
estimate_parasitics -placement
set reports $::env(BUILD)/reports
set channel [open $reports/5_cts_clock.rpt w]
puts $channel $balance
close $channel
report_clock_skew -setup -scenes slow -digits 1 >> $reports/5_cts_clock.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/5_cts_clock.rpt
report_clock_latency -scenes slow -digits 1 >> $reports/5_cts_clock.rpt
report_clock_latency -scenes fast -digits 1 >> $reports/5_cts_clock.rpt

# Macro clock pins against their targets, with the worst hold slack at the
# macro's inputs at FF and the worst setup slack through its read data at SS
set channel [open $reports/5_cts_macro_clocks.rpt w]
puts $channel [format "%-58s %-22s %6s %6s %6s %6s %8s %8s" pin gate target final target final hold setup]
puts $channel [format "%-58s %-22s %6s %6s %6s %6s %8s %8s" "" "" SS SS FF FF inputs "read data"]
foreach entry $macro_report {
  lassign $entry iterm gate cell target_slow target_fast
  lassign [pin_arrivals $iterm] slow fast
  set inst [$iterm getInst]
  set hold {}
  set setup {}
  foreach other [$inst getITerms] {
    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta_pin $other]
    if {[$other isOutputSignal]} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 1e6} {
        lappend setup $slack
      }
    } elseif {$other ne $iterm} {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < 1e6} {
        lappend hold $slack
      }
    }
  }
  puts $channel [format "%-58s %-22s %6.1f %6.1f %6.1f %6.1f %8.1f %8.1f" \
    "[$inst getName]/[[$iterm getMTerm] getName]" $cell $target_slow $slow $target_fast $fast \
    [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup]]
}
close $channel

# Worst slew at a register's clock pin over both corners, against sign-off's
# clock slew limit
set worst_slew 0
set worst_pin {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set channel [open $reports/5_cts_clock.rpt a]
puts $channel [format "worst clock slew at a register %.1f ps, %s" $worst_slew $worst_pin]
close $channel
report_cts -out_file $reports/5_cts_tree.rpt

optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(BUILD)/5_cts.odb
write_sdc $::env(BUILD)/5_cts.sdc

# Reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_hold.rpt
set channel [open $reports/5_cts_summary.rpt w]
puts $channel [format "setup WNS %.1f ps at SS" [sta::worst_slack -max -scene slow]]
puts $channel [format "hold WNS %.1f ps at FF, %.1f ps at SS" [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
puts $channel "cells [llength [$block getInsts]]"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
