# A bad input for the floorplan check: the globally placed database with its first
# slice-table bank turned R90, which must fail the orientation item.
read_db $::env(BUILD)/4_global_place.odb

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend banks [$inst getName]
  }
}
set bank [[ord::get_db_block] findInst [lindex [lsort -dictionary $banks] 0]]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus LOCKED

file mkdir $::env(BUILD)/tests
write_db $::env(BUILD)/tests/rotated_macro.odb
