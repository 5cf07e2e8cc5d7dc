# Bantayan-DSK

Bantayan-DSK is the SFI-S receive deskew and OTU4 framer of one line port of a
100G OTN transponder. It takes ten 16-bit data lanes and a deskew lane on
`rx_clk` (698.8 MHz), removes up to 4,095 bits of skew per lane with eleven
64 x 64 SRAM delay lines, rebuilds the bit-interleaved stream, crosses into
`core_clk` (1.0 GHz) and hands the FEC decoder 128-bit descrambled,
frame-aligned words. AXI4-Lite registers run on `cfg_clk`, the core clock
divided by two, and each clock domain has its own on-chip clock controller
for at-speed capture. The block is one flat ASAP7 design of about 33,000
cells. Release 1.1 adds a register setting for the lane bit order, as a
functional ECO on the routed database of release 1.0, and release 1.2,
in progress, adds spare cells on the 1.1 database.

<img src="runs/images/r15_routed.png" alt="routed layout" width="480">

The routed design of release 1.0 (drawn from run r15, whose layout runs r16 and r19
repeats byte for byte): eleven SRAMs in face-to-face
pairs along the south edge, the lane logic above them, the FIFO, gearbox and
framer in the east. Release 1.1 keeps every cell of it in place;
`runs/images/r22_new_cells.png` marks its 434 new cells.

## Targets and results

The 1.0 figures are from run r19, `make signoff SIGNOFF_ARGS=--release` from
an empty build folder in a clean checkout of commit cbb94f9, unless the row
says otherwise. Its netlists, SPEF, GDS and timing views are byte for byte
those of runs r15 and r16 (commits db10662 and 4dfae1b), and
`runs/r19_release.rst` gives the run. The 1.1 figures are from run r22, the
bit order ECO at commit 7854fef and its sign-off at a81a119. Run r24,
`make signoff SIGNOFF_ARGS=--release` from an empty build folder in a clean
checkout of commit 1b90aa1, built 1.0 and then the ECO on it, and its
netlists, SPEF, GDS, views and sign-off figures are byte for byte and digit
for digit those of r19 and r22 (`runs/r21_bit_order.rst`).

