# The sign-off configuration of the bit order ECO (release 1.1). It runs at
# commit 08b80a7, where it lies in signoff/ and the patches of eco/bit_order/
# still apply to rtl/.
include = ["signoff/bantayan_dsk.limits.toml", "signoff/crossings.toml"]
# Release 1.1: the bit order ECO on the 1.0 final database. The design and
# bench are the copy with the patches of eco/bit_order/ applied.
design = "eco/bit_order/design.json"
# A flat block of 39,000 cells: every tool gets three times its usual time.
patience = 3

# The ECO's build folder; another can be given with -D flow=build/NAME.
[vars]
flow = "build/bit_order"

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
files = ["build/bit_order/src/tb/bench_pkg.sv", "build/bit_order/src/tb/lane_source.sv", "build/bit_order/src/tb/test_mode_tb.sv"]
plusargs = ["+test=scan_clock_top", "+test=scan_clock_spread", "+test=scan_clock_resets", "+test=capture_frames"]
timescale = "1ns/1ps"

# SCAN
# The new registers are scan flops stitched into the chains of their domain.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into sixteen chains after global placement"

# NETLIST STRUCTURE
# CONTROL.bit_order takes bit 8, whose write data register already fed other
# fields, and the new ID differs from the old one only in bits 0 and 1, which
# other registers drive. The lists are those of 1.0.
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

# FROZEN 1.0 LAYOUT
# The ECO removes every filler to free sites for the new cells and fills
# again after routing. Fillers, taps and end caps have no signal pin, so the
# placement comparison and the cell counts below leave them out, and they
# need no entry under except, which must match a change.
[frozen]
start = "build/flow/final/bantayan_dsk.odb"
keep = ["pins", "pin_order", "outline", "placement"]

# ECO SIZE
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# About 320 cells for the selects and their buffers, the new registers, and
# the restart, lock and read-back gates, and up to 250 hold and setup
# buffers from the ECO's repairs and the hold stage after routing. The 1.0
# hold stage added 204 on its routed wires.
[[goal]]
figure = "cells_added"
max = 600

# The hold repair keeps the margin of the 1.0 endpoints, whose worst stood at
# +9 ps at FF in every mode.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.009

# Lock of all lanes after a change of bit order, the worst that the bench
# measures ("FIGURE order_lock_cycles N"), within the lock time from reset:
# 4,000 rx cycles at 16 offsets, 2,000 at the 32 of this build.
[[goal]]
figure = "bench_max_order_lock_cycles"
max = 2000

# HAND-OFF VIEWS
# Written by make bit_order_views from the ECO's database. The netlists, SPEF
# and GDS are held by their checksums.
[[rebuilt]]
committed = "views/bit_order/bantayan_dsk.lef"
built = "$flow/views/bantayan_dsk.lef"

[[rebuilt]]
committed = "views/bit_order/bantayan_dsk_SS.lib"
built = "$flow/views/bantayan_dsk_SS.lib"

[[rebuilt]]
committed = "views/bit_order/bantayan_dsk_TT.lib"
built = "$flow/views/bantayan_dsk_TT.lib"

[[rebuilt]]
committed = "views/bit_order/bantayan_dsk_FF.lib"
built = "$flow/views/bantayan_dsk_FF.lib"

[[rebuilt]]
committed = "views/bit_order/bantayan_dsk_func.sdc"
built = "$flow/views/bantayan_dsk_func.sdc"

[[rebuilt]]
committed = "views/bit_order/bantayan_dsk_shift.sdc"
built = "$flow/views/bantayan_dsk_shift.sdc"

[[rebuilt]]
committed = "views/bit_order/bantayan_dsk_capture.sdc"
built = "$flow/views/bantayan_dsk_capture.sdc"

[[rebuilt]]
committed = "views/bit_order/bantayan_dsk_model_top.sdc"
built = "$flow/views/bantayan_dsk_model_top.sdc"

[[rebuilt]]
committed = "views/bit_order/checksums.sha256"
built = "$flow/views/checksums.sha256"

# PLANTED FAULTS
# Each one trips one of the project's own checks that make
# signoff-bit-order-checks runs after the sign-off command, on the ECO's
# database or on the patched copy. The builds name the ECO's folder, because
# make exports BUILD_DIR=build/flow to the sign-off command.
[[fault]]
name = "weak_rx_branch"
build = "env BUILD_DIR=build/bit_order openroad -no_init -exit tests/faults/weak_rx_branch.tcl"
command = "make bit_order_clock_report"
says = "rx_clk skew"
needs = ["$flow/final/bantayan_dsk.odb"]

# The patch is made on rtl/, and the target copies it again with the ECO's
# patches on top.
[[fault]]
name = "occ_extra_pulse"
patch = "tests/faults/occ_extra_pulse.patch"
command = "make bit_order_occ"
says = "capture: 2 fast pulses, 1 expected"

[[fault]]
name = "swap_scan_inputs"
build = "env BUILD_DIR=build/bit_order openroad -no_init -exit tests/faults/swap_scan_inputs.tcl"
command = "make bit_order_scan"
says = "mismatches in 40102 bits compared"
needs = ["$flow/final/bantayan_dsk.odb", "$flow/scan_chains.txt"]

[[fault]]
name = "bvalid_without_reset"
patch = "tests/faults/bvalid_without_reset.patch"
command = "make bit_order_four_state"
says = "bvalid=x"

# The ECO places no SRAM and keeps the 1.0 floorplan, so this fault is that
# of 1.0, in the copy's 1.0 build folder. A floorplan made again from the
# ECO's synthesis would be missing from the clean copy.
[[fault]]
name = "sram_pair_orientation"
patch = "tests/faults/sram_pair_orientation.patch"
build = "make floorplan"
command = "make check_floorplan"
says = "R0 on odd lanes (wrong: 0 1 2 3 4 5 6 7 8 9 10)"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.odb", "build/flow/4_global_place.odb"]

# Building the views again would overwrite the damaged model, so the trial
# runs on the views as they were built.
[[fault]]
name = "early_out_valid_arc"
build = "env BUILD_DIR=build/bit_order python3 tests/faults/early_out_valid_arc.py"
command = "make BUILD_DIR=build/bit_order -o build/bit_order/views/checksums.sha256 views_trial"
says = "views trial SS: FAIL"
needs = ["$flow/final/bantayan_dsk.odb", "$flow/final/bantayan_dsk.spef", "$flow/views/*"]

# The bench's latency measurement (test=framer). One more register on one
# lane is found by the deskew search, which then reads a delay 16 bits short;
# one more register on every lane keeps the lanes aligned and is seen only as
# P = 13 by the measurement. The bit order patch rewrites the lane front-end
# instance that the 1.0 patch of the first changes, so its register sits in
# the top here.
[[fault]]
name = "extra_lane_stage"
patch = "tests/faults/bit_order/extra_lane_stage.patch"
build = "make bit_order_src"
fails = "bench"

[[fault]]
name = "extra_east_stage"
patch = "tests/faults/extra_east_stage.patch"
build = "make bit_order_src"
fails = "bench"
