Runs r21 to r24: release 1.1, the bit order ECO
===============================================

Release 1.1 adds ``CONTROL.bit_order`` as a functional ECO on the final
database of release 1.0 (run r19). The RTL change, the bench and the model
are patches in ``eco/bit_order/`` that ``make bit_order_src`` applies to a
copy. The copy's synthesis with the 1.0 script is the reference for
equivalence. ``make bit_order`` runs the ECO in ``build/bit_order``:

1. ``insert.tcl`` reads the 1.0 final database, removes the fillers, and
   adds the new logic by query: 176 AO22 selects beside the capture
   registers of the eleven lanes, two select roots and 22 lane buffers, the
   registers ``u_regs.bit_order``, ``u_cfg_to_rx.held[144]`` and
   ``rx_data[144]``, ``last_order`` and ``order_wait[6:0]`` (each on the
   clock net and scan enable of a register of its bank), the write,
   read-back and ``ID`` gates, and the restart and lock-hold gates. It
   stitches the new registers into their domain's chain and legalizes the
   272 new cells with every 1.0 cell locked.
2. ``repair.tcl``, a session per corner and mode (SS func, then FF func,
   shift and capture) on global routing, repairs only the ECO's own nets.
3. ``route.tcl`` routes every signal and clock wire again.
4. ``routed.tcl``, a session per mode at FF on the extracted wires,
   repairs hold on every net and places the buffers, and ``route.tcl``
   routes everything once more after the last mode.
5. The 1.0 final stage fills, writes the netlist and extracts, and the 1.0
   rules stream the GDS, draw the pictures and write the views.

The placed ECO (``1_insert.odb`` of commit d8b3b53) passed ``equiv``,
``rtl``, ``structure`` and ``frozen`` before any routing.

Run r21
-------

``make bit_order`` at commit d6f0888 on r19's 1.0 database, then
``signoff run signoff/bantayan_dsk_bit_order.toml`` at 7854fef. Detailed
routing gave 0 violations both times. The first repair sessions added 1
cell, the routed ones 67 (func), 4 (shift) and 0 (capture): 344 in all.

::

   FAIL  goals        7 of 10 items passed
           fail hold_slack_func_FF_ns: 0.008699 (at least 0.009)
   FAIL  faults       5 of 8 items passed
           error sram_pair_orientation: the command fails without the fault: FAIL database build/bit_order/2_floorplan.odb is missing
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL bantayan_dsk_bit_order (not signed off): 28 passed; failed: rebuilt, goals, faults, record

* Hold at FF was +8.7 ps, at ``u_rx.u_realigner.east[137]`` to
  ``fifo_data[137]``, against +9.1 ps in release 1.0 and the goal of
  +9.0 ps that keeps the 1.0 margin. The routed sessions had repaired
  every endpoint to the 1.0 margin of 10 ps, and the reroute after the last
  one took up to 1.3 ps back.
* The floorplan fault rebuilt a floorplan in the ECO's folder, which the
  clean copy lacks. The ECO keeps the 1.0 floorplan, so the entry is now
  the 1.0 one. Two more faults ended with signal 15: a stop of the
  rebuild started for run r22 killed their commands, which share its
  command line. They passed in run r22.
* ``record`` had no rows for the new configuration, and ``rebuilt`` no
  committed views.

Run r22
-------

