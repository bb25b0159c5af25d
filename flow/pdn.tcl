read_db $::env(BUILD)/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid: M1 and M2 rails on the rows, M5 and M6 straps, and M8 and M9
# straps from the top that carry the block's supply pins. The rows end at the
# keep-out, so the rails do too.
define_pdn_grid -name core -voltage_domains Core -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 runs parallel to M6, and a VDD and a VSS strap share each gap between
# two M6 pairs, 1.0 apart (the deck's spacing for straps over 1 um wide), so
# that every row is within 2.7 um of an M8 strap of each net and every macro
# has one of each across it. Each M8 strap joins the M5 straps that cross it
# by via stacks through M6 and M7. M7 holds nothing else of the grid.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.105 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary

# The stock via arrays break the deck's cut spacing on V6 (45 nm) and V8, so
# the cuts stand 114 nm apart. A stack keeps at most four cuts across the M8
# strap, or its M6 pad grows past the deck's 640 nm width limit (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: M5 straps of their own at 0.96 (20 tracks, snapped onto them) over
# their M4 supply pins, joined to the pins, to M6 and, by the same stacks, to M8.
define_pdn_grid -name macros -voltage_domains Core -macro -cells {fakeram7_64x28 fakeregfile_32x46} \
  -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset 0.3 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4

pdngen

# Every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD)/3_pdn.odb
