include = "signoff/bantayan_dsk.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/bantayan_dsk.v"
odb = "build/flow/final/bantayan_dsk.odb"
gds = "build/flow/final/bantayan_dsk.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan and test pins have no budget in the specification; the tester drives them against scan_clk.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]

# In shift the functional ports carry scan_clk launched data; they keep their functional budgets.
[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.030, 0.450]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
