Verification
============

The self-checking testbench (``tb/``) drives the whole block from its ports
and compares every valid output word with the reference model
(``model/``), which was written from :doc:`specification` and
:doc:`interface`. The model writes the bench's inputs and expected words to
``tests/cases/`` (``python3 model/make_cases.py``), and
``python3 model/check_model.py`` checks the model against the transmitter on
its own. The sign-off command runs the bench on the RTL, counts coverage and
draws mutants. Figures below are from the sign-off run r14 at commit 1338a7a
unless a paragraph names another run. The release run r19 is summed up in
the section below.

Release run
-----------

Run r19 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of
commit cbb94f9 from an empty build folder. With the release bars only the
design's own bench counts for coverage and mutants. The earlier release run
r16 (commit 4dfae1b) gave the same figures except the mutants in control,
19 of 20 with number 91 surviving, since its bench had only the range check
of the configuration latency.

.. list-table::
   :header-rows: 1

   * - check
     - r19
   * - bench, on the RTL
     - 12 of 12 runs (17 items with the test-mode bench), ``P`` = 12
   * - gate-level, synthesized and routed netlists, three random starts and
       all ones
     - 24 of 24 runs
   * - coverage, lines and branches
     - 98.46% and 97.33%
   * - mutants, all and control
     - 28 of 30 and 20 of 20; survivors 22 (caught only by the test-mode
       bench) and 27 (proven below)
   * - planted faults
     - 8 of 8 caught
   * - project's own checks after the sign-off
     - all passed: clock report, pulse simulation on the RTL and the routed
       netlist, scan shift (16 chains, 39,813 bits), test-mode bench on the
       routed netlist, four-state check, proofs, ``scan_en`` report, views
       trial

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - full-rate traffic at the nominal clocks; prints the duty (87.35%), the
       lock time (1,543 rx cycles) and ``CORR_OFFSETS`` (32), and gives the
       activity for power
   * - ``test=skew_early``, ``test=skew_late``
     - the deskew lane earliest (``D`` = 4,095) and latest (``D`` = 0) in a
       4,095-bit spread, lanes at ``d`` = 0 and 4,095 and at all 64 values
       of ``d mod 64``
   * - ``test=reset_lock``
     - lock from reset release with a lane at the early end of the window; a
       lane at ``d`` = 4,095 stays locked; a cfg reset meeting a write
   * - ``test=dsk_burst``
     - an error burst on the deskew lane alone; framing words at all 16 bit
       positions and at the wrong spacing
   * - ``test=resets``
     - each reset alone in mid-traffic with register polling, and an access
       in the first cycle after each reset ends
   * - ``test=framer``
     - FAS loss after five bad frames and regain, multiframe lock and its
       loss, FIFO overflow with a slow core clock, the FAS at all 64 even bit
       positions, and the latency from the pins to the FIFO (below); prints
       ``pin_to_fifo_cycles``
   * - ``test=fas_odd``
     - frames that start on lane 3, so the FAS reaches the framer only at odd
       bit positions, stepped through all 64 of them by longer manual delays
   * - ``test=monitor_lane``
     - one lane jumping, single-bit errors at every sample bit, a lane
       outside the window, manual lanes, one monitored lane
   * - ``test=monitor_global``
     - loss of signal with a common and an independent return, a deskew lane
       jump, a change of ``D``, restart and search enable
   * - ``test=monitor_pair``
     - two monitored lanes with the others manual, both mismatching for 31
       frames without effect, one alone dropped after four frames, and both
       for 32 frames starting a global search
   * - ``test=registers``
     - every field, partial strobes, W1C against a new event, a joint core
       and cfg reset with a write on offer, and the configuration latency
       after writes and cfg resets (below)
   * - ``test=descrambler``, at the end of ``test=framer``
     - frames with zero payload, scrambled by the bench's own scrambler
       from ITU-T G.709, clause 11.2, and not by the model; after the lock
       every bit of three whole frames past the MFAS byte must read 0
   * - ``test=search_abort``, at the end of ``test=monitor_global``
     - a restart, a change of ``D`` and a change of ``CONTROL.bit_order``,
       each placed on the rx edges around the ends of the first four
       searches after a settled restart (below); no lane may lock within
       250 rx cycles of the write, every lock must read its own delay in
       ``LANE_DELAY``, and no ``search_failed`` or ``lane_dropped`` is
       raised
   * - ``test=reset_status``, at the end of ``test=resets``
     - 24 cfg resets of 10 to 30 ns inside one rx reset, with ``RX_STATUS``
       read back to back from the first edge after each and required to be
       0x8000_0000; then 32 resets of all three domains released rx first,
       cfg 1 to 12.25 ns later and core 0 to 3 ns after that, with no lock
       read sooner than the rx domain can have it and no event afterwards;
       then 48 more that cut a write of ``DSK_DELAY`` or of
       ``CONTROL.bit_order`` between its response and its send, with no
       ``global_search`` afterwards
   * - ``test=dead_lanes``, at the end of ``test=monitor_lane``
     - lanes 0 to 5 carry noise at the reset ``D``; lanes 6 to 9 must lock
       within the lock limit (2,000 rx cycles at 32 offsets) from the first
       clean deskew frame with full rings, and the dead lanes raise
       ``search_failed`` again after every clear; then every lane is set
       manual at 0xFFF and at 0x000, and ``LANE_DELAY`` must read each back
   * - ``test=cfg_reset_take``, at the end of ``test=registers``
     - 60 cfg resets placed around the rx domain's take of a ``LANE_CFG``
       write of lane 1 (below); lane 1 must read its old or its new setting
       in ``LANE_DELAY`` just after each reset, and the reset setting later

The sign-off command takes twelve runs at most, and the bench has twelve.
The last five checks are therefore run inside the related runs, after
their own part and from a fresh reset, and each can also be run alone by
its name. ``python3 model/check_model.py`` also checks that the model's
scrambling sequence begins FF FF 4E 91 05 D2 13 1F.

Checks of the scrambler, the search control and the crossings
--------------------------------------------------------------

These checks cover the descrambler sequence, the search control's serving
order and abort, the status crossing across resets and the configuration
crossing across cfg resets and joint resets, which commits 336ef99, 5d65ab8
and 65a3fe8 changed. Each was run on the RTL of commit e6a9e29, from before
those changes, with that commit's own cases and model and the bench
described here, and on the RTL of commit e72a24c, which is that of commit
c0d418c. Both were run with ``signoff run --only design,bench``.

