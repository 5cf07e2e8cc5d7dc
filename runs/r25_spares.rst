Run r25: release 1.2, spare cells
=================================

Release 1.2 adds clusters of spare cells to the final database of release
1.1, as the last change to the base layers, so that later fixes can be
made in the metal layers alone. The function is that of 1.1. ``make
spares`` runs the ECO in ``build/spares`` on the 1.1 final database:

1. ``eco/spares/insert.tcl`` removes the fillers, finds the cluster
   centres from the registers on each domain's scan chains, places the 16
   cells of each cluster in free sites with every 1.1 cell locked, ties
   their inputs, hangs the spare flops and the spare clock gate on the
   nearest ungated leaf clock net of their domain, and stitches each spare
   flop into a chain of its domain after the nearest register.
2. ``eco/bit_order/route.tcl`` routes every wire again.
3. ``eco/spares/routed.tcl``, a session per mode at FF on the extracted
   wires, repairs hold on every net to 10.5 ps and stops on any resized
   cell, and ``route.tcl`` routes everything once more.
4. The 1.0 final stage fills, writes the netlist and extracts, and the 1.0
   rules stream the GDS, draw the pictures and write the views.
   ``scripts/spare_list.py`` writes the list of spares beside the views.

The centres lie on a lattice of 35 um pitch over each domain's registers.
Each lattice cell that holds registers gets a centre on its nearest
register, since a centre in the SRAM row would fall on a macro. Registers
still farther than 21 um from every centre get a cluster of their own, and
a cluster whose registers all lie within reach of others is dropped. The
21 um leaves 4 um of the 25 um rule for legalization.

Run r25
-------

The whole run was made from an empty build folder at commit 360252a, with
the bench sweep of commit 3ca7a70 merged in c05bc3e: ``make
bit_order_views`` built release 1.0 and then release 1.1 on it, ``make -o
build/bit_order/final/bantayan_dsk.odb spares_views`` built release 1.2 on
the 1.1 database, and ``make signoff-bit-order-checks`` and ``make
signoff-spares-checks`` ran with ``--record``, the first beside the 1.2
build at 6 jobs. The 1.0 and 1.1 netlists, SPEF, GDS and views came out
byte for byte those of runs r19 and r22 (``checksums.sha256`` of both
builds against ``views/`` and ``views/bit_order/``).

The 1.1 sign-off with the sweep bench passed, and every own check passed
on the 1.1 database, as in run r24. Only ``order_lock_cycles`` changed,
from 1,885 to 1,920, and ``runs/signoff.csv`` holds the new figure::

   PASS  gatesim      24 of 24 items passed, 934 s
   PASS  mutants      2 of 2 items passed, 1022 s
   PASS  faults       8 of 8 items passed, 435 s
   SIGNOFF PASS bantayan_dsk_bit_order: 31 passed; not applicable: antenna, levels, record

The 1.2 stages took 5 s to insert, 28 minutes for each of the two full
reroutes, about a minute for each routed session and 90 s for the final
stage. Both reroutes gave 0 violations. The insert placed 416 spares in 26
clusters (16 rx, 5 core, 5 cfg) with every 1.1 cell locked, and the routed
sessions added 82 (func), 4 (shift) and 0 (capture) hold buffers, 502
cells in all. Before the func session the worst FF hold was -15.4 ps, at a
spare flop's scan input (``spare_cfg_01_flop_1/SI``, -5.6 ps before its
own repair), since the new scan hops had no hold buffers yet.

The 1.2 sign-off failed::

   ERROR equiv        5 of 6 items passed, 125 s
           error registers: 5 of 7385 registers' next states are undecided: spare_cfg_01_flop_2, spare_cfg_02_flop_2, spare_cfg_03_flop_2, spare_cfg_04_flop_2, spare_cfg_05_flop_2
   FAIL  electrical   16 of 19 items passed, 136 s
           fail slew/func/SS: 2 pins over; worst u_cfg_to_rx.held[9]_reg/SI 0.4069 ns (at most 0.32), spare_cfg_05_flop_2/QN 0.3782 ns (at most 0.32)
   PASS  frozen       4 of 4 items passed, 146 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   FAIL  goals        8 of 11 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.00853 (at least 0.009)
   ERROR faults       8 of 9 items passed, 430 s
           error swap_scan_inputs: the command fails without the fault
   SIGNOFF FAIL bantayan_dsk_spares (not signed off): 27 passed; failed: equiv, electrical, goals, faults; not applicable: antenna, levels, record

and of the own checks on the 1.2 database the scan shift failed, while the
clock report, the controllers' pulses, the test-mode bench, the four-state
check, the proofs, the ``scan_en`` report, the views trial and the spare
distance passed::

   SCAN FAIL at 4615500 ps: after the first load: chain 15 position 1 (spare_cfg_05_flop_1) holds QN 1, expected 0
   SCAN FAIL: 1160 mismatches in 40386 bits compared
   spare distance: PASS (limit 25 um, 0 errors)
   rx            16       5606     20.37  u_rx.g_lane[4].u_frontend.captured[12]_reg -> spare_rx_07
   core           5       1129     19.10  u_gearbox.word[73]_reg -> spare_core_02
   cfg            5        563     18.71  u_cfg_to_rx.held[141]_reg -> spare_cfg_01

