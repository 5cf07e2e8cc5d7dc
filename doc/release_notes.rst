Release notes
=============

Releases are named by their commits. The repository carries no tag: the
tags ``v1.0`` that were made on commits 6eccef2 and 6d70680 were local and
never reached it.

Release 1.2 (in progress)
-------------------------

Release 1.2 is to add 26 clusters of spare cells to the 1.1.1 layout, so
that a fix after tape-out can be made in the metal layers alone. Each
cluster holds two scan flops, a clock gate, two NAND2, two NOR2, two
inverters, an AO22, an AOI21, an OAI21, an XOR2, a buffer of drive 4 and a
tie-high and tie-low pair, 416 cells in all: 16 clusters in rx, 5 in core
and 5 in cfg. Every register on a scan chain lies within 25 um of a cluster
of its own domain. The spare flops are clocked on an ungated leaf net of
their domain and sit on its scan chains, so they are timed in every mode.
The function, the registers and ``ID`` are those of release 1.1.1.

It is an ECO on the final database of the flow. The scripts in
``eco/spares/`` place the clusters with every cell of the flow locked,
route every wire again, repair hold on the extracted wires in a session for
each mode and route once more. The final stage and view rules of the flow
finish it in
``build/spares``. Its sign-off configuration is
``signoff/bantayan_dsk_spares.toml``, with the same locked limits, a
``[frozen]`` table against the flow's database and its own goals.

Release 1.2 is not signed off yet. The first full build, run r25, was made
on the 1.1 database. It placed the clusters with no 1.1 cell moved and
every register within 20.4 um of a cluster of its domain, but its sign-off
failed on FF hold (+8.5 ps against +9.0), on the slew of one scan hop, and
on five undecided equivalence points, and its scan shift failed on the cfg
chain. The scan and slew causes are fixed in the insert script, and the
equivalence points are not yet explained.

The ECO was tried once more on the database of run r27, the first layout
of release 1.1.1, which has the outline that the die limit rules out but
the same logic. The insert placed 416 spares in 26 clusters with one scan
hop buffer and every register within 20.8 um of a cluster of its domain.
Hold does not close: the func session on the extracted wires left -8.9 ps
that it could not repair, and after the full reroute the worst hold at FF
was -0.89 ps at the deskew SRAM's ``wdata_in[63]``. A last session that
buffered the endpoints under 9.5 ps and routed only the nets that the
buffers split stopped in detailed routing, which found pins of untouched
nets not visited by their guides, so it was taken out again. The full
reroute after the sessions, which builds every guide anew, is the cause of
the lost hold. The next build is to route the buffered nets along the kept
guides, as the flow's own hold sessions do. ``runs/r25_spares.rst`` and
``runs/r28_release_1_1_1.rst`` give the runs, and ``signoff/pending`` lists
the open items.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

* The 1.2 sign-off and own checks do not pass yet (see above).
* No clean-checkout ``make signoff`` of releases 1.1.1 and 1.2 has been
  run, so its time is not yet measured.
* The lock after a change of bit order can reach about 1,993 rx cycles in
  the bench's reading at ``D`` = 4,095 when a false framing word delays the
  deskew framer by a frame, and two such words in a row would exceed 2,000,
  as they would for the lock from reset. The sweep does not provoke them.

Release 1.1.1
-------------

Release 1.1.1 mends four defects of release 1.1 and is laid out anew from
``rtl/``. ``ID`` still reads 0x4253_4B02, so software cannot tell it from
1.1 by the register.

* The descrambler, the model and the bench's frames used the time reverse
  of the G.709 scrambling sequence, so every bit after frame byte 7 of a
  standard stream came out wrong. They now take the sequence of ITU-T
  G.709, clause 11.2 (bytes FF FF 4E 91 05 D2 13 1F).
* A restart, change of ``D`` or of bit order taken on the edge on which the
  search control served a held lane started a search on a line that the
  same edge unfroze, and the lane could lock at a wrong delay. A lane that
  the edge aborts is no longer served, and a result locks a lane only in
  its search state.
* A cfg reset during an rx reset let reads show the status from before
  both resets, and cfg registers that kept their content while a joint
  core and cfg reset stopped the cfg clock could reach the rx domain as a
  configuration set and raise ``global_search``. The rx side now takes the
  cfg reset from the cfg ready register, cleared from the pin, and the
  status crossing sees the rx reset through a chain cleared from the rx
  reset pin.
