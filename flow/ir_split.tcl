# Resistive network of one supply net, for scripts/ir_split.py. The
# resistances per layer are the ones that sign-off's analysis used, read from
# the script that it left in its ir folder: the kit's technology LEF gives M8
# and M9 none.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/open.tcl
read_db $::env(IR_DATABASE)

set net_name $::env(IR_NET)
set script [open $::env(IR_DIR)/$net_name.tcl]
set ohms {}
while {[gets $script line] >= 0} {
  regexp {^set ::so::ohms \[list (.*)\]$} $line match ohms
}
close $script
if {[llength $ohms] == 0} {
  error "$::env(IR_DIR)/$net_name.tcl names no resistance per layer"
}

set tech [ord::get_db_tech]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_SUPPLY)
  }
  if {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
# write_pg_spice stops with map::at while it writes the sinks, after the
# whole resistive network, and ir_split.py checks that the network ends at
# the sinks header. The sinks are not used, since the currents are
# sign-off's. Any other error stops the run.
if {[catch {write_pg_spice -net $net_name -corner slow $::env(IR_SPICE)} message] && $message ne "map::at"} {
  error $message
}
