source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl
source flow/pins.tcl

# Netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
read_constraints
set block [ord::get_db_block]

# Scan-ready flops. Each DFFHQN (DFFLQN) is replaced by its SDFH (SDFL) twin
# under the same name, with SE on scan_en; SI stays open until the chains are
# stitched after placement.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.*)$} $master_name -> edge rest]} {
    continue
  }
  set twin [$db findMaster SDF$edge$rest]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Cell and macro area, for the starting utilization
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
  }
}

# Fixed core, a multiple of two sites wide and two rows high, so that the
# centre lies on the placement grid
set site_width 0.054
set row_height 0.270
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
foreach {size step} [list $width [expr {2 * $site_width}] $height [expr {2 * $row_height}]] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "core size $size um is not a multiple of $step um"
  }
}
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Core %.3f x %.3f um, cells and macros %.1f um2 (%.2f%%), macros %.1f um2" $width $height $area [expr {100 * $area / ($width * $height)}] $macro_area]

# Slice-table banks in a ring a few microns inside the core edge, in bank
# order clockwise from the north-west corner. Pins are on the M4 west edge,
# so a bank faces east when mirrored (MY).
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [macros_of fakeram7_64x28]
if {[llength $banks] != 16} {
  error "expected 16 slice-table banks, found [llength $banks]"
}
set bank_master [$db findMaster fakeram7_64x28]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set inset $::env(RING_INSET)
set centre_x [expr {$margin + $width / 2}]
set centre_y [expr {$margin + $height / 2}]

set left [expr {$margin + $inset}]
set right [expr {$core_right - $inset - $bank_width}]
set bottom [expr {$margin + $inset}]
set top [expr {$core_top - $inset - $bank_height}]
set row_step [expr {($right - $left) / 4}]
set side_step [expr {($top - $bottom) / 4}]

set slots {}
for {set i 0} {$i < 5} {incr i} {
  lappend slots [list [expr {$left + $i * $row_step}] $top]
}
for {set i 1} {$i <= 3} {incr i} {
  lappend slots [list $right [expr {$top - $i * $side_step}]]
}
for {set i 0} {$i < 5} {incr i} {
  lappend slots [list [expr {$right - $i * $row_step}] $bottom]
}
for {set i 1} {$i <= 3} {incr i} {
  lappend slots [list $left [expr {$bottom + $i * $side_step}]]
}

foreach bank $banks slot $slots {
  lassign $slot x y
  if {$x + $bank_width / 2 < $centre_x} {
    set orientation MY
  } else {
    set orientation R0
  }
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}

# Commit-buffer banks on the north-west, a bank's height below the ring, in two
# back-to-back pairs: the west bank of each pair faces retire, the east bank
# rename
set commit_banks [macros_of fakeregfile_32x46]
if {[llength $commit_banks] != 4} {
  error "expected 4 commit-buffer banks, found [llength $commit_banks]"
}
set commit_master [$db findMaster fakeregfile_32x46]
set commit_width [ord::dbu_to_microns [$commit_master getWidth]]
set commit_height [ord::dbu_to_microns [$commit_master getHeight]]
set commit_channel 12.0
set x [expr {$left + $bank_width + $commit_channel}]
set y [expr {$top - $bank_height - $commit_height}]
foreach {west east} $commit_banks {
  place_macro -macro_name $west -location [list $x $y] -orientation R0
  place_macro -macro_name $east -location [list [expr {$x + $commit_width}] $y] -orientation MY
  set x [expr {$x + 2 * $commit_width + $commit_channel}]
}

# Keep-out for the chip's thermal and process monitor, south-west corner at
# the core centre: no cells, and no wires on M1 to M4
set keepout_x1 [ord::microns_to_dbu $centre_x]
set keepout_y1 [ord::microns_to_dbu $centre_y]
set keepout_x2 [ord::microns_to_dbu [expr {$centre_x + $::env(KEEPOUT_SIZE)}]]
set keepout_y2 [ord::microns_to_dbu [expr {$centre_y + $::env(KEEPOUT_SIZE)}]]
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer_name {M1 M2 M3 M4} {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# Rows are cut at the keep-out, so that neither taps nor rails enter it. A
# row whose edge lies on the keep-out's edge is cut too, because its rail
# there could not reach the straps through the obstructions. On the west and
# east sides the rows stop KEEPOUT_ROW_GAP short of it.
set rail_margin [ord::microns_to_dbu 0.1]
set row_gap [ord::microns_to_dbu $::env(KEEPOUT_ROW_GAP)]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x1 [$box xMin]
  set row_y1 [$box yMin]
  set row_x2 [$box xMax]
  set row_y2 [$box yMax]
  if {$row_y2 + $rail_margin <= $keepout_y1 || $row_y1 - $rail_margin >= $keepout_y2} {
    continue
  }
  if {$row_x2 <= $keepout_x1 || $row_x1 >= $keepout_x2} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$site getWidth]
  set west_sites [expr {($keepout_x1 - $row_gap - $row_x1) / $step}]
  set east_x1 [expr {$row_x1 + $step * int(ceil(double($keepout_x2 + $row_gap - $row_x1) / $step))}]
  set east_sites [expr {($row_x2 - $east_x1) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x1 $row_y1 $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x1 $row_y1 $orient HORIZONTAL $east_sites $step
  }
}

# Rows stop at the macros' halos, and taps go along every row
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

place_block_pins

write_db $::env(BUILD)/2_floorplan.odb
write_sdc $::env(BUILD)/2_floorplan.sdc
