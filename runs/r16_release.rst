Runs r15 and r16: scan_en timed in shift, hold repaired in every mode, release 1.0
===================================================================================

Cause
-----

Run r14 signed off with ``scan_en`` held at a constant in all three modes,
so its paths to the scan flops and to the clock controllers were timed in
none. On r14's database, timed in shift with ``scan_en`` free, an SE pin
missed hold by 263.5 ps at SS and 185.8 ps at FF, because ``scan_en``
reached shallow scan flops before ``scan_clk`` did, and the core
controller's synchronizer was reached 895 ps after the pin at SS, against a
bound of 500 ps. The hold ECO of r14 also repaired the functional mode
alone.

Fix
---

* ``constraints/shift.sdc`` holds each controller's fast clock gate off in
  place of ``scan_en``, bounds ``scan_en`` to every scan clock (three fast
  cycles) and to each controller's synchronizer (half a fast cycle), with a
  written reason for each exception.
* ``scripts/scan_enable_delay.tcl`` feeds every ``scan_en`` load except the
  three synchronizers through eight HB4xp67 delay cells after the port
  buffer.
* ``flow/eco.tcl`` runs once for each mode (func, shift, capture), each in
  its own session on the extracted design, and routes again only when it
  added cells.

Run r15
-------

r15 is ``make signoff SIGNOFF_ARGS=--record`` at commit db10662 from an
empty build folder. The ECO added 133 cells in func, 45 in shift and 26 in
capture, and each route ended with 0 violations (1,249 s, 1,298 s and
about 1,300 s). The sign-off command gave::

  FAIL  crossings    26 of 27 items passed
          fail unlisted/shift: 230 crossings with no [[crossing]] entry: rx_dsk[9] (asynchronous) to u_rx.u_dsk_frontend.captured[9]_reg (scan_clk), ...
  FAIL  sdc          30 of 31 items passed
          fail input_delay/shift: scan_en: [-0.09276, 1.907] ns against the mean clock arrival at SS (min at most 0, max at least 2)
  FAIL  rebuilt      2 of 9 items passed
  ERROR goals        3 of 4 items passed
  SIGNOFF FAIL bantayan_dsk (not signed off): 26 passed; failed: crossings, sdc, rebuilt, goals

``rebuilt`` compared r14's committed views with r15's, and ``goals`` found
no latency figure, since the bench of db10662 did not yet measure it. The
other two are real:

* With ``scan_en`` free in shift, the crossing search takes it as 0, and the
  lane and AXI4-Lite inputs reach the scan flops' D pins on the scan clocks.
  Through shift the tester holds ``scan_en`` high, so these paths carry
  nothing. They are listed as scheme ``other`` for shift in
  ``signoff/crossings.toml``, with that reason.
* ``scan_en`` and ``test_mode`` counted their 2 ns budget from the
  ``scan_clk`` pin, while the limits count every port budget from the mean
  clock arrival at the registers. ``constraints/interfaces.sdc`` now takes
  both from ``at_mean_arrival scan_clk``, 92.8 ps at SS.

A sign-off of commit 4dfae1b with ``--only sdc,crossings,exceptions,constrained``
on r15's build passed all four checks. The project's own checks of r15 all
passed: the clock report at SS, TT and FF, the controllers' pulses on the
RTL and on the routed netlist with SDF, the scan shift (16 chains, 39,813
bits), the test-mode bench on the routed netlist (4 runs), the four-state
check and its three planted misses, and the views trial at SS and FF.

Run r16
-------

