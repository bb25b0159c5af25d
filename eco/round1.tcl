# Round 1 of the B stepping's timing ECO: the A database at 1.20 ns. On the
# A database of run backend_signoff the worst paths ran from a slice-table
# bank's read data through the hit compare (XNOR, OR4 trees, AND4/AND5) to
# the queues' clock-gate enables and to front.slices.write_pc_q, 21 ps short
# at SS.
# The bank's clock-to-output and the tree's latencies are frozen, so the
# repair is in the compare logic: SLVT first, then sizes and buffers.
set ::env(ECO_ROUND) 1
source eco/start_round.tcl

# SLVT swaps on the critical cones. Only combinational LVT cells on paths
# under the target change flavour; flops, clock gates and macros keep
# theirs, since the clock tree and its sinks are frozen. An SLVT cell has
# the LVT cell's pins and outline, so its wires stay as routed.
set target $::env(ECO_SETUP_TARGET_PS)
set frozen_masters {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|TAPCELL|FILLER|DECAP)}
set swapped {}
for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES)} {incr pass} {
  set scores {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 10 \
                  -unique_paths_to_endpoint -slack_max $target -sort_by_slack] {
    set shortfall [expr {$target - [get_property $path slack]}]
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[regexp $frozen_masters $master] || ![string match *_ASAP7_75t_L $master]} {
        continue
      }
      dict incr scores [$inst getName] [expr {int(ceil($shortfall))}]
    }
  }
  if {[dict size $scores] == 0} {
    break
  }

  # The cells that most paths share and miss by most go first
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $scores]
  set count 0
  foreach {name score} $ranked {
    if {$count == $::env(ECO_SWAPS_PER_PASS)} {
      break
    }
    set inst [$block findInst $name]
    set slvt [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {$slvt eq "NULL"} {
      continue
    }
    $inst swapMaster $slvt
    lappend swapped $name
    incr count
  }
  puts [format "SLVT pass %d: %d of %d cells, setup WNS %.1f ps at SS" $pass $count [dict size $scores] [sta::worst_slack -max -scene slow]]
  if {[sta::worst_slack -max -scene slow] >= $target} {
    break
  }
}
puts "SLVT swaps: [llength $swapped] cells"
step_done "SLVT swaps"

# Sizes, buffers and swaps of like pins on what the Vt swaps left under the
# target. Cloning and buffer removal are kept out. The resizer judges a pin
# swap on estimated wires, and builds no buffer on a routed net (RSZ-0075),
# so its last slack can lie well above the extracted one (run release_1_2).
resize -setup -setup_margin $target -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap
step_done "setup sizing and buffering"

# Hold at FF with the HB delay cells, up to ECO_HOLD_MARGIN_PS. The
# swaps and sizes above can take hold slack from paths that A meets.
unset_dont_use $::env(HOLD_CELLS)
resize -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
set_dont_use $::env(HOLD_CELLS)
step_done "hold buffering"

source eco/end_round.tcl
