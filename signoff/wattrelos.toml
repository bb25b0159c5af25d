include = "signoff/wattrelos.limits.toml"
design = "design.json"

# 83,000 cells flat: every tool gets four times its usual time
patience = 4

# axi_clk is clk divided by two outside the block, with a fixed phase, and
# the constraints time the two clocks as one synchronous pair
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/wattrelos/1_synth.v"
odb = "build/wattrelos/9_final.odb"
gds = "build/wattrelos/9_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

# Function: scan_en held at 0, clk at 1.25 ns and axi_clk at 2.5 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift: scan_en held at 1, both clock pins at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