The routed sessions repair hold to half a picosecond above the 1.0 margin
(commit 7854fef). A margin of 2 ps above it was tried first and stopped
after the functional session, which had added 525 buffers. ``make
bit_order`` at 7854fef redid the routed sessions and the reroute on r21's
routed database, whose stages had the same inputs: 152 (func), 9 (shift)
and 0 (capture) buffers, 434 cells in all, and 0 routing violations. Then
``make signoff-bit-order-checks SIGNOFF_ARGS=--record`` at a81a119::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       8 of 8 items passed
   FAIL  rebuilt      2 of 9 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bantayan_dsk_bit_order (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

``rebuilt`` compared the views of r21's database, committed at the start;
the views of r22's database are committed in e1c8935 with the recorded
figures. The project's own checks on r22's database all passed:

::

   clock_report SS: all targets met
   clock_report TT: all targets met
   clock_report FF: all targets met

``runs/r22_worst_paths.rst`` gives the five worst setup and hold paths of
every group in each mode.

Run r23
-------

``make signoff-checks SIGNOFF_ARGS=--release`` in a clean clone of commit
e1c8935, with an empty ``HOME``, on copies of r19's 1.0 build and r22's ECO
build. ``make`` rebuilt no flow or ECO stage; it wrote the 1.0 and 1.1
views and the pictures again, since their rules go by file date, and the
``rebuilt`` checks found the views equal to the committed ones. The clone
had no lock folder beside it, so ``lock`` had nothing to compare; the
locked limits file is the one that runs r19 and r22 compared. Exit status
0.

::

   SIGNOFF PASS bantayan_dsk: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  faults       8 of 8 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS bantayan_dsk_bit_order: 31 passed; not applicable: lock, antenna, levels
   PASS  frozen       4 of 4 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       24 of 24 items passed
   clock_report SS: all targets met
   SCAN PASS: 16 chains, 40102 bits compared
   chain lengths 0:560, 1:560, 2:560, 3:569, 4:560, 5:560, 6:560, 7:559, 8:559, 9:559, 10:226, 11:226, 12:226, 13:226, 14:225, 15:563
   TEST MODE PASS: capture on build/bit_order/final/bantayan_dsk.v: workload pass, early_0 pass, late_0 pass, top_word pass
   pass  resets: FOUR-STATE PASS: control outputs known for 2000 core cycles after reset, and every register reads known
   pass  framer: successful proof by k-induction.
   pass  reset: successful proof by k-induction.
   scan_en: 0 violated endpoints, written to build/bit_order/reports/scan_enable.rst
   views trial SS: pass
   views trial FF: pass

Every project check of 1.0 passed as in run r20, and on the ECO's database
the controllers' pulse simulations on the RTL and on the routed netlist with
SDF at SS and FF passed too.

Run r24
-------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 1b90aa1
under ``/work`` (so that ``lock`` had the lock folder to compare), with
``build`` linked to an empty folder, 8 threads: release 1.0 built from
synthesis to GDS and signed off, then the ECO built on that database from
``make bit_order_src`` to the views and signed off, then every project
check on both databases. It took 216 minutes, by the files' times: 104
for 1.0 to its GDS and views, 28 for its sign-off and checks, 58 for the
ECO to its GDS and views (its two full reroutes 25 and 23), and 26 for the
ECO's sign-off and checks. It ended with exit status 0.

The stages gave the same counts as runs r19 and r22: 133, 45 and 26 hold
cells in the 1.0 ECO sessions; 1 cell in the ECO's first repair sessions;
152 (func), 9 (shift) and 0 (capture) in its routed sessions. Both
configurations' ``rebuilt`` checks found the views equal to the committed
ones, and ``checksums.sha256`` of both builds equals ``views/`` and
``views/bit_order/``: the netlists, SPEF and GDS of r24 are byte for byte
those of r19 (1.0) and r22 (1.1). The new-cells picture that r24 drew is
byte for byte ``images/r22_new_cells.png``. Every figure that the sign-off
command printed equals r19's and r22's rows of ``signoff.csv`` to the
digits recorded.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 391 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bantayan_dsk: 31 passed; not applicable: frozen, antenna, levels
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  slack        66 of 66 items passed, 221 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       8 of 8 items passed, 356 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bantayan_dsk_bit_order: 32 passed; not applicable: antenna, levels

On the ECO's database (the 1.0 database's lines were the same, with 39,813
scan bits and chain 3 at 560)::

   clock_report SS: all targets met
   clock_report TT: all targets met
   clock_report FF: all targets met
   PASS  SS rx: 12 captures of one pulse and 12 of two, delay 68.3 ps (OpenSTA 68.3)
   PASS  FF cfg: 12 captures of one pulse and 12 of two, delay 52.7 ps (OpenSTA 52.7)
   pass  SS_seed1_wrong: caught in cfg, core, rx
   SCAN PASS: 16 chains, 40102 bits compared
   TEST MODE PASS: capture on build/bit_order/final/bantayan_dsk.v: workload pass, early_0 pass, late_0 pass, top_word pass
   pass  resets: FOUR-STATE PASS: control outputs known for 2000 core cycles after reset, and every register reads known
   pass  framer: successful proof by k-induction.
   pass  reset: successful proof by k-induction.
   views trial SS: pass
   views trial FF: pass

The mutants were drawn in the patched copy of the RTL,
``build/bit_order/src/rtl/``, which ``make bit_order_src`` makes from
``rtl/`` and ``eco/bit_order/rtl.patch``. The survivors are mutants 22 and
27, as in release 1.0. The log of the run is not committed.

1.0 against 1.1
---------------

Release 1.0 is run r19; release 1.1 is run r22 (sign-off figures, and the
project's clock report for insertion, skew and SLVT). Run r24 rebuilt both
from an empty build folder byte for byte, so every figure below is r24's
too.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r19)
     - 1.1 (r22)
   * - setup at SS, core / rx / cfg
     - +204.0 / +424.4 / +624.9 ps
     - +198.1 / +422.9 / +627.7 ps
   * - worst setup in shift, SS
     - +94.5 ps
     - +102.5 ps
   * - hold at FF, every mode
     - +9.1 ps
     - +9.1 ps (rx), +10.4 ps (core), +11.0 ps (cfg)
   * - hold at SS, func / shift and capture
     - +30.1 / +28.0 ps
     - +29.4 / +20.1 ps
   * - hold at TT
     - +17.2 ps
     - +16.2 ps
   * - cells added, moved, removed, resized
     -
     - 434, 0, 0, 0 (272 by the ECO script, 162 hold buffers)
   * - nets rerouted
     -
     - 29,635
   * - placed cells, registers
     - 39,053, 7,319
     - 39,487, 7,330
   * - utilization
     - 63.1%
     - 63.5%
   * - power on the workload, IR drop
     - 50.36 mW, 1.36%
     - 50.43 mW, 1.36%
   * - insertion rx / core / cfg at SS
     - 254 / 187 / 222 ps
     - 255 / 186 / 226 ps
   * - skew rx / core / cfg at SS
     - 32 / 19 / 10 ps
     - 31 / 17 / 9 ps
   * - SLVT
     - 1.5%
     - 1.5%
   * - clock slew
     - 38.9 ps
     - 29.2 ps
   * - lock after a change of bit order
     -
     - 1,885 rx cycles (limit 2,000)

Setup in shift and hold at SS in shift and capture changed with the new
routing and the new scan links; their paths are in ``r22_worst_paths.rst``
and were not analysed further. The clock slew is the sign-off's
``clock_slew_ps`` of each run.

The layout with the 434 new cells marked in red
(``eco/bit_order/new_cells_image.py``): the selects sit in the channels
beside the SRAM pairs, where the capture registers are, the order logic in
the middle of the block, and the hold buffers spread over the rx and core
logic.

.. image:: images/r22_new_cells.png

Not done
--------

* The nine new rx registers all joined scan chain 3, now 569 long against
  559 to 560 for the other rx chains, and the cfg chain is 563 long. No
  check holds the ECO's chains to the 1.0 balance.
* No spare cells were added, so a later metal-only ECO has none.
* No chip-level run has used the 1.1 views.
