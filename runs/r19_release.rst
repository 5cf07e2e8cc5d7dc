Runs r18 to r20: mutant 91 caught, release 1.0 signed off again
=================================================================

Cause
-----

Release candidate 6eccef2 (runs r16 and r17) left mutant 91 surviving: the
reset value of ``u_cfg_to_rx.u_rx_reset_sync.stable`` inverted, which holds
back the resend of the reset values after a cfg reset by one cfg cycle. The
bench's configuration latency check accepted the silicon range of one rx
edge either way, and the mutant's takes (rx edge 6 after cfg edge 4 at three
of four phases) lay inside it. The specification also gives the count with
ideal sampling (rx edge 5), and says that the RTL and the netlists without
delays give ideal sampling, which is all the bench runs on.

Fix
---

Commit cbb94f9 changes only ``tb/bantayan_dsk_tb.sv``: each take's range
must also hold the specification's count with ideal sampling, rx edge 3
after a send and rx edge 5 after cfg edge 4. No RTL, constraint, flow
script or setting changed, so every stage of the flow has the same inputs
as at 4dfae1b.

* The bench on the RTL, ``signoff run --only bench``: 17 of 17 items pass.
* A copy of the RTL with mutant 91 applied by hand, ``test=registers``
  alone: 3 errors, the first ``cfg reset, first rx edge 0.25 ns after edge
  4: taken on rx edge 6 to 6 after edge 4, expected 5 with ideal
  sampling``; the fourth phase (1.35 ns) takes on edge 5 with the mutant
  too.
* ``signoff run --only lock,design,bench,coverage,mutants`` at cbb94f9:
  mutant 91 caught by ``test=registers``; 29 of 30 over all modules and 20
  of 20 in control (28 of 30 and 20 of 20 by the design's own bench alone).

Run r18
-------

``make signoff SIGNOFF_ARGS=--release`` at 6eccef2 on a new machine, from
an empty build folder. It was stopped during global placement when the
bench change above was ready, and gave no result.

Run r19
-------

``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of cbb94f9, from
an empty build folder, with the sign-off command at version 1.6d. Exit
status 0.

::

   SIGNOFF PASS bantayan_dsk: 31 passed; not applicable: frozen, antenna, levels
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 22 (all): rtl/sram_64x64_1r1w.sv:30: u_rx.g_lane[7].u_line.u_sram.u_write_gate.enable stuck at 1 ...
           note: survivor 27 (all): rtl/otu4_framer.sv:181: u_framer.rst stuck at 0 ... in the logic of u_framer.found_held
   PASS  faults       8 of 8 items passed
   PASS  record       23 of 23 items passed
   PASS  rebuilt      9 of 9 items passed, 0 s
   clock_report SS: all targets met
   clock_report TT: all targets met
   clock_report FF: all targets met
   pass  framer: successful proof by k-induction.
   pass  reset: successful proof by k-induction.
   scan_en: 0 violated endpoints, written to build/flow/reports/scan_enable.rst
   views trial SS: pass
   views trial FF: pass

With ``--release`` the mutants check counts the design's own bench alone:
``mutants_percent`` 93.33 (28 of 30, survivors 22 and 27) and
``control_mutants_percent`` 100.0 (20 of 20).

Every layout and timing figure equals run r16's: setup at SS core / rx /
cfg +204.0 / +424.4 / +624.9 ps (``setup_slack_func_SS_ns`` 0.204021), shift
+94.5 ps, hold +9.1 ps at FF in every mode, +28.0 ps at SS (func +30.1),
+17.2 ps at TT; 33,065 synthesized and 39,053 placed cells; utilization
63.07%; die 14,663.6 um2; clock slew 38.9 ps; power 50.36 mW; IR drop
1.36%; lines 98.46%, branches 97.33%; ``P`` = 12; duty 87.35%; lock 1,543
rx cycles. The ECO added 133, 45 and 26 cells in func, shift and capture,
each routed with 0 violations.

The hand-off views built by ``make views`` equal the committed ones byte
for byte, checked with ``cmp`` before the sign-off's ``rebuilt`` check did
the same; ``views/checksums.sha256`` holds the routed netlists, the SPEF and
the GDS, so those too are r16's. ``make image`` on r19's database drew
``runs/images/r15_routed.png`` and ``runs/images/r15_clock.png`` byte for
byte, so no new pictures are committed. The ``scan_en`` report equals
``runs/r16_scan_enable.rst`` apart from its title, and
``scripts/worst_paths.py`` on r19's sign-off folder wrote the tables of
``runs/r16_worst_paths.rst`` again, apart from its command line (both
compared with ``diff``).

Clock report at SS, routed, from ``build/flow/reports/clock_final_SS.txt``::

   clock         sinks   insertion ps    earliest ps    skew ps    verdict
   cfg_clk         568          222.2          212.4        9.7       pass
   rx_clk         5611          254.4          222.4       32.0       pass
   core_clk       1132          187.3          168.5       18.8       pass

   cells 39053, SLVT 580 (1.5%, cap 35%), utilization 63.1% (cells, taps and SRAMs)

Views trial at SS (port slack through the timing model against the flat
design, ps)::

   interface       check        flat      model difference
   lane_inputs     setup       553.9      553.9       0.0 ok
   lane_inputs     hold        105.9      105.9       0.0 ok
   framer_outputs  setup       338.4      334.9      -3.6 ok
   framer_outputs  hold        143.6      154.4      10.8 ok
   axi_inputs      setup       711.6      702.3      -9.3 ok
   axi_inputs      hold         39.7       40.6       0.9 ok
   axi_outputs     setup       650.7      651.5       0.8 ok
   axi_outputs     hold         79.1       85.0       5.9 ok

Run r20
-------

``make signoff-checks SIGNOFF_ARGS=--release`` at commit ff69bdf, which
adds this record, on r19's build, in which ``make`` rebuilt no stage (its
log names no flow stage). Exit status 0::

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  faults       8 of 8 items passed, 337 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bantayan_dsk: 31 passed; not applicable: frozen, antenna, levels
   SCAN PASS: 16 chains, 39813 bits compared
   views trial SS: pass
   views trial FF: pass

Every figure, and every line of the project's own checks apart from run
times, equals r19's (compared with ``diff``). The
commits after ff69bdf up to the tag ``v1.0`` change only this record and
the run table.

Not done
--------

* No run with delays measures the configuration takes, so the silicon
  range of one edge either way is checked on no run that can produce it.
* The timing views are the same bytes as r16's, so no new trial of them
  was made beyond ``make views_trial``; no chip-level run has used them.