r16 is ``make signoff SIGNOFF_ARGS=--release`` at commit 4dfae1b in a clean
checkout, from an empty build folder. The constraints change no repair, so
every database from synthesis to the final one is byte for byte r15's. The
final SPEF and GDS differ from r15's only in their date stamps, the views,
which carry none, are byte for byte the committed ones, and only the three
mode constraints among them differ from r15's, in the test pins' input
delays. It gave::

  PASS  rebuilt      9 of 9 items passed
  PASS  crossings    28 of 28 items passed
  PASS  sdc          31 of 31 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       8 of 8 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS bantayan_dsk: 31 passed; not applicable: frozen, antenna, levels
  SCAN PASS: 16 chains, 39813 bits compared
  TEST MODE PASS: capture on build/flow/final/bantayan_dsk.v: workload pass (2 frames, 4609 rx cycles, 0 errors), ...
  views trial SS: pass
  views trial FF: pass

The clock report passed at SS, TT and FF, the pulse simulation passed on
the RTL and on the routed netlist at SS and FF, the four-state check passed
and caught its four planted misses, and both proofs passed with their
must-fail tasks caught. With the release bars the design's own bench alone
counts: coverage 98.46% of lines and 97.33% of branches, mutants 28 of 30
and 19 of 20 in control. ``record`` compared r16's figures with those that
r15 wrote, together with the bench figures of commit 4dfae1b, and found all
23 within their bounds.

Run r17
-------

r17 is ``make signoff-checks SIGNOFF_ARGS=--release`` at commit 74e398a, in
r16's checkout and on r16's build. 74e398a adds r16's documents and run
records and the reference arrival of the ``scan_en`` report to 4dfae1b, so
``make`` found every stage's inputs unchanged and rebuilt nothing. The
sign-off command gave ``SIGNOFF PASS bantayan_dsk: 31 passed; not
applicable: frozen, antenna, levels`` with the release bars, with the same
figures as r16, and every check of the project passed again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15 and r16
   * - setup, func SS, core / rx / cfg
     - +201.8 / +422.9 / +621.6 ps
     - +204.0 / +424.4 / +624.9 ps
   * - setup, shift SS
     - +358.7 ps
     - +94.5 ps (core controller's scan gate enable, 500 ps bound)
   * - hold, func SS / TT / FF
     - +28.5 / +15.9 / +8.3 ps
     - +30.1 / +17.2 / +9.1 ps
   * - hold, shift and capture SS / TT / FF
     - +24.2 / +15.9 / +8.3 ps
     - +28.0 / +17.2 / +9.1 ps
   * - ``scan_en`` in shift
     - not timed
     - met at SS and FF (``r16_scan_enable.rst``)
   * - worst clock slew at TT
     - 38.33 ps
     - 38.94 ps
   * - insertion rx / core / cfg at SS
     - 251.9 / 186.0 / 223.5 ps
     - 254.4 / 187.3 / 222.2 ps
   * - skew rx / core / cfg at SS
     - 30.9 / 17.6 / 9.4 ps
     - 32.0 / 18.8 / 9.7 ps
   * - cells, SLVT share, utilization
     - 38,665, 1.5%, 62.8%
     - 39,053, 1.5% (580 cells), 63.1%
   * - cell area
     - 5,869.5 um2
     - 5,911.6 um2
   * - power on the workload, IR drop
     - 50.34 mW, 1.36%
     - 50.36 mW, 1.36% (9.54 mV on VDD)
   * - DRC, LVS, routing
     - 0 beyond the stock rules, pass, 0
     - 0 beyond the stock rules, pass, 0

The worst hold at FF is now in lane 8's front end
(``captured[15]_reg`` to ``packed_word[63]_reg/D``), +9.1 ps in every mode.
The shift ECO's session estimated -4.16 ps there after its repair, because
a hold buffer on the other load of ``captured[15]_reg/QN`` cut the pin's
load from 5.09 to 1.09 fF while the new wires were not yet extracted. The
capture session after the shift route read +8.82 ps at its start, and the
sign-off reads +9.1 ps.

``r16_worst_paths.rst`` gives the five worst setup and hold paths of each
clock and mode.

Not checked here: no chip-level run has used the views.

.. image:: images/r15_routed.png
   :width: 600

.. image:: images/r15_clock.png
   :width: 600
