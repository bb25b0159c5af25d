# B stepping: the A stepping's routed database brought to 833 MHz by a
# timing ECO (eco/, flow/stepping_b.mk). The locked limits bind clk to
# 1.25 ns in mode func, so the functional mode here is func_b.
include = "signoff/wattrelos.limits.toml"
design = "design.json"

# 83,000 cells flat: every tool gets four times its usual time
patience = 4

# axi_clk is clk divided by two outside the block, with a fixed phase, and
# the constraints time the two clocks as one synchronous pair
related_clocks = [["axi_clk", "clk"]]

[vars]
a_build = "build/wattrelos"

# Equivalence compares with the A stepping's final netlist, which the ECO
# may change only by Vt, size and buffers
[files]
synth = "$a_build/9_final.v"
odb = "build/wattrelos_b/9_final.odb"
gds = "build/wattrelos_b/9_final.gds"

# ports, pins, pin_order, outline: the block's abstract and pin plan are
# shared with the A stepping and its neighbours.
# clock_tree: the tree's cells, places and sinks, on which the A stepping's
# skew and hold were closed, stay as built.
# logic: the ECO changes Vt, sizes and buffers only.
# M8, M9: the supply straps that the top level connects to.
[frozen]
start = "$a_build/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["M8", "M9"]
reason = "an ECO of the A stepping: abstract, pin plan and supply straps shared with the top level, clock tree as closed for skew and hold, and logic changed only by Vt swaps, sizing, buffering and swaps of like pins"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

# Function: scan_en held at 0, clk at 1.20 ns and axi_clk at 2.40 ns
[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

# The A stepping's function mode at 1.25 ns, which the locked limits bind.
# A B part that meets 1.20 ns must also meet it.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift: scan_en held at 1, both clock pins at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.clock]]
name = ["clk"]                      # core clock, 833 MHz
modes = ["func_b"]
period_ns = 1.20
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["axi_clk"]                  # AXI4-Lite clock, half the core clock, synchronous
modes = ["func_b"]
period_ns = 2.40
uncertainty_ns = [0.008, 0.040]

# Port budgets at the A stepping's shares of the delay's clock
[[timing.port]]
name = ["fe_*"]                     # front end, north
modes = ["func_b"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["lsu_*"]                    # load-store unit, east
modes = ["func_b"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["mdu_*"]                    # multiply/divide unit, south
modes = ["func_b"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["axi_*"]                    # AXI4-Lite and its reset, west, of the AXI clock's period
modes = ["func_b"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["*"]                        # core reset and scan ports in function, at the front end's share
modes = ["func_b"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched along the clock tree's leaves once the tree is built; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), never EXOKAY or DECERR"

[[allow]]
what = "constant_output"
names = ["fe_retire_pc[0]", "fe_retire_pc[1]", "fe_retire_pc[32]", "fe_retire_pc[33]", "fe_trap_pc[0]", "fe_trap_pc[1]"]
reason = "RV32IM without the C extension: every retired or trapping instruction's PC is word-aligned"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are word-wide and addresses are taken with bits [1:0] ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the writable registers, CONTROL and COMMAND, hold their bits in byte 0, bits 2:0, and the counters are read-only"

# Power on the workload at the B stepping's period
[power]
mode = "func_b"
workload = "test=workload +period_ns=1.2"
