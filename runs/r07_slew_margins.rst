Run r07: clock gates split at 16 flops and a slew margin on the test pins
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 1f62886: the build folder
emptied, synthesis to GDS at 8 threads, then the whole sign-off command (8
cores) and the project's own checks. Against r06, two settings changed.

* ``clock_gate_fanout`` is 16 instead of 20. In r06 the eight leaf pins over
  the clock slew limit all sat behind split ICGx5 gates that drove the full
  20 flops, at 67 ps against 60 at TT.
* The electrical repair that runs with the test pins' case analysis lifted,
  after the tree and after global routing, now has ``-slew_margin 20``. In
  r06 the scan enable's routed branches came out 17% slower than the
  estimate that repair worked on (0.374 ns against 0.32 at SS).

Both ``signoff/pending`` rows were removed before the run.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis to detailed placement
     - 33,066 cells synthesized
     - 202 s
   * - clock tree and repair
     - 41 gates split into 214 copies; 50 slew misses found, 147 buffers
     - 103 s
   * - global route and four hold sessions
     - no overflow; 49 slew misses, 56 buffers; hold after the sessions
       +10.0 (FF func), +30.4 (SS func), +9.7 (FF shift), +30.4 (SS shift)
       ps on the flow's estimate
     - 95 s and about 4 min
   * - detailed route
     - 0 violations
     - 25 min
   * - final and GDS
     - 38,574 cells, 62.6% utilization, cell area 5,851 um2
     - 72 s and 6 s

Detailed routing took half as long as in r05 (54 minutes), although the
other runs of the day shared the machine with it.

The project's clock report after routing (extracted, no OCV derate):

.. list-table::
   :header-rows: 1

   * - domain
     - sinks
     - insertion SS / TT / FF (ps)
     - skew SS / TT / FF (ps)
     - limit
   * - ``rx_clk``
     - 5,606
     - 261 / 208 / 181
     - 31 / 27 / 24
     - 350, 80
   * - ``core_clk``
     - 1,132
     - 191 / 152 / 132
     - 21 / 21 / 21
     - 350, 80
   * - ``cfg_clk``
     - 568
     - 237 / 188 / 163
     - 11 / 9 / 9
     - 420, 80

SLVT cells are 580 of 38,574 (1.5%). Skew fell from 42 / 32 / 19 ps at SS
in r06, since the smaller groups sit closer around their gates.

Sign-off
--------

``SIGNOFF PASS bantayan_dsk: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable. The two lines that failed in r06
now read::

  electrical  slew/func/SS 0 pins over; worst u_rx_to_cfg.held_status[35]_reg/SE 0.3054 ns (at most 0.32)
  clocks      slew/func/TT 44.171 ps (at most 60), u_rx.u_realigner.g_lane[10].previous_word[45]_reg/CLK; 0 of 7314 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - worst scan enable slew at SS
     - 0.374 ns, 105 pins over
     - 0.305 ns, none over
   * - worst clock slew at TT
     - 66.95 ps, 8 pins over
     - 44.17 ps, none over
   * - setup, func SS
     - +207.5 ps
     - +198.5 ps
   * - hold, SS / TT / FF, every mode
     - +25.5 / +13.8 / +3.7 ps (func)
     - +29.3 / +16.1 / +6.8 ps
   * - setup, shift SS
     - +245.1 ps
     - +366.7 ps
   * - cells
     - 38,590
     - 38,574
   * - power, IR drop
     - 50.4 mW, 1.36%
     - 50.4 mW, 1.36% (9.5 mV)

DRC 0 beyond the stock rules, router 0, LVS pass. The scan shift simulation
(16 chains, 39,798 bits compared), the controllers' pulse simulation and
the four-state reset simulation passed in the same ``make signoff``, and
the project's clock report met every target at SS, TT and FF.

The scan enable's worst pin has 5% left at SS. We leave it there: the
repair now aims 20% below the limit, and the routed result stays inside it.

A second run in a separate build folder at the same time, with a cap of 14
flops and a 30% margin, also passed (clock slew 36.2 ps, worst slew 0.274
ns at SS, hold +5.7 ps at FF, 38,798 cells). It was not committed, since
the committed settings pass with fewer cells.

Hand-off views
--------------

``make views`` on this run's database wrote the abstract LEF, a timing
model at SS, TT and FF (one OpenROAD session each, without the ports'
driving cell and without OCV derates) and the constraints of each mode, and
copied the netlist, SPEF and GDS beside them, in about 3 minutes. Reading
the capture constraints twice around the parasitics stopped OpenSTA with a
segmentation fault, so the constraints are written after one read. The
views were read back only by eye (pin count 463 in the LEF, setup and hold
arcs on the lane inputs at SS and FF); no top-level run has used them.

.. image:: images/r07_routed.png
   :width: 600
