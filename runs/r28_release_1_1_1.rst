Runs r27 and r28: release 1.1.1 laid out from rtl/
===================================================

Release 1.1 had four defects: the descrambler took the time reverse of the
G.709 scrambling sequence, a search could start on a lane that the same
edge aborted and lock it at a wrong delay, the status and configuration
crossings could show or take what the other domain had before a reset, and
lanes that never matched took every search turn. The mends change the
correlator, the descrambler, both crossings and the reset synchronizer, and
the descrambler's XOR network is new, which a hand-made functional ECO on
the 1.1 database could not carry with confidence. We laid the design out
anew instead. The bit order patches were folded into ``rtl/``, ``tb/`` and
``model/`` (commit e6a9e29), the mends followed (336ef99, 5d65ab8,
65a3fe8), and the flow of release 1.0 built the result from an empty build
folder. The bit order ECO's scripts stay in ``eco/bit_order/`` and run at
commit 08b80a7.

The bench fix for the lock from reset went in before the runs (68bda09).
``power_on`` released ``rx_rst_n`` without recording the release, so
``reset_lock_cycles`` counted from the lane source's first cycle, about 616
cycles before the release, and read 2,435. Counted from the release it is
1,820 rx cycles at 32 offsets (3,640 at 16, against 4,000). The same bench
on the RTL of commit 08b80a7, and on it with the bit order patches, also
gives 1,820, and ``runs/signoff.csv`` now holds 1,820 for releases 1.0 and
1.1.

Run r27
-------

``make views`` at commit 59af5e7 took about two hours on 8 threads:
25 minutes of detailed routing and three hold sessions on the extracted
wires of 25 minutes each, which added 122 (func), 31 (shift) and 17
(capture) cells. Routing ended with 0 violations. The floorplan drew the
core at 53% of the cells and SRAMs::

   Floorplan: cells 4650.0 um2, SRAMs 2574.9 um2, core 172.908 x 78.840 um

The bit order logic raised the cell area from about 4,615 um2, so the die
came out 177.228 x 83.16 um. A sign-off run on the database without the
``rebuilt``, ``faults`` and ``record`` checks (``-D flow=build/r27``)
passed 27 checks and failed one goal::

   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 14738 (at most 14700)

At 2.2:1 and the 2.16 um margin, a die of 14,700 um2 holds a core of about
13,596 um2, so the cells fit that limit from 53.14% on. Commit 5a69965 sets
the floorplan to 53.2%.

Run r28
-------

``make views`` ran at commit 5a69965 from an empty ``build/flow``. The core is 172.854 x 78.570 um and the die 177.174 x
82.89 um (14,685.9 um2). The build took about two hours again. The hold sessions added 107, 43 and 16 cells, and
routing ended with 0 violations. ``make release-checks
SIGNOFF_ARGS=--record`` then ran the sign-off and every own check on the
build, with the views of r28 in ``views/``::

   PASS  faults       8 of 8 items passed, 336 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bantayan_dsk: 30 passed; not applicable: frozen, antenna, levels, record

The new bench checks of the mends ran in the sign-off's bench and gate-level
runs, and the faults check found the scan fault's new count of 39,910
bits. Every own check passed: the clock report at SS, TT and FF, the pulse
simulation on the RTL and on the routed netlist with SDF, the scan shift
through the sixteen chains, the test-mode bench on the routed netlist, the
four-state check, the proofs, the ``scan_en`` report and the views trial.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r22)
     - release 1.1.1 (r28)
   * - setup at SS, core / rx / cfg
     - +198.1 / +422.9 / +627.7 ps
     - +288.7 / +269.7 / +588.6 ps
   * - worst setup in shift, SS
     - +102.5 ps
     - +102.8 ps
   * - worst hold at FF, every mode
     - +9.1 ps
     - +9.5 ps
   * - die
     - 176.904 x 82.89 um, 14,663.6 um2
     - 177.174 x 82.89 um, 14,685.9 um2
   * - cells synthesized, routed
     - 33,065 (1.0) and 39,487
     - 33,449 and 39,144
   * - utilization routed
     - 63.5%
     - 63.1%
   * - insertion rx / core / cfg at SS
     - 255 / 186 / 226 ps
     - 250 / 188 / 230 ps
   * - skew rx / core / cfg at SS
     - 31 / 17 / 9 ps
     - 27 / 19 / 28 ps
   * - power on the workload, IR drop on VDD
     - 50.4 mW, 1.36%
     - 50.4 mW, 1.38%
   * - scan bits compared, chain lengths
     - 40,102
     - 39,910; rx 560 and 561, core 225 and 226, cfg 563
   * - lock from reset, 32 offsets
     - 1,820 (2,435 as recorded then)
     - 1,820
   * - coverage and mutants, the design's bench alone
     - 98.8% and 98.2%, 28 of 30
     - 98.9% and 98.2%, 28 of 30

The worst rx setup path is the correlator's result logic
(``search_sample[9]`` to ``result_many``, +269.7 ps), which the mends did
not change.
``runs/r28_worst_paths.rst`` gives the five worst paths of every group.
The cfg skew rose to 28 ps with the new tree, within the 80 ps limit.

The hold ECO's first session could not bring every func endpoint to its
margin (``RSZ-0064``, +5.7 ps at ``u_rx.g_lane[9].u_frontend
.packed_word[8]_reg/SI`` in run r27); the shift session's buffers on the
same scan connections closed it, and the final figure is +9.5 ps in every
mode.

Spare cell trial on run r27's database
--------------------------------------

While r28 was built, the 1.2 spare cell ECO ran on the database of r27,
which has the same logic, with ``make BUILD_DIR=build/r27
SPARE_DIR=build/spares_r27``. The insert placed 416 spares in 26 clusters
with one scan hop buffer, and every chained register lies within 20.8 um of
a cluster of its domain. Hold did not close::

   8_eco_1: func: ECO func: 185 cells added
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -8.89
   ...
   Before: FF func
   worst slack min -0.89
   u_rx.u_dsk_line.u_sram.u_mem/wdata_in[63] (fakeregfile_64x64)  233.41  232.52   -0.89 (VIOLATED)

The func session on the extracted wires left -8.9 ps that it could not
repair, the shift session's buffers closed that, and the full reroute after
the sessions, which builds every guide anew, ended at -0.89 ps. A trial
session that buffered the endpoints under 9.5 ps and routed only the nets
that its buffers split stopped in detailed routing, which reported pins of
untouched nets that their guides did not reach and a broken net
(``checkConnectivity break, net rx_lane1[11]``), so it was taken out of the
flow again. The next build of 1.2 is to route the buffered nets along the
kept guides, as the flow's own hold sessions do. No 1.2 sign-off ran.

Not run or not checked
----------------------

* No clean-checkout ``make signoff`` ran. Run r28 is a build of the
  working tree at commit 5a69965, whose layout inputs are committed there,
  and its sign-off ran on the files of commit 9362f3f.
* The sign-off ran without its release bars.
* Release 1.2 is not built on the r28 database.
