Run r05: port buffers, scan clock buffers and hold by corner, from a clean build
================================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 4812f9d: the build folder
emptied, synthesis to GDS at 8 threads, then the whole sign-off command (8
cores) and the project's own checks. Against r03, the flow now buffers
every data port at placement (``buffer_ports`` and, for the inputs under
case analysis, ``scripts/port_buffers.tcl``), puts an SLVT buffer beside
each clock pin and one on each ``scan_clk`` branch to the controllers at the
tree stage, lifts the test pins' case analysis for the electrical repair
after the tree, and after global routing repairs hold in four sessions of
one corner and one mode each (``flow/hold_corner.tcl``). The deskew
framer's ``stamp`` array is one flat vector, as the ``rtl`` check of r03
called for.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 33,066 cells
     - 34 s
   * - placement
     - 249 input and 187 output port buffers (BUFx4)
     - 46 s
   * - clock tree and repair
     - 3 clock port buffers, 2 scan clock branch buffers
     - 193 s
   * - global route and four hold sessions
     - no overflow; after the sessions hold +10.0 (FF func), +27.4 (SS
       func), +10.0 (FF shift), +32.7 (SS shift) ps on the flow's estimate
     - 157 s and about 5 min
   * - detailed route
     - 0 violations
     - 54 min
   * - final and GDS
     - 38,294 cells, 62.3% utilization
     - 117 s and 12 s

The project's clock report after routing (extracted, no OCV derate):

.. list-table::
   :header-rows: 1

   * - domain
     - insertion SS / TT / FF (ps)
     - skew SS / TT / FF (ps)
     - limit
   * - ``rx_clk``
     - 263 / 214 / 189
     - 42 / 40 / 41
     - 350, 80
   * - ``core_clk``
     - 191 / 152 / 132
     - 33 / 30 / 29
     - 350, 80
   * - ``cfg_clk``
     - 242 / 192 / 165
     - 18 / 14 / 13
     - 420, 80

SLVT cells are 536 of 38,294 (1.4%). The scan shift simulation, the
controllers' pulse simulation and the four-state reset simulation were run
by ``make signoff``; the scan shift simulation stopped on the final netlist
because its models lacked the SLVT clock gates (fixed in
``tests/scan/run.py`` after the run; it then passed on r05's final database,
16 chains, 39,798 bits compared).

The flow's own final timing report loads SS and FF in one session and
shows cfg hold at -68.8 ps (SS) and the forwarded clock at -85.6 ps (FF).
Sign-off, one corner at a time, reads func hold at +25.0 (SS), +13.3 (TT)
and +4.6 (FF) ps. That report mixes the corners' latencies on the divided and
forwarded clocks, so its cfg hold figures are not used.

Sign-off
--------

24 checks passed, among them drc, lvs, routing, gatesim, equiv, rtl,
crossings, power (50.4 mW) and ir (1.36%, 9.5 mV). Setup at SS with 5% OCV
is +200.6 ps on ``core_clk``, +403.1 on ``rx_clk`` and +593.8 on
``cfg_clk`` (project report). Items that now pass: ``port_buffers``,
``clocks`` tree, ``scan_clk`` slew, func hold at FF, ``rtl`` register
matching, ``record`` (this run wrote ``runs/signoff.csv``).

Still open::

  FAIL  slack       hold/shift/FF: -0.070159 ns, u_occ_rx.double_pulse_reg/QN to
                    u_rx.u_correlator.sample[5][50]_reg/SI; 149 of 15529 endpoints
                    (SS -0.04584 ns, 95 endpoints; capture the same)
  FAIL  electrical  slew/func/SS: 160 pins over; worst _55227_/SE 0.4329 ns (at most 0.32)
  FAIL  clocks      slew/func/TT: 62.956 ps (at most 60),
                    u_rx.u_realigner.g_lane[9].previous_word[32]_reg/CLK; 8 of 7314 pins over

Diagnosis
---------

* The flow's shift session saw none of the 149 hold misses. OpenSTA passes
  no clock edge through an ICG whose SE is held at 1, so with ``scan_en`` at
  1 every register behind a clock gate was untimed there. Holding the scan
  flops' SE pins at 1 instead, and leaving the gates free, reproduces
  sign-off's -70.16 ps on r05's final database at FF. The worst paths run
  from the controllers' own flops, clocked by ``scan_clk`` ahead of the
  trees, into SI pins at the trees' ends.
* The ``scan_en`` branches to the clock gates split at the tree stage were
  repaired on estimated wires after the tree, but the repair at global
  route kept the case analysis and so skipped them once routed.
* Eight leaf clock pins of the rx tree lie 3 ps over the clock slew limit at
  TT. The worst sits behind ``_55220__clone_26``, a split clock gate
  (ICGx5, the largest ICG) driving 20 flops, which is the cap
  (``clock_gate_fanout``) of ``scripts/clone_clock_gates.tcl``. A smaller
  cap is the next step; it was not tried here.

The first two are fixed in commit 5fe3e37, and that commit is rebuilt from
the global route stage on (run r06).

.. image:: images/r05_routed.png
   :width: 600