.. list-table::
   :header-rows: 1

   * - check
     - commit e6a9e29, first failure
     - commit e72a24c
   * - ``test=descrambler``
     - ``zero payload, first word of a frame: bytes 7 to 15 read
       004198f3e4d48b408c, expected 0``, and every later word nonzero
       (``test=framer``, 36 errors)
     - pass, three frames read 0
   * - ``test=search_abort``, restarts
     - ``restart 142 rx cycles after a settled restart: lanes 002 locked
       144 rx cycles after the restart``, then ``lane 1 locked at delay
       2673, expected 3377`` and ``lane_dropped`` of lane 1, and failures
       at 275, 409 and 542 (``test=monitor_global``, 24 errors with the
       rows below)
     - pass, 12 restarts placed
   * - ``test=search_abort``, changes of ``D``
     - ``change of D 142 rx cycles after a settled restart: lanes 002 locked
       151 rx cycles after the restart``, then ``lane 1 locked at delay
       2673, expected 3441``, and failures at 275, 409 and 542
     - pass, 12 changes placed
   * - ``test=search_abort``, changes of bit order
     - ``change of bit order 142 rx cycles after a settled restart: lanes
       002 locked 144 rx cycles after the restart``, then ``lane 1 locked at
       delay 2673, expected 3377``, and ``search_failed`` of lane 0 at 275
     - pass, 12 changes placed
   * - ``test=reset_status``, cfg resets in an rx reset
     - ``cfg reset of 10.00 ns in an rx reset, read 0: RX_STATUS 00000000
       during the rx reset``, at all 24 lengths (``test=resets``)
     - pass
   * - ``test=reset_status``, joint resets over a stale set
     - ``DSK_DELAY written, resets 1.10 ns after the response, cfg released
       1.00 ns after rx and core 0.0 ns later: RX_EVENTS 20000000,
       global_search with nothing written since the resets``, in all 48
       placements (``test=resets``, 79 errors with the rows above)
     - pass, no ``global_search`` in 48
   * - ``test=dead_lanes``
     - ``dead lanes 03f: RX_STATUS 00010000 2001 rx cycles after the first
       clean deskew frame, limit 2000``, with no lane locked
       (``test=monitor_lane``)
     - pass, lanes 6 to 9 locked after 1,260 rx cycles
   * - ``test=cfg_reset_take``
     - pass (see below)
     - pass, 60 cfg resets placed

The model's check fails on commit e6a9e29 (``scrambler starts FF FF 0F 09
F6 36 C7 94, G.709 gives FF FF 4E 91 05 D2 13 1F``) and passes on c0d418c.

Writes on the serving edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write that aborts the lanes must reach the search control on the one rx
edge on which it serves a waiting lane, so the check places it from the
ports. The rx reset ends on a fixed phase of the deskew frame and of the
write slots, every lane is locked and settled, and restart A is taken on a
fixed phase of 84 rx cycles. The searches that follow then start on the
same rx edges every time, 143, 276, 409 and 542 rx cycles after A on this
RTL (and one edge later from the third search on at commit e6a9e29, whose
serving order differs). Write B is placed on each of these edges and on the
edges on either side, in three sweeps:

* a restart,
* a change of ``D`` from 2,048 to 2,112, after which every lane must lock
  64 bits later than in its case. ``D`` is written back to 2,048 and every
  lane locked at its own delay again before the next restart A, so that
  every A starts the same searches.
* a change of ``CONTROL.bit_order``, from 0 to 1 and back in turn. The rx
  domain restarts the search one rx edge after it takes a new order, while
  a restart or a change of ``D`` acts on the edge after the take, so this
  write is taken one edge earlier than the other two. The lane source sends
  the new order from the word that the rx domain captures on the take edge,
  as in the bit order sweep of ``test=skew_late``, and restart A carries
  the order in use.

The bench counts the edges of both clocks and places each write by the
configuration latency with ideal sampling, so the check holds only where
sampling is ideal, as for the latency check below. The bench of commit
e72a24c placed about one write B in four one rx edge early. It read the rx
and cfg edge times through a product with ``$realtime``, which Verilator
truncates to whole nanoseconds, and it rounded the cfg period up to 2,001
ps. Both are corrected, and a probe build that watched the search control
(not part of the project) saw every write B of the three sweeps take effect
on its planned edge. Run alone at commit e6a9e29, the restart sweep also
failed with a restart on the search result edge (one edge early), which
raised ``search_failed`` of lane 0. The three sweeps add 196 us to
``test=monitor_global``, 131 us of it for the changes of ``D`` and of bit
order.

Cfg reset around a take
~~~~~~~~~~~~~~~~~~~~~~~

The cfg side of the configuration crossing never resets its held set,
because a cfg reset can fall while the rx side is taking it. The rx side
sees the start of a cfg reset from the ``cfg_rst_n`` pin two rx edges
later, while the cfg side changes its held set at the earliest on the third
cfg edge after the pin. Mutant 7 clears bit 19 of the held set (lane 1's
manual delay, bit 7) on those edges. With ideal sampling the rx side can
still take a set after that only when ``cfg_rst_n`` falls less than about
0.29 ns before the send edge and after the last rx edge before it. The take
is then on the third rx edge after the send.

The check writes ``LANE_CFG`` of lane 1 with ``manual`` set and a manual
delay of 0x0A5 (bit 7 set) while lane 1 is automatic. Each write is placed
so that the send comes 80, 160 or 240 ps after an rx edge, and
``cfg_rst_n`` falls 1.05 to 2.95 ns after the response in steps of 0.1 ns,
60 placements in all. The reset is held for 60 ns, so that a snapshot
inside it carries the setting that the rx domain took. From the first cfg
edge after the release, three reads of ``LANE_DELAY`` of lane 1 must show
the old setting (0x0D31 locked, or 0 while the lane is searched) or the new
one (0x0A5 locked). 24 cfg cycles later ``LANE_CFG`` of lane 1 must read 0
and ``LANE_DELAY`` the old setting again.

On the RTL of commit e72a24c every placement passes. With mutant 7 applied
by hand to a copy of that RTL, six placements fail, exactly those in which
the reset falls between the last rx edge and the send (1.95 ns at 80 ps,
1.85 and 1.95 ns at 160 ps, 1.75, 1.85 and 1.95 ns at 240 ps), with 12
errors, the first ``cfg reset 1.95 ns after the LANE_CFG response, send 80
ps after an rx edge, read 0: lane 1 LANE_DELAY 00010025, expected 00010d31
or 0 or 000100a5``. The sign-off's mutants check also catches mutant 7 now
(below). The check passes at commit e6a9e29, whose held set is not reset
either, so it is a check of the mended crossing and not of a defect of
that commit. It adds 23 us to ``test=registers``.

