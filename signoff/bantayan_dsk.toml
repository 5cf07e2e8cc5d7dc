include = ["signoff/bantayan_dsk.limits.toml", "signoff/crossings.toml"]
design = "design.json"
# A flat block of 39,000 cells: every tool gets three times its usual time.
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
plusargs = ["+test=scan_clock_top", "+test=scan_clock_spread", "+test=scan_clock_resets", "+test=capture_frames"]
timescale = "1ns/1ps"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into sixteen chains after global placement"

# NETLIST STRUCTURE
# CONTROL.bit_order takes bit 8, whose write data register also feeds other
# fields, and the ID has zeros at the positions below.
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

# LOCK AFTER A CHANGE OF BIT ORDER
# The worst lock of all lanes that the bench measures after a change of
# order ("FIGURE order_lock_cycles N") is held to the lock time from reset,
# 4,000 rx cycles at 16 offsets, 2,000 at the 32 of this build.
[[goal]]
figure = "bench_max_order_lock_cycles"
max = 2000

# HAND-OFF VIEWS
# Written by make views from the routed database. The netlists, SPEF and GDS are held by their checksums.
[[rebuilt]]
committed = "views/bantayan_dsk.lef"
built = "build/flow/views/bantayan_dsk.lef"

[[rebuilt]]
committed = "views/bantayan_dsk_SS.lib"
built = "build/flow/views/bantayan_dsk_SS.lib"

[[rebuilt]]
committed = "views/bantayan_dsk_TT.lib"
built = "build/flow/views/bantayan_dsk_TT.lib"

[[rebuilt]]
committed = "views/bantayan_dsk_FF.lib"
built = "build/flow/views/bantayan_dsk_FF.lib"

[[rebuilt]]
committed = "views/bantayan_dsk_func.sdc"
built = "build/flow/views/bantayan_dsk_func.sdc"

[[rebuilt]]
committed = "views/bantayan_dsk_shift.sdc"
built = "build/flow/views/bantayan_dsk_shift.sdc"

[[rebuilt]]
committed = "views/bantayan_dsk_capture.sdc"
built = "build/flow/views/bantayan_dsk_capture.sdc"

[[rebuilt]]
committed = "views/bantayan_dsk_model_top.sdc"
built = "build/flow/views/bantayan_dsk_model_top.sdc"

[[rebuilt]]
committed = "views/checksums.sha256"
built = "build/flow/views/checksums.sha256"

# PLANTED FAULTS
# Each one trips one of the project's own checks that make signoff runs after
# the sign-off command. The stages ahead of a damaged database are needed too,
# since make hashes each stage's input before it trusts the next.
[[fault]]
name = "weak_rx_branch"
build = "openroad -no_init -exit tests/faults/weak_rx_branch.tcl"
command = "make clock_report_final"
says = "rx_clk skew"
needs = ["$flow/1_synth.v", "$flow/2_floorplan.odb", "$flow/3_pdn.odb", "$flow/4_global_place.odb", "$flow/5_place.odb",
         "$flow/6_cts.odb", "$flow/7_global_route.odb", "$flow/8_detail_route.odb", "$flow/8_eco.odb", "$flow/final/bantayan_dsk.odb"]

[[fault]]
name = "occ_extra_pulse"
patch = "tests/faults/occ_extra_pulse.patch"
command = "bash tests/occ/run.sh"
says = "capture: 2 fast pulses, 1 expected"

[[fault]]
name = "swap_scan_inputs"
build = "openroad -no_init -exit tests/faults/swap_scan_inputs.tcl"
command = "python3 tests/scan/run.py --odb build/flow/final/bantayan_dsk.odb"
says = "mismatches in 39910 bits compared"
needs = ["$flow/final/bantayan_dsk.odb", "$flow/scan_chains.txt"]

[[fault]]
name = "bvalid_without_reset"
patch = "tests/faults/bvalid_without_reset.patch"
command = "bash tests/four_state/run.sh"
says = "bvalid=x"

[[fault]]
name = "sram_pair_orientation"
patch = "tests/faults/sram_pair_orientation.patch"
build = "make floorplan"
command = "make check_floorplan"
says = "R0 on odd lanes (wrong: 0 1 2 3 4 5 6 7 8 9 10)"
needs = ["$flow/1_synth.v", "$flow/2_floorplan.odb", "$flow/4_global_place.odb"]

# Building the views again would overwrite the damaged model, so the trial
# runs on the views as they were built.
[[fault]]
name = "early_out_valid_arc"
build = "python3 tests/faults/early_out_valid_arc.py"
command = "make -o build/flow/views/checksums.sha256 views_trial"
says = "views trial SS: FAIL"
needs = ["$flow/final/bantayan_dsk.odb", "$flow/final/bantayan_dsk.spef", "$flow/views/*"]

# The bench's latency measurement (test=framer). One more register on one
# lane is found by the deskew search, which then reads a delay 16 bits short;
# one more register on every lane keeps the lanes aligned and is seen only as
# P = 13 by the measurement.
[[fault]]
name = "extra_lane_stage"
patch = "tests/faults/extra_lane_stage.patch"
fails = "bench"

[[fault]]
name = "extra_east_stage"
patch = "tests/faults/extra_east_stage.patch"
fails = "bench"