* Lanes that never matched took every search turn, since the lowest held
  lane went first. Held lanes are now served in turn.

The RTL, bench and model of release 1.1, which were patches in
``eco/bit_order/`` on those of 1.0, are now ``rtl/``, ``tb/`` and
``model/`` themselves, with the mends, and the flow builds the design from
them. The bit order ECO's scripts, patches and sign-off configuration stay
in ``eco/bit_order/`` and run at commit 08b80a7, where ``make
bit_order_views`` and ``make signoff-bit-order-checks`` build and sign off
release 1.1. Each mend has a bench check that failed on the RTL of commit
e6a9e29, before the mends, and passes now (:doc:`verification`). The bench
also counts the lock from reset from the rx reset release, as it always
should have: 1,820 rx cycles at 32 offsets, 3,640 at 16, for releases 1.0,
1.1 and 1.1.1 alike, where ``runs/signoff.csv`` held 2,435.

At 53% utilization the larger cell area of the bit order logic gave a die of
14,738 um2 (run r27), over the limit of 14,700, so the outline is drawn at
53.2%.

Sign-off of release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Run r28 built the design from an empty build folder at commit 5a69965, and
``make release-checks SIGNOFF_ARGS=--record`` on that build, with the files
of commit 9362f3f, gave ``SIGNOFF PASS`` (30 passed; frozen, antenna,
levels and record not applicable), and every check of the project passed.
The release bars were not applied, and no clean-checkout ``make signoff``
has run on it. ``runs/r28_release_1_1_1.rst`` is the record, and the README
gives the figures against the targets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (r28)
   * - setup at SS, core / rx / cfg
     - +288.7 / +269.7 / +588.6 ps
   * - worst setup in shift, SS
     - +102.8 ps
   * - worst hold at FF, every mode
     - +9.5 ps
   * - die and core
     - 177.174 x 82.89 um (14,685.9 um2), core 172.85 x 78.57 um
   * - cells, synthesized and routed
     - 33,449 and 39,144
   * - utilization, floorplan and routed
     - 53.2% and 63.1%
   * - insertion rx / core / cfg at SS
     - 250 / 188 / 230 ps
   * - skew rx / core / cfg at SS
     - 27 / 19 / 28 ps
   * - power on the workload, IR drop
     - 50.4 mW, 1.38%
   * - duty, lock at 16 offsets from the first clean frame and from reset
     - 87.35%, 3,086 and 3,640 rx cycles
   * - lock after a change of bit order
     - 1,920 rx cycles
   * - coverage, the design's bench alone
     - 98.9% and 98.2%
   * - mutants, the design's bench alone
     - 28 of 30, 20 of 20

Open in release 1.1.1
~~~~~~~~~~~~~~~~~~~~~

* The bench cannot give the design random power-up content, so the false
  ``global_search`` after a power-up is reproduced with a write that the
  resets cut before its send, and the search abort checks are placed on
  serving edges that a probe build found (:doc:`verification`).
* ``ID`` does not tell release 1.1.1 from 1.1.
* Mutant 22 is caught only by the test-mode bench, and mutant 27 is proven
  to change no output.
* No run with delays measures the configuration latency, and no chip-level
  run has used the views.

Release 1.1
-----------

Release 1.1 makes the lane bit order a register setting, so that the block
works with a SerDes of either order. ``CONTROL.bit_order`` (bit 8, reset 0)
takes bit 15 of each lane word as the earliest when set, on all eleven
lanes, and ``ID`` reads 0x4253_4B02. At 0 the block behaves as release 1.0.
A change restarts the search of all lanes and holds the deskew framer out
of lock for 64 write slots, so that no freeze uses a word of the old order;
the lanes lock again within 2,000 rx cycles (1,920 at worst in the sweep of
96 changes of run r25; 1,885 in the four cases that run r22 measured).

