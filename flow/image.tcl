read_db $::env(BUILD)/$::env(IMAGE_STAGE).odb

# Cells, macros, pins and wires, with the supply grid hidden. At 800 pixels
# the routed picture stays under a megabyte.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/reports/$::env(IMAGE_STAGE)_small.png

# Banks by kind
set block [ord::get_db_block]
set slice_banks {}
set commit_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x28 {
      lappend slice_banks $inst
    }
    fakeregfile_32x46 {
      lappend commit_banks $inst
    }
  }
}
if {[llength $slice_banks] == 0 || [llength $commit_banks] == 0} {
  error "[llength $slice_banks] slice-table and [llength $commit_banks] commit-buffer banks in $::env(IMAGE_STAGE).odb"
}

# Keep-out
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected one placement blockage for the keep-out, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]

# Signal pins by die edge, each edge named by its commonest port prefix
set die [$block getDieArea]
set pin_layers {}
set prefixes {north {} east {} south {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  dict lappend prefixes $edge [lindex [split [$bterm getName] _] 0]
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      dict set pin_layers [[$pin_box getTechLayer] getName] 1
    }
  }
}
set edge_names {}
dict for {edge names} $prefixes {
  if {[llength $names] == 0} {
    continue
  }
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  dict set edge_names $edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Overlay geometry in microns
set die_x1 [ord::dbu_to_microns [$die xMin]]
set die_y1 [ord::dbu_to_microns [$die yMin]]
set die_x2 [ord::dbu_to_microns [$die xMax]]
set die_y2 [ord::dbu_to_microns [$die yMax]]
set die_centre_x [expr {($die_x1 + $die_x2) / 2}]
set die_centre_y [expr {($die_y1 + $die_y2) / 2}]
set keepout_centre_x [ord::dbu_to_microns [expr {([$keepout xMin] + [$keepout xMax]) / 2}]]
set keepout_bottom [ord::dbu_to_microns [$keepout yMin]]

set commit_x1 {}
set commit_x2 {}
set commit_y1 {}
foreach inst $commit_banks {
  set box [$inst getBBox]
  lappend commit_x1 [$box xMin]
  lappend commit_x2 [$box xMax]
  lappend commit_y1 [$box yMin]
}
set commit_centre_x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$commit_x1] + [tcl::mathfunc::max {*}$commit_x2]) / 2}]]
set commit_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}$commit_y1]]

# The slice-table label goes under the north row of the ring, on the die's
# centre line.
set slice_top 0
foreach inst $slice_banks {
  set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
}
set north_row_bottom $slice_top
foreach inst $slice_banks {
  set box [$inst getBBox]
  if {[$box yMax] == $slice_top} {
    set north_row_bottom [expr {min($north_row_bottom, [$box yMin])}]
  }
}
set north_row_bottom [ord::dbu_to_microns $north_row_bottom]

# The small picture leaves room outside the die for the pin markers and the
# pin labels, which clear the markers by the label gap.
set label_gap 6.0
set side_margin 23.0
set end_margin 14.5
set area [list [expr {$die_x1 - $side_margin}] [expr {$die_y1 - $end_margin}] \
  [expr {$die_x2 + $side_margin}] [expr {$die_y2 + $end_margin}]]

# Floorplan over the routing at 480 pixels: wires in dark tones, pin layers a
# little lighter so that the pin markers stand out on the die edges, banks
# highlighted by kind and the keep-out in red. Display controls, highlights
# and labels exist only once the GUI is up, so the picture is taken inside it.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  set wire_tones {#2a2a2a #3a3030 #30303a #2c3640 #34342c}
  set pin_tones {#505870 #684c58}
  set wire_index 0
  set pin_index 0
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    switch [$layer getType] {
      ROUTING {
        if {[dict exists $pin_layers $name]} {
          set tone [lindex $pin_tones [expr {$pin_index % [llength $pin_tones]}]]
          incr pin_index
        } else {
          set tone [lindex $wire_tones [expr {$wire_index % [llength $wire_tones]}]]
          incr wire_index
        }
        gui::set_display_controls "Layers/$name" color $tone
      }
      CUT {
        gui::set_display_controls "Layers/$name" color "#303030"
      }
    }
  }

  foreach inst $slice_banks {
    gui::highlight_inst [$inst getName] 0
  }
  foreach inst $commit_banks {
    gui::highlight_inst [$inst getName] 1
  }
  select -type Blockage -highlight 4

  add_label -position [list $die_centre_x [expr {$north_row_bottom - 0.5}]] -anchor "top center" \
    -color "#60ff60" -size 9 "slice table"
  add_label -position [list $commit_centre_x [expr {$commit_bottom - 0.5}]] -anchor "top center" \
    -color yellow -size 9 "commit buffer"
  add_label -position [list $keepout_centre_x [expr {$keepout_bottom - 0.5}]] -anchor "top center" \
    -color "#ff6060" -size 9 "keep-out"

  set edge_positions [list \
    north [list $die_centre_x [expr {$die_y2 + $label_gap}] "bottom center"] \
    east [list [expr {$die_x2 + $label_gap}] $die_centre_y "left center"] \
    south [list $die_centre_x [expr {$die_y1 - $label_gap}] "top center"] \
    west [list [expr {$die_x1 - $label_gap}] $die_centre_y "right center"]]
  dict for {edge prefix} $edge_names {
    lassign [dict get $edge_positions $edge] x y anchor
    add_label -position [list $x $y] -anchor $anchor -color white -size 9 "${prefix}_*"
  }

  save_image -area $area -width 480 $::env(BUILD)/reports/$::env(IMAGE_STAGE)_floorplan.png
} false
