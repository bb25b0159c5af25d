yosys -import

set top $::env(DESIGN)
set out $::env(BUILD)

# Libraries as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Design
read_slang -D SYNTHESIS --threads $::env(THREADS) --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Declaration initial values are dropped: the flops have none, and reset is
# logic in the RTL
setattr -unset init

# Generic synthesis, flat. The stock adder map is left out: its full and half
# adders are slower at SS than the mapped carry chain. State machines keep
# their encoding and registers stay out of memory read ports, so that every
# flop keeps its RTL name.
synth -top $top -flatten -nofsm -nordff -noabc -run :fine
synth -top $top -nofsm -nordff -noabc -run fine:check
chformal -remove
delete t:\$print

# Register names follow the RTL, one wire per bit
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flip-flops. DFFHQx4 has no scan twin, so it stays out and every flop maps to
# a DFFHQN that the floorplan swaps for SDFH.
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use
opt
setundef -zero

# Logic mapping for delay at the slow corner
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_DRIVER)"
puts $channel "set_load $::env(SYNTH_LOAD_FF)"
close $channel
abc -script $::env(SYNTH_ABC_SCRIPT) -constr $constraints -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
tee -q -o $out/reports/synth_stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
