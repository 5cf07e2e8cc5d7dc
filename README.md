# Bantayan-DSK

Bantayan-DSK is the SFI-S receive deskew and OTU4 framer of one line port of a
100G OTN transponder. It takes ten 16-bit data lanes and a deskew lane on
`rx_clk` (698.8 MHz), removes up to 4,095 bits of skew per lane with eleven
64 x 64 SRAM delay lines, rebuilds the bit-interleaved stream, crosses into
`core_clk` (1.0 GHz) and hands the FEC decoder 128-bit descrambled,
frame-aligned words. AXI4-Lite registers run on `cfg_clk`, the core clock
divided by two, and each clock domain has its own on-chip clock controller
for at-speed capture. The block is one flat ASAP7 design of about 33,000
cells.

<img src="runs/images/r14_routed.png" alt="routed layout" width="480">

The routed design (run r14): eleven SRAMs in face-to-face pairs along the
south edge, the lane logic above them, the FIFO, gearbox and framer in the
east.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| output duty at full OTU4 rate | at least 87.0% | 87.35% | bench `test=workload`, r14, 1338a7a |
| lock of all lanes, scaled to 16 offsets | at most 4,000 rx cycles | 1,543 at 32 offsets (3,086 scaled) | bench `test=workload`, r14, 1338a7a |
| bench runs | all pass | 12 of 12, also on both netlists; 3 of 3 in test mode | r14, 1338a7a |
| mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, and 18 of 20 (28 of 30 by the design's bench alone) | r14, 1338a7a |
| coverage of lines and branches | 90% each | 99.32% and 98.85% (98.5% and 97.3% by the design's bench alone) | r14, 1338a7a |
| setup, all modes, SS, 5% OCV, extracted | no negative slack | core +201.8 ps, rx +422.9 ps, cfg +621.6 ps | r14, 1338a7a |
| hold, func | no negative slack | SS +28.5, TT +15.9, FF +8.3 ps | r14, 1338a7a |
| hold, shift and capture | no negative slack | SS +24.2, TT +15.9, FF +8.3 ps | r14, 1338a7a |
| insertion delay rx / core / cfg | 350 / 350 / 420 ps | 252 / 186 / 224 ps at SS | r14, 1338a7a |
| skew per domain | 80 ps | 31 / 18 / 9 ps at SS (project's report) | r14, 1338a7a |
| clock slew | 60 ps | 38.3 ps at TT | r14, 1338a7a |
| SLVT share | at most 35% | 1.5% | r14, 1338a7a |
| power on the workload | none set | 50.3 mW, 34.0 mW of it in the SRAMs | r14, 1338a7a |
| static IR drop per rail | 3% | 1.36% (9.5 mV) | r14, 1338a7a |
| outline | near 2.2:1, long edge south | 172.6 x 78.6 um core (2.20:1) | r14, 1338a7a |
| starting utilization | 53% | 53.0% at floorplan, 62.8% routed | r14, 1338a7a |
| cells | about 50,000 planned, corrected to 33,000 | 33,065 synthesized, 38,665 routed | r14, 1338a7a |
| DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS and routing pass | r14, 1338a7a |

## Status

The design is **signed off** in all three modes. `make signoff` at commit
1338a7a built it from an empty build folder to GDS and gave
`SIGNOFF PASS bantayan_dsk: 28 passed` (run r14), and the project's own
checks and the trial of the hand-off views in the same run passed.
`signoff/pending` is empty. Run r14 adds a hold ECO on the routed design
(`flow/eco.tcl`), which lifts the worst hold at FF from +5.0 ps (run r12)
to +8.3 ps with 133 hold buffers. Runs r07 to r10 had passed as well, but
the four-state check of those runs did not look at `out_valid` and
`out_sof`. Once it did, it failed, and the RTL change below answers it.
`runs/` gives the figures of each run.

The `signoff` command is the sign-off. The project's own scripts, run by
`make signoff` after it, measure what it does not: insertion delay, skew,
SLVT share and utilization per corner, and the ends of the rx trunk
(`scripts/clock_report.tcl`), the scan shift through all sixteen chains, the controllers' pulses, the
four-state reset, and the port slacks through the timing models against the
flat design (`make views_trial`).

RTL freeze is declared at commit bf9a472. Two RTL changes have been made
since, each with its reason from a report or a failing test:

* Commit a732e95 made the deskew framer's `stamp` array one flat vector,
  since the `rtl` check of run r03 paired 20 of its registers with the
  wrong RTL bits. The logic is unchanged, and the check passes in run r05.
* Commit 965de5c holds the FIFO's write side for 16 rx cycles after the rx
  reset. The four-state check of commit e8893a7 failed without it, since
  words from lane pipeline registers that no reset clears reached the
  framer and left `out_valid` unknown.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check of the design), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is read where
the OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` on a clean checkout |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with the floorplan check; the early sign-off run on the placed database |
| `make place image` | the flow through detailed placement and its layout picture; with a routed database, also the routed layout and its clock nets |
| `make gds` | the flow through routing, the hold ECO on the routed design, and the GDS |
| `make views` | the hand-off views in `build/flow/views`: abstract LEF, timing models at SS, TT and FF, the constraints of each mode and of a top around a model, netlist, SPEF and GDS |
| `make views_trial` | the SS and FF timing models in a one-instance top, with each port interface's slack compared with the flat design |
| `make signoff` | a clean build of the current commit to GDS, the sign-off command and the project's own checks |
| `tests/occ/run.sh` | the clock controller pulse simulation |
| `tests/scan/run.py` | the scan shift simulation through all sixteen chains of the placed netlist |
| `tests/four_state/run.sh` | the four-state reset simulation of the RTL in Icarus, with runs that must be caught |
| `python3 model/make_cases.py` | regenerates the bench's inputs in `tests/cases/` from the reference model |

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the behaviour, clocks, resets, floorplan and sizes.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/integration.rst`: what the chip team needs to place the block.
- `doc/verification.rst`: the bench, its runs, and what it does not reach.
- `runs/`: the run table and a record of each run that decided something.
