Run r06: shift hold repaired with the clock gates passing
=========================================================

``make signoff-checks SIGNOFF_ARGS=--record`` at commit 5fe3e37, in r05's
build folder: the stages rebuilt from global routing on, since
``flow/global_route.tcl`` and ``flow/hold_corner.tcl`` changed (hashes of
the inputs), then the whole sign-off command (8 cores, 20 minutes) and the
project's own checks. The shift hold session now holds the scan flops' SE
pins at 1 and leaves the clock gates free, and the repair at global route
lifts the test pins' case analysis.

Flow figures
------------

* Hold sessions (flow estimate): FF func +10.0 ps; SS func +27.4; FF shift
  -85.9 before and +9.6 after, with 320 hold buffers on 184 endpoints; SS
  shift +25.9. The shift sessions read setup at -1.7 to -2.1 ns before and
  after their repair: with ``scan_en`` free there, paths that the mode holds
  constant are timed. Sign-off's shift setup is +245 ps.
* Detailed route: 14,978 violations after the first pass, 0 at the end.
* 38,590 cells, 62.5% utilization, cell area 5,835 um2.

Project's clock report after routing (extracted, no OCV derate): insertion
rx / core / cfg 262 / 191 / 244 ps at SS, 213 / 152 / 193 at TT and 189 /
132 / 166 at FF; skew 42 / 32 / 19 ps at SS and at most 40 / 29 / 15 at TT
and FF; SLVT 1.4%. All targets met at every corner.

Sign-off
--------

25 checks passed. ``slack`` now passes in every mode and corner: setup
+207.5 ps (func SS), +245.1 (shift SS), +207.5 (capture SS); hold +25.5 /
+13.8 / +3.7 ps in func at SS / TT / FF and +20.5 / +13.8 / +3.7 in shift
and capture. The check itself reported a failure only because the pending
list still held the two hold rows, which have since been removed. Power
50.4 mW, IR drop 1.36%, DRC 0, router 0. Scan shift (16 chains, 39,798
bits), the controllers' pulses and the four-state reset passed.

Still open::

  electrical  slew/func/SS: 105 pins over; worst u_regs.manual_delay[20]_reg/SE 0.3741 ns (at most 0.32)
  clocks      slew/func/TT: 66.949 ps (at most 60),
              u_rx.u_realigner.g_lane[9].previous_word[32]_reg/CLK; 8 of 7314 pins over

The scan enable now misses at flops' SE pins and not at the clock gates:
the repair at global route sees the net but works on estimated wires, and
the routed branches come out longer. The next run should give that repair
a slew margin. The clock slew misses sit behind split clock gates at their
20-flop cap (run r05), and a smaller cap is the next step.

.. image:: images/r06_routed.png
   :width: 600
