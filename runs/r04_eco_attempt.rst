Run r04: ECO on the routed database (failed)
============================================

``flow/eco.tcl`` works on run r03's routed database with the shift
constraints and both corners loaded. It buffers every input port that met
logic directly (75, BUFx12 SLVT on ``core_clk`` and ``rx_clk``), buffers
the ``scan_clk`` branches to the controllers, repairs the ``scan_en`` slew
with the case analysis lifted, and repairs shift hold, then reroutes the
touched nets incrementally.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - in the ECO session
   * - ports without a buffer
     - 75
     - 0
   * - shift hold WNS at SS (current constraints)
     - -105 ps
     - +10.0 ps with 235 hold buffers
   * - ``scan_en`` slew
     - 0.47 ns
     - one pin left at 0.334 ns (wire-load estimate)

Both attempts stopped in detailed routing. The first, after 321 cells moved
by at most 4.4 um and 499 nets were rerouted, went from 628 violations to 80
and then stopped with::

  DRT-1231 Pin u_fifo.memory[4][84]_reg/SI does not have access point

The second destroyed the wires of every net within 1 um of a new or moved
cell, as the closing notes suggest, and stopped with ``DRT-1231`` again at
50% of its first iteration (391 violations). No ECO database, GDS or
sign-off run came out of it, so the misses of r03 stand. The stage is not
yet part of the Makefile. The next attempt should take the hold buffers
and port buffers into the placement flow ahead of routing instead, where
the router has not yet fixed the pin access of the neighbours.
