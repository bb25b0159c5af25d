# Incremental detailed route of the changed nets only. detailed_route takes
# no list of nets and runs its passes over every routed net, so every other
# signal and clock net with a wire is held for the route: its wire is
# detached and its shapes, each via as its layer boxes, become special wires,
# which the router keeps as fixed shapes. The router also reads the guides of
# every net, so a held net's guides are taken off and kept. Each held net
# gets its own wire and guides back after the route.

# A held wire on M1 or M2 over a new, moved or refooted cell can cover its
# pins, and the router cannot move it: in the A stepping's ECO on run
# closure_leaves an M2 wire of a held net shorted to a new hold buffer's net
# for 16 passes. Such cells' outlines, widened by CLEAR_MARGIN, go into bins
# of CLEAR_BIN, and a net with an M1 or M2 shape in one is routed again
# instead of held. A second detailed_route in the same session stopped with
# DRT-0053, so these nets must be found before the route.
set CLEAR_BIN 10000
set CLEAR_MARGIN 100
set CLEAR_LAYERS {M1 M2}

proc clear_bins {cells} {
  set bins {}
  foreach inst $cells {
    set outline [$inst getBBox]
    set box [list [expr {[$outline xMin] - $::CLEAR_MARGIN}] [expr {[$outline yMin] - $::CLEAR_MARGIN}] \
      [expr {[$outline xMax] + $::CLEAR_MARGIN}] [expr {[$outline yMax] + $::CLEAR_MARGIN}]]
    foreach bin [bins_of $box] {
      dict lappend bins $bin $box
    }
  }
  return $bins
}

proc bins_of {box} {
  lassign $box x1 y1 x2 y2
  set bins {}
  for {set x [expr {$x1 / $::CLEAR_BIN}]} {$x <= $x2 / $::CLEAR_BIN} {incr x} {
    for {set y [expr {$y1 / $::CLEAR_BIN}]} {$y <= $y2 / $::CLEAR_BIN} {incr y} {
      lappend bins "$x,$y"
    }
  }
  return $bins
}

proc in_clear_box {layer box bins} {
  if {$layer ni $::CLEAR_LAYERS} {
    return 0
  }
  lassign $box x1 y1 x2 y2
  foreach bin [bins_of $box] {
    if {![dict exists $bins $bin]} {
      continue
    }
    foreach clear [dict get $bins $bin] {
      lassign $clear cx1 cy1 cx2 cy2
      if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
        return 1
      }
    }
  }
  return 0
}

# The shapes of a net's wire as {layer x1 y1 x2 y2}, each via as its layer boxes
proc wire_shapes {wire} {
  set shapes {}
  odb::dbWirePathItr paths
  odb::dbWirePath path
  odb::dbWirePathShape path_shape
  paths begin $wire
  while {[paths getNextPath path]} {
    while {[paths getNextShape path_shape]} {
      set shape [path_shape cget -shape]
      set rect [$shape getBox]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set dx [expr {[$rect xMin] - [$outline xMin]}]
      set dy [expr {[$rect yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  }
  rename paths ""
  rename path ""
  rename path_shape ""
  return $shapes
}

# Holds a net and returns what its release needs, or an empty list for a net
# with a shape in a clear box, which is left as it is
proc hold_net {net bins} {
  set wire [$net getWire]
  set shapes [wire_shapes $wire]
  if {[dict size $bins] > 0} {
    foreach shape $shapes {
      if {[in_clear_box [[lindex $shape 0] getName] [lrange $shape 1 4] $bins]} {
        return {}
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}$shape NONE
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  return [list $wire $guides]
}

proc release_net {net held} {
  lassign $held wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper term
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $term
  }
}

# Routes every net without a wire, the changed nets among them, holding all
# others except those over the cells given, and returns the router's
# violation count and the nets that it routed. The router can stop with
# DRT-1231 on a pin that has lost its access point; the stage then fails
# with the pin named.
proc route_changed_nets {block cells report passes} {
  set bins [clear_bins $cells]
  set held {}
  set cleared {}
  set start [clock milliseconds]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set kept [hold_net $net $bins]
    if {[llength $kept] == 0} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
      continue
    }
    dict set held [$net getName] $kept
  }
  set routed [unwired_nets $block]
  puts [format "Held %d nets as special wires, %d nets over %d changed cells routed again, %d to route, %.1f s" \
    [dict size $held] [llength $cleared] [llength $cells] [llength $routed] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

  # The pin access points that the first route left in the database are
  # taken off. With them, the router crashed in writing its own back
  # (segmentation fault in dbITerm::setAccessPoint) once nets were held.
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  set failed [catch {detailed_route -output_drc $report -droute_end_iter [expr {$passes - 1}] -verbose 1} message]

  set start [clock milliseconds]
  dict for {name kept} $held {
    release_net [$block findNet $name] $kept
  }
  puts [format "Released %d held nets, %.1f s" [dict size $held] [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {$failed} {
    error "detailed route of the changed nets: $message"
  }
  return [list [drt::detailed_route_num_drvs] $routed]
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
