Verification
============

The self-checking testbench (``tb/``) drives the whole block from its ports
and compares every valid output word with the reference model
(``model/``), which was written from :doc:`specification` and
:doc:`interface`. The model writes the bench's inputs and expected words to
``tests/cases/`` (``python3 model/make_cases.py``), and
``python3 model/check_model.py`` checks the model against the transmitter on
its own. The sign-off command runs the bench on the RTL, counts coverage and
draws mutants. Figures below are from the sign-off run r14 at commit 1338a7a.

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
       positions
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
       and cfg reset with a write on offer

Test-mode bench
---------------

A second bench, ``bantayan_dsk_test_tb`` (``tb/test_mode_tb.sv``), runs the
block in shift mode. It is an extra bench of the sign-off, so it counts for
coverage and mutants but not at a release, and it does not run on the
netlists, where ``scan_en`` shifts the chains. It brings the block up in the
tester's order: fast clocks running, ``test_mode`` and ``scan_en`` raised
together, ``scan_clk`` held low for 16 ns, then the resets applied and
released on ``scan_clk`` edges. The RTL has no scan chains, so from then on
every ``scan_clk`` pulse is one cycle of the rx, core and cfg logic, and the
lane source follows ``scan_clk``. The core side takes 128 of every 160 bits
per cycle, so the FIFO overflows. We do not check the output stream in this
mode, only that ``fifo_overflow`` is set.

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

Both deskew runs read ``RX_STATUS`` and every ``LANE_DELAY`` on
``cfg_clk_out``, compare them with the model, and check that locks, delays
and fault events do not change over the next 1,000 cycles.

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
three survivors could not be shown from the ports:

* The framer's ``found_held`` without its reset. In functional mode the reset
  synchronizer always gives at least two reset cycles, and the register
  reloads with zero in the second. A one-cycle reset is possible only in test
  mode, where the framer never finds frames because the FIFO overflows.
* The reset value of the rx-reset synchronizer inside ``cfg_to_rx``, which only
  delays a resend that is already pending after a cfg reset.
* An inverted resend condition in ``cfg_to_rx``, which repeats the same
  configuration continuously. Only the latency changes, and the
  specification does not bound it.

Other tests
-----------

* ``tests/occ/run.sh``: each controller alone, 1 or 2 fast pulses per capture
  for rx (1.431 ns), core (1.0 ns) and cfg (pulses 2 ns apart), with the
  narrowest pulse and gap measured at both switches.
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

Known gaps
----------

* The test-mode bench checks no output stream, and the FIFO, gearbox and
  framer are seen there only through the overflow event. Only
  ``test=scan_clock_top`` catches the lane 7 write-enable mutant; the hold
  check after lock has not been shown to catch anything by itself.
* The test-mode bench runs on the RTL alone. On the netlists ``scan_en``
  high shifts the chains, and the sign-off runs only the design's own bench
  there.
* With the SRAMs unknown at power-up, ``out_valid`` turns unknown in Icarus,
  because the framer searches words read from unwritten addresses. In
  silicon these words are arbitrary but known, and a false frame needs two
  48-bit matches 1,020 words apart.
