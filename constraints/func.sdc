# Times in ps and capacitances in fF, as the ASAP7 Liberty gives them

# Core clock, 800 MHz. The B stepping's constraints set core_period to its
# 1200 ps before they read this file.
if {[info exists core_period]} {
  set core_clock_period $core_period
} else {
  set core_clock_period 1250
}
set axi_clock_period [expr {2 * $core_clock_period}]
create_clock -name clk -period $core_clock_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock, half the core clock. The chip aligns its rising edges with
# those of clk at our pins, so the two are timed as one synchronous pair.
create_clock -name axi_clk -period $axi_clock_period [get_ports axi_clk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Function: scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Front end, north: 40% of clk
set fe_inputs [get_ports -filter "direction == input" fe_*]
set fe_outputs [get_ports -filter "direction == output" fe_*]
set_input_delay {*}$core -max [expr {0.40 * $core_clock_period}] $fe_inputs
set_input_delay {*}$core -min 0 $fe_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_clock_period}] $fe_outputs
set_output_delay {*}$core -min 0 $fe_outputs

# Load-store unit, east: 45% of clk
set lsu_inputs [get_ports -filter "direction == input" lsu_*]
set lsu_outputs [get_ports -filter "direction == output" lsu_*]
set_input_delay {*}$core -max [expr {0.45 * $core_clock_period}] $lsu_inputs
set_input_delay {*}$core -min 0 $lsu_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_clock_period}] $lsu_outputs
set_output_delay {*}$core -min 0 $lsu_outputs

# Multiply/divide unit, south: 55% of clk
set mdu_inputs [get_ports -filter "direction == input" mdu_*]
set mdu_outputs [get_ports -filter "direction == output" mdu_*]
set_input_delay {*}$core -max [expr {0.55 * $core_clock_period}] $mdu_inputs
set_input_delay {*}$core -min 0 $mdu_inputs
set_output_delay {*}$core -max [expr {0.55 * $core_clock_period}] $mdu_outputs
set_output_delay {*}$core -min 0 $mdu_outputs

# AXI4-Lite and its reset, west: 35% of axi_clk
set axi_inputs [get_ports -filter "direction == input" {axi_a* axi_b* axi_r* axi_w*}]
set axi_outputs [get_ports -filter "direction == output" {axi_a* axi_b* axi_r* axi_w*}]
set_input_delay {*}$axi -max [expr {0.35 * $axi_clock_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.35 * $axi_clock_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Core reset and scan on clk, west: 40%
set core_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.40 * $core_clock_period}] $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_clock_period}] $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs

# Scan chain 7 on axi_clk, west: 40%
set_input_delay {*}$axi -max [expr {0.40 * $axi_clock_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max [expr {0.40 * $axi_clock_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[7]}]
