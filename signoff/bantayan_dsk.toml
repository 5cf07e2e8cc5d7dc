include = ["signoff/bantayan_dsk.limits.toml", "signoff/crossings.toml"]
design = "design.json"
# A flat block of 38,000 cells: every tool gets three times its usual time.
patience = 3

# The flow's build folder; another can be given with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bantayan_dsk.v"
odb = "$flow/final/bantayan_dsk.odb"
gds = "$flow/final/bantayan_dsk.gds"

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
name = ["scan_en", "test_mode"]
input_ns = [0.0, 2.0]

# Scan data is timed against the chains' scan clocks in shift and capture; in func no register takes it.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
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

# TEST-MODE BENCH
# Shift mode runs every domain on scan_clk, which the design's bench never toggles.
[[extra_bench]]
top = "bantayan_dsk_test_tb"
files = ["tb/bench_pkg.sv", "tb/lane_source.sv", "tb/test_mode_tb.sv"]
plusargs = ["+test=scan_clock_top", "+test=scan_clock_spread", "+test=scan_clock_resets"]
timescale = "1ns/1ps"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into sixteen chains after global placement"

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are 32-bit words, so the byte address bits below them are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[31]"]
reason = "no register has a writable field at these bit positions"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[15]", "s_axi_rdata[26]", "s_axi_rdata[27]"]
reason = "no register has a field at these bit positions, and the ID value has zeros there"

# POWER
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
