Run r02: placement at 32 offsets
================================

This run is r01 with ``CORR_OFFSETS`` 32 (commit bf9a472, ``make ci-flow
place image``, 8 threads). Synthesis gave 33,023 cells, 30,209 without
buffers. The core grew to 172.31 x 78.57 um. After the scan swap and repair
the design has 32,306 cells and 7,303 scan flops, at 56.7% utilization.

.. list-table::
   :header-rows: 1

   * - clock
     - r01 WNS (ps)
     - r02 WNS (ps)
     - r02 TNS (ps)
   * - ``core_clk``
     - +306.9
     - +338.6
     - 0
   * - ``rx_clk``
     - +593.4
     - +443.3
     - 0
   * - ``cfg_clk``
     - +687.6
     - +695.3
     - 0
   * - ``cfg_clk_out`` (AXI outputs)
     - +612.4
     - +621.0
     - 0

The wider correlator window cost 150 ps on rx, where the worst path now runs
from the held configuration into the correlator's match count::

  Startpoint: u_cfg_to_rx.rx_data[133]_reg
  Endpoint: u_rx.u_correlator.g_lane[0].count[0]_reg
  Path Group: rx_clk   443.3   slack (MET)

  Startpoint: u_framer.in_frame_reg
  Endpoint: u_framer.u_descrambler.mask[7]_reg
  Path Group: core_clk   338.6   slack (MET)

Every clock is within the plan's margin at placement (WNS no worse than
-50 ps on ``core_clk``, -72 ps on ``rx_clk`` and -100 ps on ``cfg_clk``).
The clocks are still ideal, so the controllers' insertion, hold at the pins
and the SRAMs' 50 ps hold are not yet seen. Stage times: synthesis 42 s,
floorplan 5 s, power grid 36 s, global placement 215 s, detailed placement
45 s.

.. image:: images/r02_place.png
   :width: 100%

The 138 output pins share the 13 um of south edge east of the SRAM row at a
0.096 um pitch. Routing has not been tried, so this is the first place to
look when it is.