Joint resets over a stale set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cfg clock stops while ``core_rst_n`` and ``cfg_rst_n`` are both low, so
the cfg registers keep their content until the cfg logic sees its reset.
Commit e6a9e29 let the rx side take a set sent in that time when
``rx_rst_n`` was released first. Writing ``DSK_DELAY`` some time before the
resets does not show it, because the handshake is idle when the clock
stops and nothing is due to be sent when it starts again. A trial of that
kind (48 joint resets, each 40 cfg cycles after a write of ``DSK_DELAY``)
failed only once at commit e6a9e29, on the status rule, and never raised
``global_search``.

The check therefore cuts the write itself. The resets fall 1.1 to 1.9 ns
after ``s_axi_bvalid`` rises, after the bench has seen the response on the
falling cfg edge and before the cfg edge that would send the set. The
stopped cfg side then holds a send that is due, of registers that are not
at their reset values. Even steps write ``DSK_DELAY`` 64 to 320 bits above
2,048, and odd steps write ``CONTROL.bit_order`` as 1. The rx reset is
released first, cfg 1 to 12 ns later in 24 steps, and core 0 to 3 ns after
that in 7 steps, 48 placements in all. The status rule of the rows above is
checked on the reads that follow, the register written must read its reset
value, and ``RX_EVENTS.global_search`` must be clear 40 cfg cycles later.
At commit e6a9e29 the rx side takes the stale set before it sees the cfg
reset, and all 48 placements raise ``global_search``. On commit e72a24c the
cfg ready register holds the rx side until the cfg side has been reset, and
none does. The check adds 13 us to ``test=resets``.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

With these checks, ``signoff run --only design,bench,coverage,mutants`` at
commit e72a24c passed every item. The twelve runs take 10.0 s of simulation
on the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - design's bench alone
     - with the test-mode bench
   * - lines
     - 98.9%
     - 99.7%
   * - branches
     - 98.2%
     - 99.6%
   * - mutants, all
     - 28 of 30
     - 29 of 30
   * - mutants, control
     - 20 of 20
     -

The one survivor is 27, the framer's ``found_held`` reset, which the proof
covers. Mutant 7 is caught by ``test=registers``, and mutant 22 only by the
test-mode bench, as before.

What these checks leave out:

* The edges of the searches were found with a probe build that watched the
  search control, which is not part of the project. A change of the search
  timing by more than one rx cycle moves them away from the placed writes,
  and the check then passes without meeting the case.
* The joint resets reproduce a stale cfg side by cutting a write, not by
  random power-up content, which the bench cannot give the design.
* Mutant 7 shows only in six of the 60 placements around a take, and only
  with ideal sampling. A netlist with delays moves that window.

Latency from the pins to the FIFO
---------------------------------

The specification fixes the path from a lane pin to the FIFO write at
``d_k`` bits plus ``P`` = 12 rx cycles on every lane, and the limit is 14.
The FIFO write is not at a port, and the sign-off command does not let the
bench reach inside the design or add a thirteenth run. The measurement is
therefore part of ``test=framer`` and uses the ports alone, so it also runs
on both netlists.

Every lane is set manual at a delay ``d_k``, and its arrival is moved so that
``s_k + d_k`` is 4,100 bits on all lanes, which keeps the stream aligned. The
framer is started by a core reset. The bench then stops ``rx_clk`` low after
a chosen edge ``E``, lets the core empty the FIFO for 60 ns, and stops
``core_clk`` as well. With the FIFO empty and its reader stopped, the rx side
writes the FIFO on edges ``E`` + 1 to ``E`` + 8 and drops every later word,
until ``core_clk`` runs again 24 rx cycles later. The output is unbroken up
to the end of the eighth word. For each lane the first output bit that
differs from the model's frame therefore lies in the first lane word after
that eighth word, which gives the lane bits ``t`` of the word written on
edge ``E`` + 8. With ``t = 16 (E + 9 - P) - s_k - d_k``, each lane gives its
own ``P``.

The bench measures three sets of delays, each with ``E`` at all four phases
of the packed word, so the last word kept starts at every packer phase:

* ``d`` = 0 on every lane,
* ``d`` = 4,095 on every lane,
* lane ``k`` at ``64k + 16 (k mod 4) + (3k + 1) mod 16`` (1 to 604 bits),
  which gives every chunk offset and a bit shift other than 0.

Any lane whose ``P`` is not 12 is an error, and the run prints the largest
value as ``FIGURE pin_to_fifo_cycles``, which the goal
``bench_max_pin_to_fifo_cycles`` (at most 14) reads. The measurement adds
26 us of simulated time to the run.

The bench trial of 23 December 2026, on the RTL at commit db10662 with the
new bench, gave:

.. list-table::
   :header-rows: 1

   * - where
     - stops
     - result
   * - RTL, ``test=framer``
     - 12, on all ten lanes
     - ``P`` = 12 on every lane, ``bench_max_pin_to_fifo_cycles`` 12, goal
       met
   * - synthesized and routed netlists of run r16, three random starts and
       all ones each
     - 12 per run
     - all 24 gate-level runs pass

Two planted faults show that the bench sees a change of ``P``:

* ``extra_lane_stage``: one more register on lane 6 ahead of its front end.
  The search then finds that lane's delay 16 bits short, and every run fails
  on its delay check before the latency is measured (``test=workload``:
  ``lane 6: 098 reads 00010e65, expected 00010e75``).
* ``extra_east_stage``: a third interleave register on the way east, on all
  ten lanes. The lanes stay aligned, every other check passes, and only the
  latency fails: ``P`` = 13 on every lane in all 12 stops (120 errors).

The faults trial of 23 December 2026 caught both, in 61 s.

Configuration latency
---------------------

The specification gives the rx edge on which the rx domain takes the
configuration set, counted from the write response or from the end of a cfg
reset, with one edge either way for each synchronizer. The take itself is
not at a port, so ``test=registers`` finds it in the output stream in the
same way as the latency above.