It is a functional ECO on the 1.0 final database, as the statement of work
prescribes for a change after freeze. Up to commit 08b80a7, ``rtl/``, the
1.0 flow and the 1.0 sign-off configuration are unchanged, and ``make``
builds release 1.0. The change to the RTL, the bench and the model is a set of patches in
``eco/bit_order/``, applied to a copy; the ECO scripts in the same folder
add 434 cells to the 1.0 database (272 by the script, 162 hold buffers)
with no 1.0 cell moved, removed or resized, route every wire again, and the
1.0 final stage and view rules finish it in ``build/bit_order``. Its
sign-off configuration is ``signoff/bantayan_dsk_bit_order.toml``, with the
same locked limits, a ``[frozen]`` table against the 1.0 database and its
own goals (``eco/bit_order/bantayan_dsk_bit_order.toml`` since). The views
were in ``views/bit_order/`` up to commit 08b80a7.

The design, flow and bench of release 1.1 are those of commit e1c8935, and
the commits after it up to 08b80a7 change only documents and run records.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is signed off by run r24, ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout of commit 1b90aa1 from an
empty build folder, with the sign-off command at version 1.6d. Commit
1b90aa1 has the design, flow and bench of e1c8935 and only documents
after it. The run built release 1.0 from synthesis to GDS and signed it
off (``SIGNOFF PASS``, 31 passed, ``lock`` included), then built the ECO on
that database and signed off its configuration (``SIGNOFF PASS``, 32
passed: lock, frozen with no 1.0 cell moved, equiv against the patched
copy's synthesis, every timing mode at SS, TT and FF, drc, lvs, goals and
the eight planted faults), and every check of the project passed on both
databases; exit status 0 after 216 minutes. Its netlists, SPEF, GDS and
views are byte for byte those of runs r19 and r22, which the figures below
name, and the earlier run r23 had signed off those databases with
``make signoff-checks``. ``runs/r21_bit_order.rst`` is the record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r19)
     - release 1.1 (r22)
   * - setup at SS, core / rx / cfg
     - +204.0 / +424.4 / +624.9 ps
     - +198.1 / +422.9 / +627.7 ps
   * - worst setup in shift, SS
     - +94.5 ps
     - +102.5 ps
   * - worst hold at FF, every mode
     - +9.1 ps
     - +9.1 ps
   * - cells routed, added, moved
     - 39,053
     - 39,487, 434 added, 0 moved
   * - utilization routed
     - 63.1%
     - 63.5%
   * - insertion rx / core / cfg at SS
     - 254 / 187 / 222 ps
     - 255 / 186 / 226 ps
   * - skew rx / core / cfg at SS
     - 32 / 19 / 10 ps
     - 31 / 17 / 9 ps
   * - power on the workload, IR drop
     - 50.4 mW, 1.36%
     - 50.4 mW, 1.36%
   * - duty, lock at 16 offsets, ``P``
     - 87.35%, 3,086, 12
     - 87.35%, 3,086, 12
   * - lock after a change of bit order
     -
     - 1,920 rx cycles (sweep of run r25; 1,885 in r22's four cases)
   * - coverage, the design's bench alone
     - 98.46% and 97.33%
     - 98.8% and 98.2%
   * - mutants, the design's bench alone
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

* The new rx registers all joined one scan chain, which is 9 flops longer
  than the others of its domain.
* No spare cells were added, so a later metal-only ECO has none.
* The bench leaves out bit order 1 in the monitor, burst, FAS-loss and
  overflow runs, and a change with mixed manual and searched lanes, with a
  dead deskew lane, or twice within the hold (see :doc:`verification`).
* The rest of the open items of release 1.0 stand, apart from the SerDes
  bit order, which the setting now covers.

Release 1.0
-----------

Release 1.0 is the first hand-off of Bantayan-DSK to the chip team. The
design, its flow and its bench are those of commit cbb94f9, and the commits
after it up to 6d70680 change only documents and run records.

An earlier candidate, commit 6eccef2 with the design and flow of commit
4dfae1b, signed off in runs r16 and r17 but left mutant 91 surviving. Commit cbb94f9 changes only the bench,
which now holds the configuration takes to the specification's counts with
ideal sampling and catches mutant 91. Every stage of the flow has the same
inputs as at 4dfae1b, so the layout is the same.

It contains:

* the RTL of the block (``rtl/``), frozen at commit bf9a472 apart from the two
  changes that the README gives,
* the constraints of the three modes (``constraints/``) and the flow that
  builds the design from RTL to GDS (``flow/``, ``scripts/``, ``Makefile``),
* the bench, its reference model and the project's own checks (``tb/``,
  ``model/``, ``tests/``),
