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

<img src="doc/layout_small.png" alt="routed layout" width="480">

The routed design (run r03): eleven SRAMs in face-to-face pairs along the
south edge, the lane logic above them, the FIFO, gearbox and framer in the
east.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| output duty at full OTU4 rate | at least 87.0% | 87.35% | bench `test=workload`, 8ff64cc |
| lock of all lanes, scaled to 16 offsets | at most 4,000 rx cycles | 1,543 at 32 offsets (3,086 scaled) | bench `test=workload`, 8ff64cc |
| bench runs | all pass | 10 of 10, also on both netlists | r03, 53d4be4 |
| mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, and 18 of 20 | r03, 53d4be4 |
| coverage of lines and branches | 90% each | 98.45% and 97.30% | r03, 53d4be4 |
| setup, functional clocks, SS, 5% OCV, extracted | no negative slack | core +284 ps, rx +439 ps, cfg +607 ps | r03, 53d4be4 |
| setup on scan ports in func | no negative slack | -1,181 ps (constraints since changed) | r03, 53d4be4 |
| hold, func | no negative slack | SS +12.7 ps, FF -1.0 ps (one AXI input) | r03, 53d4be4 |
| hold, shift | no negative slack | -357 ps, 163 endpoints | r03, 53d4be4 |
| insertion delay rx / core / cfg | 350 / 350 / 420 ps | 245 / 183 / 226 ps at SS | r03, 53d4be4 |
| skew per domain | 80 ps | 41 / 35 / 15 ps at SS (project's report) | r03, 53d4be4 |
| SLVT share | at most 35% | 1.5% | r03, 53d4be4 |
| static IR drop per rail | 3% | 1.36% (9.5 mV) at 50.3 mW | r03, 53d4be4 |
| outline | near 2.2:1, long edge south | 172.3 x 78.6 um core (2.19:1) | r03, 53d4be4 |
| starting utilization | 53% | 53.0% at floorplan, 62.2% routed | r03, 53d4be4 |
| cells | about 50,000 planned, corrected to 33,000 | 33,012 synthesized, 37,910 routed | r03, 53d4be4 |
| DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS and routing pass | r03, 53d4be4 |

## Status

The design has been routed to GDS and signed off once in all three modes
(run r03): 22 checks pass and 7 fail, so it is **not signed off**. The
failures are scan-port constraints, shift-mode hold, port buffers, the
scan-enable slew, the controllers' port-side registers, one AXI input's hold
at FF by 1 ps, and a register-matching fault of the ``rtl`` check. Each
stands in `signoff/pending` with its figure and cause, and `runs/r03`
gives the diagnosis.

RTL freeze is declared at commit bf9a472, the last RTL change. After it an
RTL change needs a reason from a report, a review or a failing test.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check of the design), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is read where
the OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` on a clean checkout |
| `make ci` | lock, design, bench and mutants; the flow through global placement with the floorplan check; the early sign-off run on the placed database |
| `make place image` | the flow through detailed placement and its layout picture |
| `make gds` | the flow through routing to the GDS |
| `make signoff` | a clean build of the current commit to GDS, the sign-off command and the project's own checks |
| `tests/occ/run.sh` | the clock controller pulse simulation |
| `tests/scan/run.py` | the scan shift simulation through all sixteen chains of the placed netlist |
| `tests/four_state/run.sh` | the four-state reset simulation of the RTL in Icarus |
| `python3 model/make_cases.py` | regenerates the bench's inputs in `tests/cases/` from the reference model |

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the behaviour, clocks, resets, floorplan and sizes.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/integration.rst`: what the chip team needs to place the block.
- `doc/verification.rst`: the bench, its runs, and what it does not reach.
- `runs/`: the run table and a record of each run that decided something.