The other eight planted faults, ``spare_cluster_removed`` among them,
each made their check fail as expected.

The causes, as far as they were traced:

* Scan. ``spare_cfg_05`` was stitched after ``u_occ_cfg.double_pulse_reg``,
  the nearest cfg register, which heads chain 15 with its scan enable tied
  low, and took that tied-low enable. Its flops never shift, so every bit
  behind them on chain 15 is lost. The fault ``swap_scan_inputs`` failed for
  the same reason, since its command fails without the fault. Commit
  44b5eb0 skips registers with a tied scan enable.
* Slew. The second flop of the same cluster drove the 150 um hop to
  ``u_cfg_to_rx.held[9]_reg``, its successor on the chain, from its x1 QN.
  Commit 5ad6fc1 takes a predecessor whose successor is also within 25 um,
  and otherwise buffers the hop. The insert stage alone, run again on this
  1.1 database with both fixes, gives one buffered hop and the same
  distances and chain lengths.
* Hold. The sessions repaired every endpoint to 10.5 ps, and the last full
  reroute took up to 2 ps back, at ``u_rx.u_realigner.shifted[6][0]_reg``
  to ``u_rx.u_correlator.delay_in_use[100]_reg/SI`` (+8.5 ps). The 1.1 ECO
  lost at most 1.3 ps the same way. No fix is in yet. We plan a last,
  scripted session after the reroute that buffers only the endpoints under
  9.5 ps and routes only the nets that it splits, so that the other wires
  keep their parasitics.
* Equivalence. The five undecided points are the second spare flop of
  every cfg cluster, not those of rx or core, whose structure is the same
  (``D`` tied low, ``SE`` on the domain's scan enable, ``SI`` from the
  first spare flop). The rest of the miter that ABC left has no gates. The
  cause was not found in this run. It is to be looked at again on the next
  1.2 database, and kept open until then.

``rebuilt`` compared the views that this run wrote, copied into
``views/spares/`` for the check, and they are not committed, since the
scripts have changed since. ``runs/signoff.csv`` holds no 1.2 rows for the
same reason.

1.1 against 1.2
---------------

Release 1.1 is run r22 (r24 and r25 rebuilt it byte for byte). The 1.2
column is this run's database, which did not sign off, and will change with
the fixes above.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r22)
     - 1.2 (r25, not signed off)
   * - setup at SS, core / rx / cfg
     - +198.1 / +422.9 / +627.7 ps
     - +196.6 / +427.9 / +635.6 ps
   * - worst setup in shift, SS
     - +102.5 ps
     - +96.5 ps
   * - hold at FF, func / shift / capture
     - +9.1 / +9.1 / +9.1 ps
     - +8.5 / +8.5 / +8.5 ps (goal +9.0)
   * - hold at SS, func / shift and capture
     - +29.4 / +20.1 ps
     - +30.2 / +22.4 ps
   * - hold at TT, func / shift and capture
     - +16.2 / +16.1 ps
     - +16.5 / +16.5 ps
   * - cells added, moved, removed, resized
     - 434, 0, 0, 0 against 1.0
     - 502, 0, 0, 0 against 1.1 (416 spares, 86 hold buffers)
   * - nets rerouted
     - 29,635
     - 23,357
   * - placed cells, utilization
     - 39,487, 63.5%
     - 39,989, 63.9%
   * - chain lengths rx / core / cfg
     - 559 to 569 / 225 to 226 / 563
     - 560 to 569 / 226 to 230 / 573
   * - power on the workload, IR drop
     - 50.43 mW, 1.36%
     - 50.52 mW, 1.36%
   * - insertion rx / core / cfg at SS
     - 255 / 186 / 226 ps
     - 253 / 188 / 234 ps
   * - skew rx / core / cfg at SS
     - 31 / 17 / 9 ps
     - 30 / 19 / 18 ps
   * - SLVT
     - 1.5%
     - 1.5%
   * - clock slew (sign-off's ``clock_slew_ps``)
     - 29.2 ps
     - 48.0 ps

The cfg insertion and skew rose because ``spare_cfg_05``, in the east
corner beside the cfg controller, hangs on leaf 10 of the cfg tree with
14 ps of wire (``clock_final_SS.txt``). Setup in rx and cfg moved up and
core down with the new routing; ``r25_worst_paths.rst`` gives the paths of
this database.

The layout with the clusters marked (``eco/spares/spares_image.py``): rx
spares red, core orange, cfg violet, each with its 25 um circle, and the
hold buffers blue. The rx clusters sit in each channel between the SRAM
pairs and on the lattice above them, the core clusters in the east, and
the cfg clusters along the north edge near the register file.

.. image:: images/r25_spares.png

Not done
--------

* 1.2 is not signed off. The scan and slew fixes are committed but not yet
  built past the insert stage, the hold fix is not written, and the
  undecided equivalence points are not explained.
* No clean-checkout ``make signoff --release`` of all three releases has
  been run, so the 5 hour budget is not measured. This run's stage times
  (1.0 about 130 minutes to its views, 1.1 about 70, 1.2 about 65) were
  longer than run r24's on this machine kind.
* The worst paths of this run are those of a database that will be
  replaced.