Every lane is set manual at ``d_k`` = 4,080 + (k mod 7) bits with
``s_k + d_k`` = 4,100, and the framer is started by a core reset. These
delays share their word and chunk parts with 4,095, so every change below
moves only the bit shifter, and the first FIFO word with the new delay is
written on edge C + 5 when the set is taken on edge C. For every output bit
of a lane under watch the bench computes the expected bit under the old
and the new delay, in the scrambled domain, where a lane delayed by n more
bits carries the stream bit 10 n earlier. Each 16-bit lane word is marked as
matching the old delay, the new one or both. The first word that no longer
matches the old delay gives C, and the last word that matches the old delay
alone bounds it from below. The rx edges are counted from the first one
after the cfg edge in question.

* Writes: each lane in turn moves 8 bits later and back, and after each cfg
  reset below every lane returns from 4,095 to its delay, 60 writes in all.
  Each write waits 16 to 20 cfg cycles after the previous take, so no
  transfer is under way. The take must fall on rx edge 2 to 4 after edge
  B + 1, and its range must hold edge 3, the count with ideal sampling.
* Cfg resets: the deskew lane is silenced until its framer is out of lock,
  so that the lanes which the reset makes automatic are not searched and
  stay at 4,095. The release is placed so that the first rx edge after cfg
  edge 4 comes 0.25, 0.65, 1.05 and 1.35 ns after it. The take must fall on
  rx edge 4 to 6 after edge 4, and its range must hold edge 5, the count
  with ideal sampling.

