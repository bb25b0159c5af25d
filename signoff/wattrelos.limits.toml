# Wattrelos-ISU: the specification's limits for the block at the A stepping's 800 MHz.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1-M7
top_supply_layer = "M9"             # M8-M9 power from the top

[power.macro_mw]
fakeram7_64x28 = 0.3                # slice-table bank
fakeregfile_32x46 = 0.5             # commit-buffer bank

# Clocks. Each entry names its modes, since the first entry that matches binds.
[[timing.clock]]
name = ["clk"]                      # core clock
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["axi_clk"]                  # AXI4-Lite clock, half the core clock, synchronous
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]                        # scan shift: both clock pins carry the 100 MHz shift clock
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets, as a share of the period of the delay's clock.
[[timing.port]]
name = ["fe_*"]                     # front end, north
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["lsu_*"]                    # load-store unit, east
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["mdu_*"]                    # multiply/divide unit, south
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["axi_*"]                    # AXI4-Lite and its reset, west, of the AXI clock's period
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["*"]                        # core reset and scan ports in function, at the front end's share
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]                        # every port in scan shift
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]                        # the neighbouring blocks' drivers and loads, clocks included
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput and issue latency, from the testbench's FIGURE lines.
[[goal]]
figure = "bench_sustained_ipc"      # instructions retired per cycle, steady state, independent code
min = 1.98

[[goal]]
figure = "bench_issue_latency"      # worst cycles from the front-end port to issue, queue empty, operands ready
max = 5

# Outline, fixed at RTL freeze: the 1.4:1 die of 187.056 x 135.0 um that the
# 48% starting utilization gave
[[goal]]
figure = "die_area_um2"
min = 25250
max = 25255
