# Corners: SS for setup, FF for hold; the macros have one typical view for both
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Any warning while reading the constraints, such as a name that matches
# nothing, stops the run
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
    error "constraints/func.sdc: $line"
  }
}

# Hold repair with the HB delay cells, which the dont-use pattern *xp* bars
# elsewhere. One of them holds a short path where a chain of plain buffers
# would be needed.
proc hold_repair {} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  set_dont_use $::env(HOLD_CELLS)
}

# Every supply pin of every cell on a supply net
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# Every endpoint constrained and clocked. The scan inputs (SI) stay open until
# the chains are stitched, so only those unconnected pins may go untimed.
proc check_endpoints {} {
  set problems 0
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set pins {}
    foreach name [lrange $problem 1 end] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend pins $name
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getNet] ne "NULL"} {
        lappend pins $name
      }
    }
    if {[llength $pins] > 0 || [llength $problem] == 1} {
      puts "[lindex $problem 0] [lrange $pins 0 9]"
      incr problems
    }
  }
  if {$problems > 0} {
    error "timing checks found $problems kinds of unconstrained or unclocked paths"
  }
}

# Detailed placement leaves a site free on each cell's right, so that the
# router reaches the pins of abutting cells. In run backend_signoff, without
# it, pin access over the register file's read multiplexers failed.
proc set_cell_padding {} {
  set_placement_padding -global -right $::env(CELL_PAD_SITES)
  set_placement_padding -masters $::env(PIN_DENSE_MASTERS) -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
}