The ranges of one edge either way are the silicon's. The bench runs only
where sampling is ideal, on the RTL and on the netlists without delays (the
sign-off's gate-level runs take cells from Liberty with no delay), so it
also holds each take to the specification's count with ideal sampling. The
silicon range is checked first, so that a miss names the bound it breaks.
This second check came in at commit cbb94f9; the results below before it
are from the range check alone.

The run then goes back to the found delays from an rx reset. The check
adds about 15 us of simulated time to ``test=registers``.

The bench run of 23 December 2026 at commit 40f22da, and two copies of the
RTL with one mutant each applied by hand, gave the results below. The
sign-off's own runs of both mutants in ``test=registers`` gave the same
takes.

.. list-table::
   :header-rows: 1

   * - RTL
     - writes (60)
     - cfg resets at 0.25, 0.65, 1.05, 1.35 ns
     - result
   * - as committed
     - all on rx edge 3
     - rx edge 5, 5, 5, 5
     - pass
   * - mutant 93, resend condition inverted
     - 18 on rx edge 3, 1 on edge 5, 18 on edge 6, 1 on edge 8, 22 on
       edge 9
     - rx edge 5, 5, 5, 5
     - fail, 42 errors
   * - mutant 91, reset value of ``u_rx_reset_sync`` inverted
     - all on rx edge 3
     - rx edge 6, 6, 6, 5
     - pass with the range check alone; fail, 3 errors, with the count
       with ideal sampling (commit cbb94f9)

Every take that the bench inferred on the committed RTL was compared once
with a probe build that watched the rx configuration register, which is not
part of the project, and all 64 agreed to the edge. Every take was found to
one edge, and the edges are exactly the specification's counts with ideal
sampling.

Test-mode bench
---------------

A second bench, ``bantayan_dsk_test_tb`` (``tb/test_mode_tb.sv``), runs the
block with ``test_mode`` high, in shift on ``scan_clk`` and in capture on the
controllers' fast pulses. It is an extra bench of the sign-off, so it counts
for coverage and mutants but not at a release. Its capture run also runs on
the routed netlist, through its own script.

Shift on the RTL
~~~~~~~~~~~~~~~~

The bench brings the block up in the tester's order: fast clocks running,
``test_mode`` and ``scan_en`` raised together, ``scan_clk`` held low for
16 ns, then the resets applied and released on ``scan_clk`` edges. The RTL
has no scan chains, so from then on every ``scan_clk`` pulse is one cycle of
the rx, core and cfg logic, and the lane source follows ``scan_clk``.

The FIFO is written 160 bits in every cycle and the gearbox takes 128, so
the FIFO overflows and keeps four words of every five in a fixed pattern.
The framer checks a FAS that it finds again 1,020 words later, which is
then 163,200 stream bits on (1.25 frames), in the second row of a frame,
where no FAS lies. The framer therefore never goes in frame, and these
outputs can be predicted exactly:

* ``out_valid`` and ``out_sof`` stay low from the end of the reset to the
  end of the run. The bench checks them at every change.
* ``CORE_STATUS`` and ``CORE_EVENTS`` read 0 at the end of each run.
* ``fifo_overflow`` is set at the lock and again after every clear.
* The registers read their reset values after the reset (``ID``,
  ``CONTROL``, ``DSK_DELAY``, ``CORE_STATUS``, ``CORE_EVENTS``,
  ``CAPABILITY`` at 32, every ``LANE_CFG``), the lanes lock at the model's
  delays, and no fault event is raised.
* ``cfg_clk_out`` runs at the ``scan_clk`` period, every response is OKAY,
  and ``scan_out`` is low.

``out_data`` and ``out_mfas`` cannot be predicted in shift, because the
interface gives them no defined value while ``out_valid`` is low. The
FIFO's pattern of dropped words reaches no port.

Capture on the fast clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=capture_frames`` runs the whole block on capture pulses. One
``scan_clk`` pulse with ``scan_en`` high, before the resets, loads the
controls: one rx pulse, two core pulses and two cfg pulses per capture.
``scan_clk`` then stays low, and ``scan_en`` is low for 14 ns (seven cfg
cycles, which cover the controllers' synchronizers and both pulses) and
high for 8 ns in turn. Each capture is one rx cycle, the lanes step once
per capture, and the core side can read 256 bits for every 160 written, so
the FIFO never overflows.

The resets are applied between captures. ``rx_rst_n`` and ``cfg_rst_n`` go
low together for eight captures, then ``core_rst_n`` alone. Note that a
joint reset of core and cfg leaves the cfg registers unchanged in capture.
It stops the divided clock, and in test mode no synchronizer holds the
reset until the clock runs again, so the cfg logic sees no edge in reset.

These outputs are checked exactly:

* ``cfg_clk_out`` gives two pulses, 2 ns apart, in each of four captures.
* The registers read their reset values. A skew case whose ``D`` differs
  from 2,048 writes it and sees ``global_search`` once.
* The lanes lock at the model's delays, and ``RX_EVENTS`` shows neither a
  fault nor ``fifo_overflow``.
* A core reset in capture reads ``CORE_STATUS`` as ``core_reset`` alone and
  holds ``out_valid`` low. From then on ``out_valid`` stays low until the
  first ``out_sof``. Every valid word then equals the model's descrambled
  word, ``out_mfas`` equals the frame's count, ``out_sof`` marks word 0
  alone, every frame has 1,020 words, and the frames follow each other.
  Two whole frames are checked.
* Each start of frame comes 816 rx cycles (130,560 / 160) after the
  previous one, within one capture.
* After the two frames ``CORE_STATUS`` reads ``in_frame`` and
  ``mf_locked``, ``CORE_EVENTS`` reads ``frame_found``, ``RX_EVENTS`` reads
  0 and the delays are unchanged.

The cycle in which each word leaves is not predicted. The crossing takes one
capture more or less with the phase of ``rx_clk`` and ``core_clk`` in each
capture, and the bench cannot see which ``core_clk`` edges carry the core
pulses. It samples the outputs on every falling ``core_clk`` edge and counts
a word when they change. Neighbouring words of the model's frame always
differ, which the bench checks before it starts.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=scan_clock_top``
     - skew case 17, every lane's delay in the top word of the range (4,032
       to 4,095 bits, lane 7 at 4,095), so every delay line reads the oldest
       word of its ring; with the SRAM clock gates open in every cycle, only
       the macros' write enables keep that word and the frozen words of the
       search
   * - ``test=scan_clock_spread``
     - the same bring-up with the workload's skews
   * - ``test=scan_clock_resets``
     - the reset synchronizers' bypass: an rx reset pulse between two
       ``scan_clk`` edges changes nothing, one across an edge unlocks all
       lanes and the block relocks at the same delays, a cfg pulse returns
       the registers to their reset values; then two captures give one and
       two ``cfg_clk_out`` pulses 2 ns apart
   * - ``test=capture_frames``
     - skew case 0 (``+case=N`` picks another) on capture pulses, with the
       checks above

The shift runs read ``RX_STATUS`` and every ``LANE_DELAY`` on
``cfg_clk_out``, compare them with the model, and check that locks, delays
and fault events do not change over the next 1,000 cycles.

Routed netlist
~~~~~~~~~~~~~~

On the netlist ``scan_en`` high makes every scan flop take its scan input,
so the shift runs cannot run there. ``tests/test_mode/run.py`` runs
``test=capture_frames`` on the routed netlist, where ``scan_en`` low gives
every flop its functional input and ``scan_clk`` pulses only once, before
the resets. Verilator builds the bench with the netlist, cell models that
Yosys writes from the ASAP7 Liberty files, the clock gate and OR models of
``tests/cells`` and the SRAM model, all without delays::

    python3 tests/test_mode/run.py --netlist build/flow/final/bantayan_dsk.v

It runs four skew cases at once, each from registers and SRAM words filled
by Verilator, and prints one line, ``TEST MODE PASS`` or
``TEST MODE FAIL``. ``--wrong-expected`` flips one bit of an expected word,
and every run must then fail. The test-mode trial of 23 December 2026,
on the routed netlist of run r14, gave:

.. list-table::
   :header-rows: 1

   * - run
     - skew case
     - start
     - lock at rx cycle
     - first frame at rx cycle
     - result
   * - ``workload``
     - 0
     - all ones
     - 1,744
     - 2,943
     - pass, 2 frames
   * - ``early_0``
     - 1 (``D`` = 4,095)
     - random
     - 1,871
     - 3,750
     - pass, 2 frames
   * - ``late_0``
     - 5 (``D`` = 0)
     - random
     - 1,616
     - 2,934
     - pass, 2 frames
   * - ``top_word``
     - 17
     - random
     - 1,744
     - 2,937
     - pass, 2 frames

The RTL gives the same lock and frame cycles in every case. The build took
58 s and the four runs 9 s. With ``--wrong-expected`` all four runs failed
on word 5 of their first frame. A copy of the netlist with the rx
controller's control bit tied high, which gives two rx pulses per capture,
failed all four runs: the FIFO overflowed and no lane locked.

A probe build of the bench of commit 55b0492, which watched the framer's
input word and is not part of the project, saw the FAS at all 64 even positions in ``test=framer``
and at all 64 odd positions in ``test=fas_odd``.

Coverage and mutants
--------------------

With both benches, lines are covered at 99.32% (582 of 586) and branches at
98.85% (259 of 262). The design's own bench alone covers 98.5% and 97.3%,
which is what counts at a release. The uncovered code is the correlator's
abort during a running search and its several-match result.

29 of 30 mutants over all modules and 18 of 20 in control logic are caught,
and 28 of 30 by the design's own bench alone. The lane 7 write enable stuck
at 1 is caught only by ``test=scan_clock_top``, where lane 7 never locks. The
bench trial of 23 December 2026, with the latency measurement, gave the same
coverage and the same three survivors. The measurement catches none of
them, since none touches the lane path.

The mutants check of 23 December 2026 at commit 40f22da, with the
configuration latency check, catches 29 of 30 over all modules and 19 of 20
in control logic (28 of 30 and 19 of 20 by the design's own bench alone).
The same 50 mutants are drawn as before, and the survivors are number 27 (the
framer's ``found_held``) and number 91 (below). Coverage was not run again
at that commit.

The framer's ``found_held`` without its reset cannot change any output in
functional mode, and ``tests/proofs/run.sh`` proves it with SymbiYosys:

* ``framer``: the mutated ``found_held`` and ``frame_found`` are added beside
  the original ones in a copy of ``otu4_framer``, which shares all other
  logic, since the mutant changes nothing else. With every reset at least two
  cycles long, ``frame_found`` of both is equal in every cycle, from any
  start state, by k-induction. The register reloads ``confirm_now`` in each
  reset cycle, and after one reset cycle ``confirming`` and ``stage2_valid``
  are low, so it holds zero when the reset ends.
* ``reset``: ``reset_sync`` with ``test_mode`` low never gives a reset of one
  cycle, for any timing of ``rst_n_in`` against the clock (multiclock, the
  pin changing on any solver step). ``u_framer`` takes ``core_rst`` from
  ``u_rst_core``.

Each proof has a task that drops one assumption and must fail, and both do:
with one-cycle resets allowed the framer's outputs differ in step 2, and
with ``test_mode`` free a one-cycle reset appears in step 7. A one-cycle
reset needs test mode, where the framer never finds frames.

The two mutants in ``cfg_to_rx`` change only when a configuration reaches
the rx domain, never which one. The specification now bounds that latency,
and the configuration latency check above catches both:

* Number 93, the resend condition inverted, sends the same set again and
  again, so an isolated write waits for the transfer under way. 42 of the
  60 takes came 5 to 9 rx edges after the send, against at most 4, and
  ``test=registers`` fails with 42 errors. The first is ``lane 0 from 4080
  to 4088: taken on rx edge 6 to 6 after the send, expected 2 to 4``.
* Number 91, the reset value of the rx-reset synchronizer inverted, holds
  back the resend after a cfg reset by exactly one cfg cycle. On the rx side
  this is one rx edge when the first rx edge after cfg edge 4 comes within
  about 1.14 ns of it, and none otherwise. The reset values were taken on
  rx edge 6 at 0.25, 0.65 and 1.05 ns and on edge 5 at 1.35 ns, against 5
  at all four on the committed RTL. Edge 6 lies within the silicon range,
  because the synchronizer that carries the end of the cfg reset into rx
  takes it one edge late in silicon whenever it changes within the 1 ns
  crossing budget plus the difference of the cfg and rx insertion delays
  (up to 420 ps and 350 ps) before an rx edge, so the range check alone
  passed it. The specification also gives the count with ideal sampling,
  rx edge 5, and says that the RTL gives ideal sampling: the mutant sends
  the reset values on cfg edge 6, not 5, and no synchronizer stands between
  the end of the cfg reset and the send. Since commit cbb94f9 the bench
  holds each take to that count, and ``test=registers`` fails on the mutant
  with 3 errors, the first ``cfg reset, first rx edge 0.25 ns after edge 4:
  taken on rx edge 6 to 6 after edge 4, expected 5 with ideal sampling``.
  The bench trial of a copy of the RTL with the mutant applied by hand gave
  those 3 errors, and the sign-off's mutants check of commit cbb94f9 (run
  on 23 December 2026, ``--only lock,design,bench,coverage,mutants``)
  caught mutant 91 with ``test=registers``: 29 of 30 over all modules and
  20 of 20 in control logic, 28 of 30 and 20 of 20 by the design's own
  bench alone. The survivors left are number 27 (proven above) and number
  22 (caught only by the test-mode bench).

A bounded property of this crossing (the rx side holds the registers'
values once no write or reset has come for a while) was started with
SymbiYosys in multiclock mode, but its induction did not finish in 30
minutes, so it is not part of the proofs.

Other tests
-----------

* ``tests/proofs/run.sh``: the two proofs above, each with the task that
  must fail. It needs ``sby`` and ``yices-smt2`` and takes 2 s.

* ``tests/occ/run.sh``: each controller alone, 1 or 2 fast pulses per capture
  for rx (1.431 ns), core (1.0 ns) and cfg (pulses 2 ns apart), with the
  narrowest pulse and gap measured at both switches.
* ``tests/occ/netlist.py``: the same checks on the routed netlist, with the
  delays of SS and FF. The script writes each corner's SDF with OpenSTA from
  the final database and its extracted parasitics, and cuts the three
  controllers and the cfg divider from the netlist, together with every cell
  between them and the ports (277 cells). Icarus runs all three controllers
  at once on the kit's cell models, renamed to the L and SL flavours, with
  three seeds a corner. Every pulse and gap after a switch must be as wide as
  those of the steady clock, to within 1 ps. The delay from each port clock
  to its controller output must equal the arrival that OpenSTA reports, to
  within 0.5 ps, which shows that every cell and net on the way was
  annotated. A run that expects one pulse too many is caught.
* ``tests/scan/run.py``: three patterns flushed through all sixteen chains of
  the placed netlist, compared bit for bit at ``scan_out`` and at every flop.
* ``tests/four_state/run.sh``: Icarus with four-state values. The AXI ready
  and valid outputs are 0 during reset, no control output is unknown for
  2,000 core cycles after reset, and every register then reads known. The
  SRAMs are filled with random words at time 0, since no reset clears them.
  Runs with ``rx_rst_n``, ``core_rst_n`` or ``cfg_rst_n`` floating, and with
  the SRAMs left unknown, must each be caught, and are. Before commit e8893a7
  the check dropped ``out_valid`` and ``out_sof`` from its control vector.
  Once they were checked, ``out_valid`` turned unknown 100 ns after reset,
  since the FIFO took words from lane pipeline registers that no reset
  clears. Commit 965de5c holds the FIFO's write side for 16 cycles after the
  rx reset, and the check passes.

The controllers' netlist trial of 23 December 2026 ran on the routed
database of run r14, with the late SDF values at SS and the early ones at
FF. Every capture gave its programmed pulses (12 single and 12 double per
domain and corner), and every check passed. The narrowest pulse beside each
switch is a fast pulse of the steady width. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - corner
     - domain
     - port to output
     - steady pulse
     - steady gap
     - fast to scan pulse
     - fast to scan gap
     - scan to fast pulse
     - scan to fast gap
   * - SS
     - rx
     - 67.8
     - 723.9
     - 707.1
     - 723.9
     - 9,576.4
     - 723.9
     - 6,378.8
   * - SS
     - core
     - 67.7
     - 508.3
     - 491.7
     - 508.3
     - 9,558.0
     - 508.3
     - 4,767.7
   * - SS
     - cfg
     - 92.9
     - 507.8
     - 1,492.2
     - 507.8
     - 10,536.7
     - 507.8
     - 8,286.9
   * - FF
     - rx
     - 39.4
     - 717.3
     - 713.7
     - 717.3
     - 9,846.8
     - 717.3
     - 5,830.6
   * - FF
     - core
     - 39.7
     - 501.7
     - 498.3
     - 501.7
     - 10,199.8
     - 501.7
     - 4,796.2
   * - FF
     - cfg
     - 52.6
     - 501.3
     - 1,498.7
     - 501.3
     - 10,534.2
     - 501.3
     - 8,305.3

Icarus 13 annotates the kit's models only after four changes, which the
script makes to its own copies of the models and of the SDF:

* The models take a unit of 1 ps in place of 1 ns. Icarus reads SDF values
  in the unit of the annotated module and ignores the file's ``TIMESCALE``,
  so every cell delay first came out 1,000 times too long.
* The edge-sensitive ``ifnone`` paths of the divider's register
  (``DFFASRHQNx1``) are commented out. Icarus stops on them with "sorry:
  ifnone with an edge-sensitive path is not supported".
* The ``COND`` entries and the timing checks are dropped from the SDF.
  Icarus annotates neither, and its parser rejected the whole file at
  OpenSTA's condition ``(~A1 & A2)``.
* Instance names are flattened (``u_occ_cfg.u_mux.u_cell`` becomes
  ``u_occ_cfg_u_mux_u_cell``), because Icarus reads an escaped dot in an SDF
  path as a level of hierarchy.

Icarus applies no timing checks and warns once for each of the 59 in the
models, so the setup and hold of the clock gates' enables rest on the
sign-off's timing alone.

Planted faults
--------------

Each of the project's own checks is shown to fail on one planted fault. The
sign-off command's ``faults`` check plants each fault in a copy of the
project and its build, runs the check on a clean copy and on the faulted
one, and wants a pass, then a failure that prints the expected text. The
patches and build steps are in ``tests/faults/``, and the entries are the
``[[fault]]`` tables of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - fault
     - planted by
     - check
     - what the check printed
   * - ``weak_rx_branch``: three rx tree buffers in series on the west
       branch (``clkbuf_2_0_0``, ``clkbuf_3_0__f``, ``clkbuf_leaf_2``)
       become BUFx2
     - OpenROAD on the final database
     - ``make clock_report_final``
     - ``rx_clk skew 117.2 ps over 80`` at SS (30.9 ps clean), TT and FF
       pass
   * - ``occ_extra_pulse``: the capture load asks for two pulses whatever
       the control bit
     - patch to ``rtl/occ.sv``
     - ``tests/occ/run.sh``
     - ``capture: 2 fast pulses, 1 expected`` in all nine runs
   * - ``swap_scan_inputs``: the scan inputs of chain 2 position 301 and
       chain 12 position 101 exchanged
     - OpenROAD on the final database
     - ``tests/scan/run.py``
     - 1,450 mismatches in 39,813 bits compared
   * - ``bvalid_without_reset``: ``write_response`` (``s_axi_bvalid``) out
       of both resets
     - patch to ``rtl/axi_regs.sv``
     - ``tests/four_state/run.sh``
     - ``AXI ready and valid in reset are 00x00``, then ``bvalid=x`` after
       reset
   * - ``sram_pair_orientation``: MY and R0 exchanged in the SRAM placement,
       so every pin edge faces away from its channel
     - patch to ``scripts/place_srams.tcl``, then ``make floorplan``
     - ``make check_floorplan``
     - orientation wrong at lanes 0 to 10, every other item passes
   * - ``early_out_valid_arc``: the clock-to-output delays of ``out_valid``
       20% early in the SS timing model
     - Python on ``bantayan_dsk_SS.lib``
     - ``make -o views views_trial``
     - framer outputs hold 95.2 ps in the model against 145.2 ps flat, FF
       passes

The faults trial of 23 December 2026 ran on a copy of the build of run r14
and caught all six in 327 s with four jobs. The clean copies passed every
check. The BUFx2 cells are moved along their rows by up to 0.9 um, so that
their output pins stay under the routed wires and extraction still finds
the drivers. The views trial runs with ``-o views`` because ``make views``
would write the models again from the final database and remove the damage.

The views trial compares only the worst slack of each interface, so a
damaged arc is caught only when it moves that worst slack. A first attempt
made the ``out_sof`` arc 15% late and was not caught. Its setup slack fell to
337.9 ps in the model, which is still above the interface's worst of
334.8 ps at ``out_mfas[0]``.

Known gaps
----------

* The latency from the pins to the FIFO is inferred from the output stream.
  It rests on the specification's eight-word FIFO that is written in every
  cycle until it is full, and a change of that depth would show as a wrong
  ``P``. The planted faults show that a change of ``P`` is caught.
* The configuration latency check measures writes with no transfer under
  way and cfg resets. Writes that meet a transfer and the resend after an
  rx reset are not measured. After an rx reset the FIFO write side starts
  16 rx cycles after the reset, so the first word written already carries
  the resent set, and the delay lines still hold words from before the
  reset.
* The check holds each take to the count with ideal sampling, and to the
  silicon range of one edge either way. It runs wherever the bench runs, on
  the RTL and, in the sign-off's gate-level runs, on the netlists without
  delays. No run with delays measures the takes, so the silicon range
  itself is not exercised.

* In shift the test-mode bench checks no output data, since ``out_data``
  and ``out_mfas`` have no defined value while ``out_valid`` is low, and
  the FIFO's dropped words reach no port. Only ``test=scan_clock_top``
  catches the lane 7 write-enable mutant. The hold check after lock has not
  been shown to catch anything by itself.
* The capture run checks the content and order of the output words, not
  the cycle of each. On the netlist it runs without delays, on the routed
  netlist alone, and the synthesized netlist is not run in test mode.
  Shift on a netlist is covered only by the scan flush, which checks the
  chains and no function.
* With the SRAMs unknown at power-up, ``out_valid`` turns unknown in Icarus,
  because the framer searches words read from unwritten addresses. In
  silicon these words are arbitrary but known, and a false frame needs two
  48-bit matches 1,020 words apart.


Bit order
---------

The bench's bit order parts were written for release 1.1, as a patch on the
1.0 bench with the model given the bit order by a patch of its own, and are
now part of ``tb/`` and ``model/``. The runs and figures below at commits
bbe0a27 and 3ca7a70 ran that patched copy with the configuration of the
bit order ECO (``eco/bit_order/``). The twelve runs keep their names: each does its 1.0 part at
``bit_order`` 0 and then its 1.1 part, so every 1.0 check still runs and
the figures that the limits read come from the 1.0 part. The lane source
can send each word with bit 15 first from a chosen rx cycle on.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 part
   * - ``test=workload``
     - ``bit_order`` written during an rx reset, lock from the first clean
       deskew frame, then eight frames with the duty measured
   * - ``test=skew_early``, ``test=skew_late``
     - at ``D`` = 4,095 and ``D`` = 0: a change from 0 to 1 in mid-traffic,
       a write of the same value (no restart), every other skew case locked
       at 1 (lanes at delays 0 and 4,095 and every value of the delay mod
       64), then a change from 1 to 0; ``test=skew_late`` then runs the
       sweep of changes below and prints ``FIGURE order_lock_cycles``, the
       worst of its cases
   * - ``test=reset_lock``
     - lock from an rx reset release at 1, with a lane at delay 4,095 held
       locked, then the skew case with every lane near the top of its range
   * - ``test=dsk_burst``
     - at 1, framing words every other frame never lock
   * - ``test=resets``
     - reset value, ``ID`` 0x4253_4B02 and the byte 1 strobe of ``CONTROL``
       during an rx reset; each of the rx, core and cfg resets before a
       change (the change is the access in the first cycle after the reset),
       during one and just after one, each ending with ``CONTROL`` read back
       and the lanes locked in that order with correct data
   * - ``test=framer``
     - ``P`` at both orders; ten changes with every lane manual and the
       output checked exactly throughout, so the word taken on edge C is the
       first in the new order and manual lanes keep their delays
   * - ``test=registers``
     - a ``CONTROL`` write with bit 8 set and byte 1 not strobed changes
       nothing

Each change in mid-traffic is checked by polling: lanes and ``dsk_locked``
read 0 from edge C + 38 to C + 253, the deskew framer locks again between
C + 253 and C + 380, all lanes lock within 2,000 rx cycles, ``RX_EVENTS``
shows ``global_search`` alone, ``out_valid`` keeps 87% or more over the
window, and the delays, the output frames and the OTU4 frame are right with
no ``frame_lost``. The test-mode bench changes only in its ``ID`` value.

The sweep in ``test=skew_late`` locks skew cases 5, 8 and 1 (``D`` = 0,
2,048 and 4,095, each with lanes at delays 0 and 4,095) from an rx reset. At
each ``D`` it changes the order with edge C at eleven instants one write
slot apart across a deskew frame, each in both directions, and ten times
during a search under way after a change the other way, once in each of the
ten searches, 96 cases in all. The lock time falls by one cycle for each
cycle that edge C comes later and rises by one frame where the end of the
wait passes the framing word (:doc:`specification`, "Change of bit order"),
so instants one write slot apart come within three cycles of the worst. An
instant is named by its frame cycle, the rx cycle of the deskew frame at the
pins in which edge C falls, 0 for the word with the first bit of the framing
word. Each case is held to the polling checks above and to the limit, and
the delays are read back after each lock. The changes follow one another too
closely for the OTU4 framer to keep the frame, so the duty, the output
frames and ``frame_lost`` are not judged, and in the cases during a search
``search_failed`` is not judged either, since a restart on the cycle of a
search result raises it. The run ends with a core reset, one correct frame
and no event.

The source checks on the patched copy (``signoff run
signoff/bantayan_dsk_bit_order.toml --only lock,design,bench,coverage,mutants``
at commit bbe0a27) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bit_order`` 0
     - ``bit_order`` 1
   * - duty at full rate
     - 87.35%
     - 87.36%
   * - lock from the first clean deskew frame, 32 offsets
     - 1,543 rx cycles
     - 1,537 rx cycles
   * - ``P``
     - 12
     - 12
   * - lock after a change (``order_lock_cycles``), worst of the four
       cases then in the bench
     - 1,885 at ``D`` = 4,095, 1,640 at ``D`` = 0
     -
   * - deskew framer locked again after a change
     - rx cycle 277 to 313 after edge C
     -

The twelve runs take 7.2 s on the RTL (5.3 s in 1.0). All 24 gate-level
runs pass on the patched copy's synthesis and on the ECO's routed netlist.
Coverage by the design's bench alone is 98.8% of lines and 98.2% of
branches; with the test-mode bench, 601 of 603 lines and 270 of 271
branches, the branch left being a search with more than one match, which
1.0 never reached either. Mutants: 28 of 30 by the design's bench alone
(survivor 27, the framer's ``found_held`` reset, which the proof covers,
and 22, which only the test-mode bench catches, as in 1.0), 29 of 30 with
both benches, and 20 of 20 in control logic.

Twenty-one faults were planted by hand in scratch copies of the new logic
and of weakly covered parts (a shorter order wait, no restart, a select
one cycle late, the deskew lane not reversed, no return of the setting on
a cfg reset, ``dsk_lock_lost`` on the forced drop, among others), and the
bench caught every one. Before the sweep joined the bench, a sweep of 600
changes at other phases outside it gave a worst lock after a change of 1,927
rx cycles at ``D`` = 4,095 and 1,661 at ``D`` = 0.

The bench sweep of run r25 (``signoff run
signoff/bantayan_dsk_bit_order.toml --only lock,design,bench``, then
``--only coverage,mutants``, at commit 3ca7a70) passed every case. The
figure ``order_lock_cycles`` is 1,920, and every case lies under the
specification's bound for the bench's figure.

.. list-table::
   :header-rows: 1

   * - ``D``
     - cases
     - lock after a change, rx cycles
     - worst case
     - bound for the bench's figure
   * - 0
     - 32
     - 1,619 to 1,661
     - 0 to 1, edge C in frame cycle 0, and 1 to 0 in the sixth search
     - 1,695
   * - 2,048
     - 32
     - 1,752 to 1,794
     - 1 to 0 in frame cycle 0, and 0 to 1 in frame cycle 39
     - 1,823
   * - 4,095
     - 32
     - 1,877 to 1,920
     - 1 to 0 in frame cycle 0
     - 1,951

The worst cases lie around the first cycle of a deskew frame. A change
during a search gave no more than a change in a frame at the same instant
(1,912 at most at ``D`` = 4,095). The deskew framer locked again 270 to 313
rx cycles after edge C. The twelve runs take 12.4 s on the RTL, 3.6 s of it
in ``test=skew_late``, and the bench step took 35 s and coverage with
mutants 167 s with six jobs. Coverage and mutants did not move from commit
bbe0a27: 98.8% of lines and 98.2% of branches by the design's bench alone,
28 of 30 mutants by it alone and 29 of 30 with both benches (survivor 27),
and 20 of 20 in control logic.

What the bit order checks leave out:

* Monitor drops, global searches, deskew error bursts, FAS loss and FIFO
  overflow run at ``bit_order`` 0 only.
* A mix of manual and searched lanes across a change, a change while the
  deskew lane is dead, a search result on the restart cycle, two changes
  within the 256-cycle hold (apart from a cfg reset during a change), and
  ``bit_order`` in scan or capture mode are not run.
* The sweep takes each ``D`` with one deskew arrival, so the bit position of
  the framing word, which moves the freeze by up to one write slot and a
  search by up to two cycles, is not swept. Nor is the sweep built to meet
  a false framing word, which the specification counts as one more frame.
  The exact switch on edge C holds with ideal sampling, as for the other
  configuration takes.
* The duty across a change is not checked in windows under 2,000 core
  cycles, which covers the changes with manual lanes, nor in the sweep.
* Extra mutant draws, made for review only (seeds 2 and 3), left survivors
  in test-mode logic and two (``fill_count[4]`` and the FIFO write during
  the reset hold) that only the four-state check sees.

