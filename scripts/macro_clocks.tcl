source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl

set reports $::env(BUILD)/reports
set ::clock_tree_built 1
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/7_groute.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The database keeps no global routes, so they are made again on the repaired
# netlist. The stage's extra adjustments over pin-dense bins are left out, so
# a few nets may take other layers than the stage's routes did.
pin_access
global_route
estimate_parasitics -global_routing

# Targets and tree arrivals from the tree stage's report
set tree_report $reports/5_cts_macro_clocks.rpt
if {![file exists $tree_report]} {
  error "no $tree_report"
}
set tree [dict create]
set channel [open $tree_report]
gets $channel
gets $channel
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 2]]} {
    error "unparsed line in $tree_report: $line"
  }
  dict set tree [lindex $fields 0] [lrange $fields 1 5]
}
close $channel

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "timing has no pin $name"
  }
  return $pin
}

proc worst {values} {
  if {[llength $values] == 0} {
    return NaN
  }
  return [tcl::mathfunc::min {*}$values]
}

# Each macro clock pin at global route beside its target and its arrival at
# the tree, with the worst hold slack at the macro's inputs at FF and the
# worst setup slack through its read data at SS
set output $reports/7_groute_macro_clocks.rpt
set channel [open $output w]
puts $channel [format "%-58s %-22s %6s %6s %6s %6s %6s %6s %8s %8s" pin gate target tree route target tree route hold setup]
puts $channel [format "%-58s %-22s %6s %6s %6s %6s %6s %6s %8s %8s" "" "" SS SS SS FF FF FF inputs "read data"]
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  # Each corner's library gives the pin once
  foreach pin_name [lsort -unique [lmap lib_pin [get_lib_pins -filter "is_clock==1" [$master getName]/*] {get_name $lib_pin}]] {
    set iterm [$inst findITerm $pin_name]
    set name "[$inst getName]/$pin_name"
    if {![dict exists $tree $name]} {
      error "$name is not in $tree_report"
    }
    lassign [dict get $tree $name] cell target_slow tree_slow target_fast tree_fast
    set pin [sta_pin $iterm]
    set hold {}
    set setup {}
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other isOutputSignal]} {
        set slack [get_property [sta_pin $other] slack_max]
        if {[string is double -strict $slack] && $slack < 1e6} {
          lappend setup $slack
        }
      } elseif {$other ne $iterm} {
        set slack [get_property [sta_pin $other] slack_min]
        if {[string is double -strict $slack] && $slack < 1e6} {
          lappend hold $slack
        }
      }
    }
    puts $channel [format "%-58s %-22s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %8.1f %8.1f" $name $cell \
      $target_slow $tree_slow [get_property $pin arrival_max_rise] \
      $target_fast $tree_fast [get_property $pin arrival_min_rise] [worst $hold] [worst $setup]]
    incr pins
  }
}
close $channel
if {$pins != [dict size $tree]} {
  error "found $pins macro clock pins, $tree_report has [dict size $tree]"
}
puts "Wrote $output for $pins macro clock pins"
