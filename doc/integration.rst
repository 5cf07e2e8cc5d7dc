Integration notes
=================

These notes are for the chip team that places four copies of Bantayan-DSK,
one per line port. Ports and registers are in :doc:`interface`, behaviour in
:doc:`specification`.

Line side
---------

* The lane ports expect bit 0 of each 16-bit word to be the earliest bit in
  time, on all ten data lanes and the deskew lane. This must be confirmed
  against the SerDes parallel interface before tape-out. A SerDes that puts
  the earliest bit on bit 15 needs the words reversed at the chip level,
  otherwise the deskew framer never finds ``0xF628`` and no lane locks.
* The lane inputs are timed against the ``rx_clk`` pin with 60 ps to 570 ps
  of input delay. The SerDes must sit beside the south edge, in the pin
  order of the strip: lanes 0 to 9, the deskew lane, ``rx_clk``.
* ``DSK_DELAY`` must be set for the system's skew before the lanes are
  searched: 4,095 when the deskew lane arrives first, 0 when it arrives last,
  and the reset value of 2,048 when it lies in the middle of the spread. A
  write that changes it starts a new search of all lanes.

Core side
---------

* ``out_data``, ``out_valid``, ``out_sof`` and ``out_mfas`` are registered and
  leave 450 ps of the 1 ns period to the FEC decoder, counted from the mean
  clock arrival at the block's output registers. The decoder must be clocked
  from the same ``core_clk`` tree.
* ``out_data`` carries no defined value while ``out_valid`` is low.

Registers
---------

* The AXI4-Lite master is clocked by ``cfg_clk_out``, 500 MHz, and has
  1,100 ps each way. The forwarded clock must reach the master with its
  data, since the budget counts from that pin.
* ``cfg_clk_out`` runs through a reset of the core or cfg domain alone. It
  stops only while ``core_rst_n`` and ``cfg_rst_n`` are both low, and the
  ready and valid outputs are then held low.

Clocks
------

The chip's clock trees must allow for the block's own latency. The project's
clock report of run r14 gives these arrivals from each clock pin to the
block's registers and SRAM clock pins, after routing and without OCV
derate. The last column is the mean arrival at the registers behind the
ports, as the sign-off command's port skew check gives it, from which the
port budgets count.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - port registers' mean, SS / TT / FF (ps)
   * - ``rx_clk``
     - 221.0 to 251.9
     - 173.0 to 197.9
     - 147.9 to 169.8
     - 226.0 / 178.5 / 154.1 (lane capture)
   * - ``core_clk``
     - 168.4 to 186.0
     - 130.2 to 145.9
     - 110.0 to 125.3
     - 172.3 / 134.1 / 114.1 (outputs)
   * - ``cfg_clk``, from ``core_clk``
     - 214.1 to 223.5
     - 167.1 to 174.3
     - 142.1 to 150.0
     - 211.8 / 165.5 / 141.4 (AXI4-Lite)

Test
----

* Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0
  to 9 in the rx domain, 10 to 14 in core and 15 in cfg. The first bit of
  chains 0, 10 and 15 is the control bit of that domain's clock controller
  (0 gives one capture pulse, 1 gives two).
* The tester keeps ``rx_clk`` and ``core_clk`` running during shift, holds
  ``scan_clk`` low for at least three fast cycles after every change of
  ``scan_en`` (6 ns for cfg), and leaves at least six fast cycles (12 ns
  for cfg) between the fall and the rise of ``scan_en``.
* In test mode the reset pins bypass their synchronizers, so the test
  program changes ``rx_rst_n``, ``core_rst_n`` and ``cfg_rst_n`` only while
  no controller passes a clock (``scan_clk`` low in shift, no capture
  pulse under way).

Power
-----

The supply pins are full-length straps on M8, the power grid's top layer.
With the block fed at those straps, the sign-off run r14 measured 50.3 mW on
the full-rate workload (34.0 mW of it in the SRAMs, 2 mW each added) and a
static drop of 1.36% (9.5 mV) inside the block. The chip's own grid drop
comes on top of this figure.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the routed
database:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bantayan_dsk.lef``
     - abstract, 176.85 x 82.89 um, 463 pins
   * - ``bantayan_dsk_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one OpenROAD session per corner
   * - ``bantayan_dsk_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the block's constraints of each mode, with the port budgets as numbers
   * - ``bantayan_dsk_model_top.sdc``
     - the constraints that a top needs around a timing model
   * - ``bantayan_dsk.v``, ``.spef``, ``.gds``
     - netlist without fillers and taps, extracted parasitics, layout

* The timing models carry no OCV derate and no driving cell on the inputs,
  since the chip applies its own derates and drives the ports itself.
* The register clock divider is inside the block, so the models relate the
  AXI4-Lite pins and ``cfg_clk_out`` to ``core_clk``. The top must declare
  ``cfg_clk_out`` on the block's pin as a clock generated from ``core_clk``
  that passes every other pulse, and move each AXI4-Lite check to the next
  ``cfg_clk_out`` edge with a two-cycle multicycle path, as
  ``bantayan_dsk_model_top.sdc`` does.
* The models take the latest clock-to-output for hold as well, so hold at
  the outputs reads up to 10.4 ps better than the netlist gives (run r14).
  Keep 15 ps of hold margin on ``out_*`` and the AXI4-Lite outputs, or time
  them with the netlist and parasitics.
* The models leave out common-path pessimism removal, which costs up to
  9.4 ps of setup at the AXI4-Lite inputs (run r14).
* The SRAM view is typical only, so the models' paths through the SRAMs are
  estimates at SS and FF.
* Inside the block the worst hold slack at FF is +8.3 ps (run r14), on
  lane 2's SRAM write data, after the hold ECO on the routed design. A
  chip that times the block flat, with its own parasitics and derates
  around it, should expect a few ps less there and check that path.

``make views_trial`` puts one instance of the model in a top whose ports
carry the block's budgets, and compares each interface's worst slack with
the flat routed design under the block's own constraints, both without OCV
derate. Run r14 gave these slacks in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - setup SS, flat / model
     - hold SS, flat / model
     - hold FF, flat / model
   * - lane inputs
     - 557.9 / 557.9
     - 105.2 / 105.2
     - 47.5 / 47.5
   * - framer outputs
     - 338.8 / 334.8
     - 145.2 / 155.6
     - 88.9 / 94.6
   * - AXI4-Lite inputs
     - 711.7 / 702.4
     - 40.4 / 40.6
     - 16.1 / 16.3
   * - AXI4-Lite outputs
     - 648.4 / 649.2
     - 77.8 / 83.8
     - 30.9 / 34.0

The trial fails when a difference exceeds 12 ps or a model slack is
negative.

No chip-level run has used the views yet.
