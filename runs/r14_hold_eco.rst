Run r14: a hold ECO on the routed design
========================================

Cause
-----

In r12 the worst hold slack at FF was +5.0 ps, on the deskew lane's SRAM
write data, although the hold sessions after global routing had ended at
+10.0 ps at FF. The loss came from the routed wires. A session that reads
r12's routed database at FF alone, in the functional mode, with the
parasitics extracted by the same rules as sign-off, reads exactly what
sign-off read::

  Before: FF func
  worst slack min 5.00
  [INFO RSZ-0046] Found 135 endpoints with hold violations.

Of the 135 endpoints under 10 ps, 104 were scan inputs and 29 SRAM write
data or address pins. A chip that times the block flat tends to read hold
inside a block a few ps worse than the block alone, so we repaired these
on the routed design rather than widen the margin of every earlier repair,
which r13 showed to cost 2,344 cells for 4 ps.

Fix
---

``flow/eco.tcl`` is a new stage between detailed routing and the final
stage (``make eco``, database ``8_eco.odb``). It extracts the routed
design, repairs hold at FF in the functional mode with the flow's 10 ps
margin, locks every cell that was there before, legalizes the new buffers,
and routes again. The earlier ECO script of r04 is replaced.

The first attempt kept the wires of every net that the repair had not
touched and destroyed those of the 5,009 nets on or beside a new buffer.
The router's first pass then reported 1,094,072 violations, and OpenROAD
stopped with a segmentation fault after::

  Error: checkConnectivity break, net rx_lane7[9]

The router reads a guide for every net from the database, so it routed all
of them again over the kept wires. The stage now destroys every signal and
clock wire and lets the router follow the guides, of which only the
repaired nets' are new. That took 20 minutes and ended with 0 violations.

Trials on r12's database
------------------------

Both trials started from r12's routed database in a second checkout.

.. list-table::
   :header-rows: 1

   * - ECO hold margin
     - endpoints under it
     - new cells
     - worst hold at FF in the ECO session
     - after routing, at sign-off
   * - 10 ps
     - 135
     - 133
     - +10.01 ps
     - +8.3 ps, SIGNOFF PASS, 29 passed
   * - 12 ps
     - 742
     - 731
     - +10.84 ps, stopped with RSZ-0064
     - not signed off

Routing every net again took up to 1.7 ps of the repaired slack at FF. A
12 ps margin would have cost 600 more cells for less than 1 ps, so the
stage keeps the flow's 10 ps.

r14
---

r14 is ``make signoff SIGNOFF_ARGS=--record`` at commit 1338a7a in the
main checkout, from an empty build folder. Its detailed-route database is
byte for byte r12's, its ECO database is byte for byte the 10 ps trial's,
and every sign-off figure equals the trial's. The ECO stage took 1,493 s::

  [INFO RSZ-0032] Inserted 133 hold buffers.
  ECO detailed route: 0 violations
  SIGNOFF PASS bantayan_dsk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  clock_report SS: all targets met
  clock_report TT: all targets met
  clock_report FF: all targets met
  SCAN PASS: 16 chains, 39813 bits compared
  pass  resets: FOUR-STATE PASS: control outputs known for 2000 core cycles after reset, and every register reads known
  views trial SS: pass
  views trial FF: pass

The controllers' pulse simulation passed for all three domains and three
seeds and caught its wrong pulse count. The four-state runs with a reset
floating or the SRAMs unknown were each caught.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r14
   * - setup, func SS, core / rx / cfg
     - +199.8 / +425.8 / +624.3 ps
     - +201.8 / +422.9 / +621.6 ps
   * - setup, shift SS
     - +352.2 ps
     - +358.7 ps
   * - hold, func SS / TT / FF
     - +28.4 / +14.5 / +5.0 ps
     - +28.5 / +15.9 / +8.3 ps
   * - hold, shift and capture SS / TT / FF
     - +23.4 / +14.5 / +5.0 ps
     - +24.2 / +15.9 / +8.3 ps
   * - endpoints under 10 ps of hold at FF, func
     - 135
     - 48
   * - worst slew at SS
     - 0.2727 ns
     - 0.2682 ns (``_42444_/B``, limit 0.32)
   * - worst clock slew at TT
     - 38.86 ps
     - 38.33 ps (limit 60)
   * - insertion rx / core / cfg at SS
     - 251.2 / 186.2 / 224.1 ps
     - 251.9 / 186.0 / 223.5 ps
   * - skew rx / core / cfg at SS
     - 30.8 / 17.7 / 10.1 ps
     - 30.9 / 17.6 / 9.4 ps
   * - cells, SLVT share, utilization
     - 38,532, 1.5%, 62.7%
     - 38,665, 1.5% (580 cells), 62.8%
   * - cell area
     - 5,855.9 um2
     - 5,869.5 um2
   * - power on the workload, IR drop
     - 50.33 mW, 1.36%
     - 50.34 mW, 1.36% (9.54 mV on VDD), 1.11% on VSS
   * - coverage, mutants
     - 99.32% / 98.85%, 29 of 30 and 18 of 20
     - unchanged, the same survivors
   * - views trial, largest difference
     - 10.4 ps
     - 10.4 ps (framer outputs, hold at SS)
   * - DRC, LVS, routing
     - 0 beyond the stock rules, pass, 0
     - 0 beyond the stock rules, pass, 0

The worst hold at FF is now on lane 2's SRAM write data
(``u_rx.g_lane[2].u_frontend.packed_word[13]_reg`` to ``wdata_in[13]``).
The ECO repairs in the functional mode alone. Shift and capture read the
same +8.3 ps, since the scan inputs are timed in every mode and the trees
below the controllers are shared.

Not checked here: no repair ran in the shift or capture mode's own
session after routing, the test-mode bench does not run on the netlists,
and no chip-level run has used the views.

.. image:: images/r14_routed.png
   :width: 600

.. image:: images/r14_clock.png
   :width: 600