| target | limit | release 1.0 (r19) | release 1.1 (r22) |
|---|---|---|---|
| output duty at full OTU4 rate | at least 87.0% | 87.35% (bench `test=workload`) | 87.35%; 87.36% at `bit_order` 1 |
| lock of all lanes, scaled to 16 offsets | at most 4,000 rx cycles | 1,543 at 32 offsets (3,086 scaled) | the same; 1,537 at `bit_order` 1 |
| latency from a lane pin to the FIFO, beyond the lane's delay | at most 14 rx cycles | 12 on every lane, at delays 0, 4,095 and every packer phase (bench `test=framer`) | 12 at both bit orders |
| lock after a change of bit order | within the lock time from reset, 2,000 rx cycles at 32 offsets | | 1,920, worst of 96 changes swept over a deskew frame and the search rotation in both directions at `D` = 0, 2,048 and 4,095 (run r25's 1.1 sign-off at c05bc3e; 1,885 in r22's four cases) |
| bench runs | all pass | 12 of 12 on the RTL and on both netlists; 4 of 4 in test mode, on the RTL and the routed netlist | the same, on the patched copy and the ECO's netlist |
| mutants caught, by the design's bench alone | 26 of 30, and 14 of 20 in control | 28 of 30, and 20 of 20; 29 of 30 with the test-mode bench as well (`signoff run --only lock,design,bench,coverage,mutants` at cbb94f9) | 28 of 30, and 20 of 20 (at bbe0a27) |
| coverage of lines and branches, by the design's bench alone | 90% each | 98.46% and 97.33%; 99.32% and 98.85% with the test-mode bench as well (run r15, and the same source checks at cbb94f9) | 98.8% and 98.2% (at bbe0a27) |
| setup, all modes, SS, 5% OCV, extracted | no negative slack | core +204.0 ps, rx +424.4 ps, cfg +624.9 ps; shift +94.5 ps (core controller's scan gate enable, 500 ps bound) | core +198.1 ps, rx +422.9 ps, cfg +627.7 ps; shift +102.5 ps |
| hold, every mode | no negative slack | SS +28.0 (func +30.1), TT +17.2, FF +9.1 ps | SS +20.1 (func +29.4), TT +16.2, FF +9.1 ps |
| `scan_en` in shift | three fast cycles to every scan flop, half a cycle to each controller | worst slack +1,006 ps at a scan flop, +266 ps at the core controller (SS); hold +117.7 ps (FF) | +994.5 ps at a scan flop, +242.4 ps at the core controller (SS); hold +123.8 ps (FF) |
| insertion delay rx / core / cfg | 350 / 350 / 420 ps | 254 / 187 / 222 ps at SS | 255 / 186 / 226 ps at SS |
| skew per domain | 80 ps | 32 / 19 / 10 ps at SS (project's report) | 31 / 17 / 9 ps at SS |
| clock slew | 60 ps | 38.9 ps at TT | 29.2 ps (sign-off's `clock_slew_ps`) |
| SLVT share | at most 35% | 1.5% | 1.5% |
| power on the workload | none set | 50.4 mW, 34.0 mW of it in the SRAMs | 50.4 mW, 34.0 mW in the SRAMs |
| static IR drop per rail | 3% | 1.36% (9.5 mV) | 1.36% (9.5 mV) |
| die area | at most 14,700 um2 | 14,663.6 um2 (176.904 x 82.89 um, 2.13:1) | the same outline |
| outline | near 2.2:1, long edge south | 172.6 x 78.6 um core (2.20:1) | the same |
| starting utilization | 53% | 53.0% at floorplan, 63.1% routed | 63.5% routed |
| cells | about 50,000 planned, corrected to 33,000 | 33,065 synthesized, 39,053 routed | 39,487 routed: 434 added, 0 moved, removed or resized |
| DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS and routing pass | the same |

## Status

Releases are named by their commits; the repository carries no tag.

Release 1.0 is commit cbb94f9 with the documents and run records after it.
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of cbb94f9 built
the design from an empty build folder to GDS (run r19), and the sign-off
command, with its release bars, and every check of the project passed. Its
netlists, SPEF, GDS and views are byte for byte those of the earlier
release run r16 (commit 4dfae1b), whose bench let mutant 91 survive. Run
r20 repeated the checks on r19's build at the commit that adds r19's
documents.

Release 1.1 is commit e1c8935 with the documents and run records after it.
It adds `CONTROL.bit_order` as a functional ECO on the 1.0 database: the
RTL, bench and model changes are patches in `eco/bit_order/`, the ECO
scripts there edit a copy of the 1.0 database in `build/bit_order`, and
`signoff/bantayan_dsk_bit_order.toml` signs it off with the same limits, a
`[frozen]` table against the 1.0 database and its own goals.
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of 1b90aa1,
whose design, flow and bench are those of e1c8935, built 1.0 and the ECO
from an empty build folder (run r24, 216 minutes) and gave SIGNOFF PASS
for both configurations (31 and 32 checks passed, `frozen` with no 1.0
cell moved), and every check of the project passed on both databases.
The earlier run r23 had signed off the same databases taken from runs r19
and r22.
Release 1.2, spare cell clusters for metal-only fixes added to the 1.1
database by `eco/spares/` and signed off by
`signoff/bantayan_dsk_spares.toml`, is in progress. Its first full build,
run r25 (`runs/r25_spares.rst`), placed 416 spares in 26 clusters with no
1.1 cell moved and every chained register within 20.4 um of a cluster of
its domain, but failed its sign-off on FF hold (+8.5 ps against +9.0), one
scan hop's slew and five undecided equivalence points, and its scan shift
on the cfg chain. `signoff/pending` lists these items. The same run
rebuilt 1.0 and 1.1 byte for byte and signed off 1.1 again with the bench
that sweeps the change of bit order.

`doc/release_notes.rst` lists what each release closes and what stays open.

The `signoff` command is the sign-off. The project's own scripts, run by
`make signoff` after it, measure what it does not: insertion delay, skew,
SLVT share and utilization per corner, and the ends of the rx trunk
(`scripts/clock_report.tcl`), the scan shift through all sixteen chains,
the controllers' pulses on the RTL and on the routed netlist with SDF, the
test-mode bench on the routed netlist, the four-state reset, the two
proofs of `tests/proofs`, the arrival of `scan_en` in shift, and the port
slacks through the timing models against the flat design
(`make views_trial`). The clock report, the scan shift, the pulse
simulation, the four-state check, the floorplan check, the views trial and
the bench's latency measurement each have a planted fault under `[[fault]]`
in `signoff/bantayan_dsk.toml`, which the sign-off's `faults` check runs,
and each proof has a task with a dropped assumption that must fail.

Open, with the reason in `doc/release_notes.rst`:

* mutant 22 (lane 7's SRAM write enable stuck at 1) is caught only by the
  test-mode bench, which does not count at a release, and mutant 27 is
  proven to change no output;
* no run with delays measures the configuration latency, so its silicon
  range is not exercised;
* no chip-level run has used the hand-off views of either release;
* the 1.1 ECO put its nine new rx registers into one scan chain, 9 flops
  longer than the others of its domain;
* release 1.2 is not signed off, and no clean-checkout run of all three
  releases has measured the 5 hour budget of `make signoff`.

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
Verilator, Icarus Verilog, KLayout, SymbiYosys with `yices-smt2`, and
Python 3. The ASAP7 kit is read where
the OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` on a clean checkout |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with the floorplan check; the early sign-off run on the placed database; the source checks of the 1.1 patched copy |
| `make place image` | the flow through detailed placement and its layout picture; with a routed database, also the routed layout and its clock nets |
| `make gds` | the flow through routing, the hold ECO on the routed design, and the GDS |
| `make views` | the hand-off views in `build/flow/views`: abstract LEF, timing models at SS, TT and FF, the constraints of each mode and of a top around a model, netlist, SPEF and GDS |
| `make views_trial` | the SS and FF timing models in a one-instance top, with each port interface's slack compared with the flat design |
| `make signoff` | a clean build of the current commit to GDS, the sign-off command and the project's own checks, then the same for the 1.1 ECO on that database and for the 1.2 spare cell ECO on the 1.1 database, each sign-off beside the next build |
| `make bit_order` | release 1.1: the patched copy, its synthesis, the ECO on the 1.0 final database, its GDS and pictures in `build/bit_order` |
| `make bit_order_views` | the 1.1 hand-off views in `build/bit_order/views` |
| `make signoff-bit-order-checks` | the 1.1 sign-off run and the project's own checks on the ECO database |
| `make spares` | release 1.2: the spare cell ECO on the 1.1 final database, its GDS and pictures in `build/spares` |
| `make spares_views` | the 1.2 hand-off views and the list of spare cells in `build/spares/views` |
| `make signoff-spares-checks` | the 1.2 sign-off run and the project's own checks on the spare cell database |
| `python3 scripts/spare_distance.py` | the distance from every register on a scan chain to the nearest cluster of spares of its domain |
| `tests/occ/run.sh` | the clock controller pulse simulation |
| `tests/scan/run.py` | the scan shift simulation through all sixteen chains of the placed netlist |
| `tests/four_state/run.sh` | the four-state reset simulation of the RTL in Icarus, with runs that must be caught |
| `python3 tests/occ/netlist.py --build build/flow` | the three controllers of the routed netlist in Icarus, with SDF at SS and FF |
| `python3 tests/test_mode/run.py --netlist build/flow/final/bantayan_dsk.v` | the test-mode bench on the routed netlist |
| `tests/proofs/run.sh` | the proof that the framer's `found_held` without its reset changes no output, and the reset synchronizer's proof |
| `python3 scripts/scan_enable_report.py` | the arrival of `scan_en` at every scan flop, clock gate and controller in shift, at SS and FF |
| `python3 scripts/worst_paths.py` | the five worst setup and hold paths of each clock and mode from a sign-off folder |
| `python3 model/make_cases.py` | regenerates the bench's inputs in `tests/cases/` from the reference model |

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the behaviour, clocks, resets, floorplan and sizes.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/integration.rst`: what the chip team needs to place the block.
- `doc/verification.rst`: the bench, its runs, and what it does not reach.
- `doc/release_notes.rst`: what releases 1.0, 1.1 and 1.2 contain and what stays open.
- `views/`: the hand-off views that are committed, and the checksums of the rest; `views/bit_order/` those of release 1.1 and `views/spares/` those of release 1.2 with the list of spare cells.
- `eco/bit_order/`: the release 1.1 patches and ECO scripts.
- `eco/spares/`: the release 1.2 spare cell ECO scripts.
- `runs/`: the run table and a record of each run that decided something.
