Run r01: first synthesis and placement at full size
===================================================

The first run took the whole RTL at ``CORR_OFFSETS`` 16 through synthesis,
floorplan, power grid, global placement with the scan flop swap, and
detailed placement (``make place``).

Synthesis gave 31,324 cells, 28,822 without buffers, with 7,298 registers
(7,287 scan-replaceable DFFHQN and 11 DFFASRHQN with an asynchronous clear)
and 84 clock gates, 62 of them inferred. The standard cells and SRAMs took
6,912 um2, which the floorplan turned into a core of 170.15 x 77.22 um at
53% utilization.

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
   * - ``core_clk``
     - +306.9
     - 0
   * - ``rx_clk``
     - +593.4
     - 0
   * - ``cfg_clk``
     - +687.6
     - 0

The worst core path ran from the FIFO read pointer through the read mux into
the gearbox residue, and the worst rx path lay inside the deskew framer.

Decision
--------

The plan asks for about 50,000 cells, with ``CORR_OFFSETS`` between 8 and 32
set to come nearest. At 16 offsets the design has 31,324 cells, and the rx
unit alone measured 19,303, 20,027 and 21,952 cells at 8, 16 and 32
offsets. Even 32 offsets leaves the design far below 50,000, so we set 32,
the nearest value, and corrected the planned size in the specification. No
function was added to reach the figure.

Two flow faults were found and fixed in this run: the scan swap left 16,084
supply pins unconnected until ``global_connect`` ran again, and the
detailed placer treated the channels' partial blockages as hard (DPL-0036),
so they are now removed after global placement.
