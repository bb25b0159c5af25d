# Incremental detailed route after an ECO. detailed_route's first two passes
# go over the whole die, however small the change. Run in steps instead,
# the router makes one pass over the whole die in rip-up mode 3 and then
# passes in mode 0, which work only in the windows that hold markers. No net
# is held, so the router checks every rule against every wire. Run
# eco_steps has the trials behind these settings.
set ROUTE_OFFSETS {-2 -4 -1 -3 -5 -6 0}

# One router pass, with the window size, offset, maze passes, costs, marker
# decay, rip-up mode and guide following that drt::step_dr takes
proc route_step {args} {
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {drt::step_dr {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$message\n$log"
  }
  if {![regexp {Number of violations = ([0-9]+)} $log match markers]} {
    error "router pass $args printed no marker count"
  }
  puts "Router pass $args: $markers markers, [expr {[clock seconds] - $start}] s"
  return $markers
}

proc route_incremental {report passes} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -single_step_dr -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$message\n$log"
  }
  # A pass that stops still ends the router's steps, so that a retry starts
  # afresh. Without that, the retry after DRT-1231 in run release_1_1 kept
  # 374 markers through 62 passes that did no work.
  set failed [catch {
    set markers [route_step 7 0 3 8 0 8 1.0 3 1]
    for {set pass 1} {$markers > 0 && $pass < $passes} {incr pass} {
      set offset [lindex $::ROUTE_OFFSETS [expr {($pass - 1) % [llength $::ROUTE_OFFSETS]}]]
      set markers [route_step 7 $offset 8 8 32 8 0.95 0 0]
    }
  } message]
  drt::step_end
  if {$failed} {
    error $message
  }
  return [drt::detailed_route_num_drvs]
}

# Routes the nets without a wire and returns the markers left. The router
# can stop with DRT-1231 on a pin of an untouched net, as on two scan-enable
# pins in run release_1_1. A route in the same process after such a stop
# does not work: the stopped pass leaves part-routed nets that the next route
# takes as done (DRT-0206), and markers that no later pass looks at. So the
# pin's net is added to the retry file and the process ends with status 3.
# The stage then runs again from its input database, and this proc takes the
# wires off the listed nets before it routes.
proc reroute {block report passes retry_file} {
  if {[file exists $retry_file]} {
    set channel [open $retry_file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$retry_file names net $name, which is not in the design"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Routed afresh, listed by an earlier attempt: [llength $names] nets"
  }

  # Pin access runs afresh over every cell, as in the retries that routed
  # the two scan-enable nets of run release_1_1. Clearing the stored access
  # points did not prevent DRT-1231 on a first attempt.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }

  if {![catch {route_incremental $report $passes} result]} {
    set open_nets [unwired_nets $block]
    if {[llength $open_nets] > 0} {
      error "the route left [llength $open_nets] nets without a wire, first [lindex $open_nets 0]"
    }
    return $result
  }

  # The router names the pin in one of two forms
  set pins [concat [regexp -all -inline {No access point for ([^ ]+)/([^ ]+) \(} $result] \
    [regexp -all -inline {Pin ([^ ]+)/([^ /]+) does not have access point} $result]]
  if {[llength $pins] == 0} {
    error "incremental detailed route: $result"
  }
  set channel [open $retry_file a]
  foreach {line instance pin} $pins {
    set net [[[$block findInst $instance] findITerm $pin] getNet]
    puts $channel [$net getName]
    puts "Pin $instance/$pin without access: net [$net getName] is routed afresh in the next attempt"
  }
  close $channel
  exit 3
}

# Signal nets of two pins or more without a wire
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend nets [$net getName]
  }
  return $nets
}
