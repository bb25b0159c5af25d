include = "signoff/wattrelos.limits.toml"
design = "design.json"

[files]
synth = "build/wattrelos/1_synth.v"
odb = "build/wattrelos/6_final.odb"
gds = "build/wattrelos/6_final.gds"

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
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"
