# Bantayan-DSK

Bantayan-DSK is the SFI-S receive deskew and OTU4 framer of one line port of a
100G OTN transponder. It takes ten 16-bit data lanes and a deskew lane on
`rx_clk` (698.8 MHz), removes up to 4,095 bits of skew per lane with eleven
64 x 64 SRAM delay lines, rebuilds the bit-interleaved stream, crosses into
`core_clk` (1.0 GHz) and hands the FEC decoder 128-bit descrambled,
frame-aligned words. The lane bit order is a register setting. AXI4-Lite
registers run on `cfg_clk`, the core clock divided by two, and each clock
domain has its own on-chip clock controller for at-speed capture. The block
is one flat ASAP7 design of about 39,000 cells.

<img src="runs/images/r28_routed.png" alt="routed layout" width="480">

The routed design of release 1.1.1 (run r28): eleven SRAMs in face-to-face
pairs along the south edge, the lane logic above them, the FIFO, gearbox
and framer in the east.

## Targets and results

The figures are those of run r28, the layout of commit 5a69965 from an
empty build folder, and of its sign-off on the files of commit 9362f3f
(`runs/r28_release_1_1_1.rst`), unless the row says otherwise. Figures of
releases 1.0 and 1.1 are in `doc/release_notes.rst`.

