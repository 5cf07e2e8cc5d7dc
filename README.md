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

<img src="doc/layout_small.png" alt="placed layout" width="480">

The placed design (run r02): eleven SRAMs in face-to-face pairs along the
south edge, the lane logic above them, the FIFO, gearbox and framer in the
east.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| output duty at full OTU4 rate | at least 87.0% | 87.35% | bench `test=workload`, 8ff64cc |
| lock of all lanes, scaled to 16 offsets | at most 4,000 rx cycles | 1,543 at 32 offsets (3,086 scaled) | bench `test=workload`, 8ff64cc |
| bench runs | all pass | 10 of 10 | `make ci-source`, 8ff64cc |
| mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, and 18 of 20 | `make ci-source`, 8ff64cc |
| coverage of lines and branches | 90% each | 98.45% and 97.30% | `make ci-source`, 8ff64cc |
| setup WNS at placement, SS, 5% OCV, ideal clocks | within 5% of each period | core +338.6 ps, rx +443.3 ps, cfg +695.3 ps | r02, bf9a472 |
| outline | near 2.2:1, long edge south | 172.3 x 78.6 um core (2.19:1) | r02, bf9a472 |
| starting utilization | 53% | 53.0% at floorplan, 56.7% placed | r02, bf9a472 |
| cells | about 50,000 planned, corrected to 33,000 | 33,023 synthesized, 32,306 placed | r02, bf9a472 |
| setup and hold in all three modes, with parasitics | no negative slack | not yet routed | |
| insertion delay, skew, SLVT share | 350/350/420 ps, 80 ps, 35% | no clock tree yet | |
| static IR drop per rail | 3% | not yet run | |
| DRC, LVS, antennas | clean | not yet routed | |

## Status

The RTL, the reference model, the bench, the scan chains and the flow through
detailed placement are in place. The flow stops at placement: the clock tree, scan
stitching, routing, GDS and the full sign-off run are the open work, so the
design is **not signed off**. Open items stand in `signoff/pending` when a
check that has run fails.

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
