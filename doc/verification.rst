Verification
============

The self-checking testbench (``tb/``) drives the whole block from its ports
and compares every valid output word with the reference model
(``model/``), which was written from :doc:`specification` and
:doc:`interface`. The model writes the bench's inputs and expected words to
``tests/cases/`` (``python3 model/make_cases.py``), and
``python3 model/check_model.py`` checks the model against the transmitter on
its own. The sign-off command runs the bench on the RTL, counts coverage and
draws mutants. Figures below are from the sign-off run r10 at commit 8c3449b.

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

A probe build of the bench of commit 55b0492, which watched the framer's
input word and is not part of the project, saw the FAS at all 64 even positions in ``test=framer``
and at all 64 odd positions in ``test=fas_odd``.

Coverage and mutants
--------------------

Lines are covered at 98.45% (572 of 581) and branches at 97.30% (252 of
259). The uncovered code is the correlator's abort during a running search
and its several-match result, the controllers' scan and capture paths (no
bench run toggles ``scan_clk``), and the reset synchronizers' test-mode
bypass.

28 of 30 mutants over all modules and 18 of 20 in control logic are caught.
The four survivors could not be shown from the ports:

* A frozen line's write-port enable stuck at 1 (lane 7). The write clock is
  gated by the same enable, so ``wen_in`` acts only while scan opens the gate.
* The framer's ``found_held`` without its reset. The reset synchronizer always
  gives at least two reset cycles, and the register reloads with zero in the
  second.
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
* ``tests/four_state/run.sh``: Icarus with four-state values; the AXI ready
  and valid outputs are 0 during reset, and no control output is unknown for
  2,000 core cycles after reset.

Known gaps
----------

* No bench run uses ``test_mode``; the controllers are tested alone by
  ``tests/occ``.
* A floating ``rx_rst_n`` is not caught by the four-state simulation, because
  Icarus takes ``if (!x)`` as false and the outputs stay known.
