# Times in ps and capacitances in fF, as the ASAP7 Liberty gives them

# Scan shift clock on the core clock pin, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift clock on the AXI clock pin, 100 MHz, edges aligned with clk
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Every port at 40% of its own clock's period. The AXI ports and scan
# chain 7 belong to axi_clk, all others to clk.
set axi_inputs [get_ports -filter "direction == input" {axi_a* axi_b* axi_r* axi_w* scan_in[7]}]
set axi_outputs [get_ports -filter "direction == output" {axi_a* axi_b* axi_r* axi_w* scan_out[7]}]
set core_inputs [get_ports -filter "direction == input" {fe_* lsu_* mdu_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {fe_* lsu_* mdu_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
