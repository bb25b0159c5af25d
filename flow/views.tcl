source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set view $::env(VIEW)
set views $::env(BUILD)/views
file mkdir $views
read_db $::env(BUILD)/9_final.odb

# Abstract. The top routes over the block on M8 and M9 only, so every layer
# below is blocked whole, while M8 and M9 are blocked only where the supply
# straps lie. The straps come from the database: the writer's own shapes mode
# would list every signal wire as well.
if {$view eq "abstract"} {
  set top_layers {M8 M9}
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in $top_layers} {
          set corners {}
          foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            lappend corners [expr {double($coordinate) / $micron}]
          }
          dict lappend straps $layer "     RECT  [join $corners] ;"
        }
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $views/blocked.lef
  set channel [open $views/blocked.lef r]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set channel [open $views/$::env(DESIGN).lef.part w]
  set in_obstructions 0
  set replaced 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$line eq "  END"} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
      set replaced [expr {$layer in $top_layers}]
      puts $channel $line
      if {$replaced} {
        puts $channel [join [dict get $straps $layer] \n]
      }
    } elseif {!($in_obstructions && $replaced)} {
      puts $channel $line
    }
  }
  close $channel
  file rename -force $views/$::env(DESIGN).lef.part $views/$::env(DESIGN).lef
  file delete $views/blocked.lef
  foreach layer $top_layers {
    puts "$layer: [llength [dict get $straps $layer]] strap shapes kept as obstructions"
  }
  exit
}

# One corner's Liberty only. With both corners loaded the model takes the
# slow clock-to-output into the fast view as well. A mode's constraints are
# written with the slow corner, since their port budgets name a reference
# register rather than a time of one corner.
set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS sdc SLOW_LIBS} $view]
foreach lib $::env($libraries) {
  read_liberty $lib
}

# Any warning while reading the parasitics or the constraints, such as a name
# that matches nothing, stops the run
proc read_without_warnings {command path} {
  utl::teeStringBegin
  $command $path
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
    error "$path: $line"
  }
}
read_without_warnings read_spef $::env(BUILD)/9_final.spef
set ::clock_tree_built 1

# A mode's constraints as the tools read them on the final netlist, with no
# script of their own
if {$view eq "sdc"} {
  read_without_warnings read_sdc $::env(VIEW_SDC)
  set mode [file rootname [file tail $::env(VIEW_SDC)]]
  write_sdc $views/$::env(DESIGN)_$mode.sdc
  exit
}

# Function constraints after the tree. Two of their boundary conditions would
# go into every arc of the model, so they are left out while the constraints
# are read: the clock ports' driving cell, which OpenSTA keeps over a later
# set_drive 0, and the 10 fF on every port, which a later set_load 0 does not
# take out of the model.
set clock_ports {clk axi_clk}
set unloaded_ports {}
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_all
proc ::sta::set_drive_cell_cmd {library cell port args} {
  if {[get_full_name $port] in $::clock_ports} {
    puts "No driving cell on clock port [get_full_name $port]"
    return
  }
  ::sta::set_drive_cell_all $library $cell $port {*}$args
}
rename ::sta::set_port_ext_pin_cap ::sta::set_port_ext_pin_cap_all
proc ::sta::set_port_ext_pin_cap {port args} {
  lappend ::unloaded_ports [get_full_name $port]
}
read_without_warnings read_sdc $::env(VIEW_SDC)
rename ::sta::set_drive_cell_cmd {}
rename ::sta::set_drive_cell_all ::sta::set_drive_cell_cmd
rename ::sta::set_port_ext_pin_cap {}
rename ::sta::set_port_ext_pin_cap_all ::sta::set_port_ext_pin_cap
puts "No external load on [llength [lsort -unique $unloaded_ports]] of [llength [get_ports *]] ports"

# Clock ports driven ideally: no slew at the ports, no delay on their rows
foreach port $clock_ports {
  set slew [get_property [get_ports $port] slew_max_rise]
  puts [format "%s slew %.1f ps" $port $slew]
  if {$slew != 0} {
    error "clock port $port still has a driver"
  }
}
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -digits 1

set model $views/$::env(DESIGN)_$view.lib
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $model.part

# Supplies as pg_pin. The writer lists VDD and VSS as signal inputs, which the
# netlist has no ports for.
set channel [open $model.part r]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage *: ([0-9.]+);\n} $text line voltage]} {
  error "$model: no nom_voltage"
}
set text [string map [list $line "$line  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"] $text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set signal "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  if {[string first $signal $text] < 0} {
    error "$model: no unloaded input pin $supply"
  }
  set text [string map [list $signal "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}\n"] $text]
}
set channel [open $model.part w]
puts -nonewline $channel $text
close $channel
file rename -force $model.part $model
