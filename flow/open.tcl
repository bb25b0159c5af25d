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