* the hand-off views (``views/``): abstract LEF, timing models at SS, TT and
  FF, the constraints of each mode and of a top around a model, and the
  SHA-256 of the routed netlists, the SPEF and the GDS, which ``make views``
  rebuilds byte for byte,
* the documents (``doc/``) and the run records (``runs/``).

Sign-off
--------

Release 1.0 is signed off by run r19, ``make signoff SIGNOFF_ARGS=--release``
in a clean checkout of commit cbb94f9, from an empty build folder, with the
sign-off command at version 1.6d. The sign-off command ran with its release
bars and gave ``SIGNOFF PASS`` (31 passed; frozen, antenna and levels not
applicable), and every check of the project that ``make signoff`` runs after
it passed. Run r19's netlists, SPEF, GDS and views are byte for byte those
of runs r15 (commit db10662, whose figures ``runs/signoff.csv`` records) and
r16. Run r20, ``make signoff-checks SIGNOFF_ARGS=--release`` on r19's build
at the commit that adds r19's documents, in which ``make`` rebuilt no stage,
is given in ``runs/table.rst``. ``runs/r19_release.rst`` is the record.

.. list-table::
   :header-rows: 1

   * - figure
     - run r19
   * - setup at SS, core / rx / cfg
     - +204.0 / +424.4 / +624.9 ps
   * - worst setup in shift, SS
     - +94.5 ps
   * - hold at FF, every mode
     - +9.1 ps
   * - die and core
     - 176.904 x 82.89 um (14,663.6 um2), core 172.6 x 78.6 um
   * - cells, synthesized and routed
     - 33,065 and 39,053
   * - utilization, floorplan and routed
     - 53.0% and 63.1%
   * - insertion rx / core / cfg at SS
     - 254 / 187 / 222 ps
   * - skew rx / core / cfg at SS
     - 32 / 19 / 10 ps
   * - power on the workload, IR drop
     - 50.4 mW, 1.36%
   * - latency from a lane pin to the FIFO
     - 12 rx cycles on every lane
   * - output duty, lock at 16 offsets
     - 87.35%, 3,086 rx cycles
   * - coverage of lines and branches, the design's bench alone
     - 98.46% and 97.33%
   * - mutants, the design's bench alone
     - 28 of 30, and 20 of 20 in control

Closed in this release
----------------------

* ``scan_en`` is timed in shift, against three fast cycles to every scan flop
  and half a cycle to each controller's synchronizer, at SS and FF. An
  eight-cell delay chain feeds every ``scan_en`` load except the three
  synchronizers, and ``scripts/scan_enable_report.py`` records the arrivals.
* Hold is repaired after routing in each mode's own session (func, shift and
  capture), on the extracted design.
* The bench measures the latency from the pins to the FIFO on every lane.
* The configuration latency is specified, and ``test=registers`` checks it,
  both the silicon range and the count with ideal sampling, which catches
  mutants 93 and 91.
* The framer's ``found_held`` survivor is proven to change no output.
* The controllers are simulated on the routed netlist with SDF at SS and FF,
  and the test-mode bench checks its outputs on the RTL and on the routed
  netlist.
* Each of the project's own checks has a planted fault, which the sign-off
  command runs.
* The worst paths of each clock and mode are on record in ``runs/``.
* The hand-off views are committed and rebuilt exactly, and the integration
  notes give the chip team the pin map, clock latencies, port budgets, tester
  protocol, power figures and views.

Open
----

* Mutant 22 (lane 7's SRAM write enable stuck at 1) is caught only by the
  test-mode bench, which does not count at a release; the design's own bench
  catches 28 of 30. Mutant 27 survives and is proven to change no output.
* No run with delays measures the configuration takes, so the silicon range
  of the configuration latency is not exercised.
* No chip-level run has used the views.
* The lane bit order of the SerDes is still to be confirmed (see
  :doc:`integration`, Line side).
* The netlists, the SPEF and the GDS stay build products, since the
  statement of work keeps them out of the repository. ``views/`` holds their
  checksums, and ``make views`` rebuilds them.
* The kit has no antenna rules, no layout for the register-file SRAMs and
  only typical views for them, so antennas are not checked, and the SRAMs'
  timing at SS and FF and their power are estimates.