| target | limit | release 1.1.1 (r28) |
|---|---|---|
| output duty at full OTU4 rate | at least 87.0% | 87.35% (bench `test=workload`) |
| lock of all lanes from the first clean deskew frame, scaled to 16 offsets | at most 4,000 rx cycles | 1,543 at 32 offsets (3,086 scaled) |
| lock of all lanes from the rx reset release, scaled to 16 offsets | at most 4,000 rx cycles | 1,820 at 32 offsets (3,640 scaled, bench `test=reset_lock`) |
| latency from a lane pin to the FIFO, beyond the lane's delay | at most 14 rx cycles | 12 on every lane, at delays 0, 4,095 and every packer phase, at both bit orders (bench `test=framer`) |
| lock after a change of bit order | within the lock time from reset, 2,000 rx cycles at 32 offsets | 1,920, worst of 96 changes swept over a deskew frame and the search rotation in both directions at `D` = 0, 2,048 and 4,095 |
| bench runs | all pass | 12 of 12 on the RTL and on both netlists (24 gate-level runs); 4 of 4 in test mode |
| mutants caught, by the design's bench alone | 26 of 30, and 14 of 20 in control | 28 of 30, and 20 of 20; 29 of 30 with the test-mode bench as well |
| coverage of lines and branches, by the design's bench alone | 90% each | 98.9% and 98.2%; 99.7% and 99.6% with the test-mode bench as well |
| setup, all modes, SS, 5% OCV, extracted | no negative slack | core +288.7 ps, rx +269.7 ps, cfg +588.6 ps; shift +102.8 ps (core controller's scan gate enable, 500 ps bound) |
| hold, every mode | no negative slack | SS +18.7 (func +29.0), TT +16.0, FF +9.5 ps |
| `scan_en` in shift | three fast cycles to every scan flop, half a cycle to each controller | worst slack +1,073.3 ps at a scan flop, +239.2 ps at the core controller (SS); hold +128.1 ps (FF) |
| insertion delay rx / core / cfg | 350 / 350 / 420 ps | 250 / 188 / 230 ps at SS |
| skew per domain | 80 ps | 27 / 19 / 28 ps at SS (project's report) |
| clock slew | 60 ps | 34.9 ps at TT |
| SLVT share | at most 35% | 1.5% |
| power on the workload | none set | 50.4 mW, 34.0 mW of it in the SRAMs |
| static IR drop per rail | 3% | 1.38% (9.7 mV) on `VDD`, 1.11% on `VSS` |
| die area | at most 14,700 um2 | 14,685.9 um2 (177.174 x 82.89 um, 2.14:1) |
| outline | near 2.2:1, long edge south | 172.85 x 78.57 um core (2.20:1) |
| starting utilization | 53% | 53.2% at floorplan, held to the die limit; 63.1% routed |
| cells | about 50,000 planned, corrected to 33,000 | 33,449 synthesized, 39,144 routed |
| DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS and routing pass |

## Status

Releases are named by their commits; the repository carries no tag.

Release 1.1.1 is the design of `rtl/` as it now stands: the bit order
setting of release 1.1 and the mends of four defects that 1.1 had (the
descrambler took the time reverse of the G.709 scrambling sequence, a
search could start on a lane that the same edge aborted, the status and
configuration crossings could show or take what the other domain had
before a reset, and failing lanes starved the lanes above them). It is laid
out anew from `rtl/` by the flow, not as an ECO. Run r28 built it from an
empty build folder, and `make release-checks SIGNOFF_ARGS=--record` on that
build gave SIGNOFF PASS (30 passed; frozen, antenna, levels and record not
applicable) with every check of the project passing. The release bars were
not applied, and no clean-checkout `make signoff` has been run on it yet.
Each mend has a bench check that failed on the RTL before it
(`doc/verification.rst`). The earlier layout of the same RTL, run r27, drew
its outline at 53% and failed the die area limit (14,738 um2), so the
floorplan is drawn at 53.2%.

Releases 1.0 and 1.1 are history. The bit order ECO that made 1.1 on the
1.0 database keeps its scripts, patches and sign-off configuration in
`eco/bit_order/`, outside the build and CI. They run at commit 08b80a7,
where `make bit_order_views` and `make signoff-bit-order-checks` build and
sign off release 1.1 on the 1.0 database that `make` builds there. The
runs up to r26 in `runs/` are of those releases.

Release 1.2, clusters of spare cells for metal-only fixes added by
`eco/spares/` and signed off by `signoff/bantayan_dsk_spares.toml`, is in
progress and now takes the 1.1.1 database. Its first build, run r25 on the
1.1 database (`runs/r25_spares.rst`), failed its sign-off on FF hold,
one scan hop's slew, five undecided equivalence points and its scan shift
on the cfg chain. The insert script has fixes for the scan and slew causes.
A trial on the 1.1.1 logic (run r27's database) placed the clusters but
ended at -0.89 ps of hold at FF after the full reroute that follows the hold
sessions, so 1.2 waits for a reroute along the kept guides.
`signoff/pending` lists the open items of 1.2.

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
* no chip-level run has used the hand-off views;
* the bench cannot give the design random power-up content, so the false
  `global_search` after a power-up is checked with a write cut off by the
  resets, and its search abort checks are placed on serving edges that a
  probe build found;
* release 1.2 is not signed off, and no clean-checkout `make signoff` of
  1.1.1 and 1.2 has measured its time.

RTL freeze is declared at commit bf9a472. RTL changes since, each with its
reason from a report, a failing test or a defect:

* Commit a732e95 made the deskew framer's `stamp` array one flat vector,
  since the `rtl` check of run r03 paired 20 of its registers with the
  wrong RTL bits. The logic is unchanged, and the check passes in run r05.
* Commit 965de5c holds the FIFO's write side for 16 rx cycles after the rx
  reset. The four-state check of commit e8893a7 failed without it, since
  words from lane pipeline registers that no reset clears reached the
  framer and left `out_valid` unknown.
* Commit e6a9e29 takes the bit order setting of release 1.1 into `rtl/`,
  and commits 336ef99, 5d65ab8 and 65a3fe8 mend the four defects of 1.1.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check of the design), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, SymbiYosys with `yices-smt2`, and
Python 3. The ASAP7 kit is read where
the OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` on a clean checkout |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with the floorplan check; the early sign-off run on the placed database |
| `make place image` | the flow through detailed placement and its layout picture; with a routed database, also the routed layout and its clock nets |
| `make gds` | the flow through routing, the hold ECO on the routed design, and the GDS |
| `make views` | the hand-off views in `build/flow/views`: abstract LEF, timing models at SS, TT and FF, the constraints of each mode and of a top around a model, netlist, SPEF and GDS |
| `make views_trial` | the SS and FF timing models in a one-instance top, with each port interface's slack compared with the flat design |
| `make signoff` | a clean build of the current commit to GDS, the sign-off command and the project's own checks, then the same for the 1.2 spare cell ECO on that database, the first sign-off beside the ECO's build |
| `make spares` | release 1.2: the spare cell ECO on the final database of the flow, its GDS and pictures in `build/spares` |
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
- `doc/release_notes.rst`: what releases 1.0, 1.1, 1.1.1 and 1.2 contain and what stays open.
- `views/`: the hand-off views of release 1.1.1 that are committed, and the checksums of the rest; `views/spares/` is to hold those of release 1.2 with the list of spare cells.
- `eco/bit_order/`: the release 1.1 patches, ECO scripts and sign-off configuration, which run at commit 08b80a7; the spare cell ECO still routes with its `route.tcl`.
- `eco/spares/`: the release 1.2 spare cell ECO scripts.
- `runs/`: the run table and a record of each run that decided something.
