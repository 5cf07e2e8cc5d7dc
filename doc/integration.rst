Integration notes
=================

These notes are for the chip team that places four copies of Bantayan-DSK,
one per line port. Ports and registers are in :doc:`interface`, behaviour in
:doc:`specification`. Layout figures are from run r28 (commit 5a69965)
unless a row says otherwise.

Outline and pins
----------------

The block's outline is 177.174 x 82.89 um, with its long edge south, and
holds a core of 172.85 x 78.57 um inside a margin of 2.16 um. The wide
interfaces sit on the south edge in the pin order of the line-side strip,
the register and test pins on the north edge, and ``core_clk`` with
``core_rst_n`` on the east edge. The west edge has no pins. Every signal
pin is a 0.024 x 0.3 um shape on the die edge, on M5 for the south and
north edges and on M4 for the east edge.

.. image:: ../runs/images/r28_pins.png
   :width: 700

The picture is drawn from the routed database of run r28 by
``scripts/pin_map.py``, which also prints the table below::

  klayout -zz -r scripts/pin_map.py -rd def_file=build/flow/final/bantayan_dsk.def \
    -rd sram_lef=$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef \
    -rd image=runs/images/r28_pins.png

Positions are x from the block's west edge (y for the east edge) in um.
Each run is placed in the order given, from west to east, with the most
significant bit first.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - count
     - layer
     - from
     - to
     - pitch
   * - south
     - ``rx_lane0[15:0]``, ``rx_lane1[15:0]``
     - 32
     - M5
     - 11.244
     - 20.172
     - 0.288
   * - south
     - ``rx_lane2[15:0]``, ``rx_lane3[15:0]``
     - 32
     - M5
     - 38.364
     - 47.292
     - 0.288
   * - south
     - ``rx_lane4[15:0]``, ``rx_lane5[15:0]``
     - 32
     - M5
     - 65.436
     - 74.364
     - 0.288
   * - south
     - ``rx_lane6[15:0]``, ``rx_lane7[15:0]``
     - 32
     - M5
     - 92.556
     - 101.484
     - 0.288
   * - south
     - ``rx_lane8[15:0]``, ``rx_lane9[15:0]``
     - 32
     - M5
     - 119.676
     - 128.604
     - 0.288
   * - south
     - ``rx_dsk[15:0]``
     - 16
     - M5
     - 149.100
     - 153.420
     - 0.288
   * - south
     - ``rx_clk``
     - 1
     - M5
     - 153.996
     -
     -
   * - south
     - ``out_data[127:0]``, ``out_valid``, ``out_sof``, ``out_mfas[7:0]``
     - 138
     - M5
     - 154.860
     - 174.588
     - 0.144
   * - north
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``, ``rx_rst_n``
     - 36
     - M5
     - 35.916
     - 52.716
     - 0.48
   * - north
     - ``s_axi_awaddr[11:0]``, ``awvalid``, ``awready``,
       ``s_axi_wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
       ``s_axi_bresp[1:0]``, ``bvalid``, ``bready``,
       ``s_axi_araddr[11:0]``, ``arvalid``, ``arready``,
       ``s_axi_rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``,
       ``cfg_clk_out``, ``cfg_rst_n``
     - 108
     - M5
     - 107.196
     - 158.556
     - 0.48
   * - east
     - ``core_clk``, ``core_rst_n``
     - 2
     - M4
     - 41.436
     - 41.916
     - 0.48

Each pair of lanes sits under the channel between its two SRAMs, so the
lane pins come in five groups of 32 with about 18 um between the groups.
The deskew lane's pins lie beside its SRAM at the east end of the row, two
pitches before ``rx_clk``. The 138 output pins follow ``rx_clk`` at
0.144 um, three M5 tracks.

Line side
---------

* The block takes either lane bit order. ``CONTROL.bit_order`` (bit 8) selects it
  for all eleven lanes: 0, the reset value, for bit 0 earliest, and 1 for
  bit 15 earliest. Software sets it with ``search_enable`` in the same write
  after every cfg reset, since a cfg reset returns it to 0. A change restarts
  the search of all lanes, keeps the deskew framer out of lock for 256
  ``rx_clk`` cycles, and the lanes lock again within 2,000 ``rx_clk``
  cycles. Manual lane delays must be programmed for the order in use. ``ID``
  reads 0x4253_4B02. Release 1.0 read 0x4253_4B01 and took bit 0 earliest
  only.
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

Port budgets
------------

The block is closed against these budgets in every mode that the last
column names. They are set in ``constraints/interfaces.sdc`` and
``constraints/func.sdc``, and the sign-off configuration holds the same
figures as limits. The chip must meet the other side of each budget. Every
port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the
block's sign-off.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max / min (ps)
     - counted from
     - modes
   * - ``rx_lane*``, ``rx_dsk``, input
     - ``rx_clk``
     - 570 / 60
     - the ``rx_clk`` pin, since the lanes are source-synchronous
     - func, capture
   * - ``out_*``, output
     - ``core_clk``
     - 450 / 30
     - the mean clock arrival at the output registers (given per corner
       under "Clocks")
     - all three
   * - ``s_axi_*``, input and output
     - ``cfg_clk_out``
     - 1,100 / 0
     - the ``cfg_clk_out`` pin
     - all three
   * - ``scan_en``, ``test_mode``, input
     - ``scan_clk``
     - 2,000 / 0
     - the mean arrival of ``scan_clk`` at its registers, the clock
       controllers' ``double_pulse_reg`` (95.1 ps at SS, 77.1 at TT,
       67.1 at FF)
     - all three
   * - ``scan_in*`` input, ``scan_out*`` output
     - ``scan_clk``
     - 2,000 / 0
     - the mean arrival of each chain's own shift clock at its registers,
       ``scan_clk_rx`` for chains 0 to 9, ``scan_clk_core`` for 10 to 14 and
       ``scan_clk_cfg`` for 15 (given per domain and corner in the
       shift-mode table under "Clocks")
     - shift, capture
   * - ``rx_rst_n``, ``core_rst_n``, ``cfg_rst_n``
     - none
     - 1,000 to every synchronizer, no hold
     - the pin, without clock latency
     - all three

In the functional mode the scan pins reach no register through a selected
path. They are bound as crossings, 3,000 ps from ``scan_in*`` and to
``scan_out*``. In shift, ``scan_en`` must reach every scan flop and clock
gate within the three fast cycles that the tester waits after changing it
(three cfg cycles on chain 15), counted from its 2,000 ps input delay. Setup uncertainty is 3% of each clock's period (43 ps on
``rx_clk``, 30 ps on ``core_clk``, 60 ps on ``cfg_clk`` and 240 ps on
``scan_clk``) and hold
uncertainty 10 ps, with 5% OCV on cells and 10% on the SRAMs.

Clocks
------

The chip's clock trees must allow for the block's own latency. The clock
report (``make clock_report_final``, which runs ``scripts/clock_report.tcl``
in a session per corner) gives these arrivals from each clock pin to the
block's registers and SRAM clock pins, after routing and without OCV
derate. The fifth column is the mean arrival at the registers behind the
ports, as the sign-off command's port skew check gives it, from which the
port budgets count.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - port registers' mean, SS / TT / FF (ps)
     - skew, SS / TT / FF (ps)
   * - ``rx_clk``
     - 222.9 to 250.2
     - 174.5 to 196.9
     - 149.3 to 169.2
     - 226.8 / 179.4 / 154.8 (lane capture)
     - 27.4 / 22.4 / 19.9
   * - ``core_clk``
     - 169.7 to 188.3
     - 131.2 to 147.7
     - 110.8 to 126.7
     - 173.5 / 135.0 / 114.7 (outputs)
     - 18.6 / 16.5 / 15.9
   * - ``cfg_clk``, from ``core_clk``
     - 202.1 to 230.4
     - 157.0 to 180.4
     - 133.4 to 155.3
     - 215.3 / 168.5 / 144.2 (AXI4-Lite)
     - 28.3 / 23.4 / 21.9

The specification's caps are 350 ps of insertion on ``rx_clk`` and
``core_clk``, 420 ps on ``cfg_clk`` and 80 ps of skew in each domain.

In shift, ``scan_clk`` reaches each domain through that domain's clock
controller. The sign-off run gives these mean arrivals at the registers
behind the ports in the shift mode:

.. list-table::
   :header-rows: 1

   * - domain
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - rx
     - 298.8
     - 238.8
     - 207.7
   * - core
     - 244.0
     - 193.2
     - 166.4
   * - cfg
     - 264.9
     - 211.2
     - 183.2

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
* The tester changes ``scan_en`` and ``test_mode`` no earlier than the mean
  arrival of ``scan_clk`` at its registers, the clock controllers'
  ``double_pulse_reg``, and no later than 2 ns after it. That arrival is
  given per corner under "Port budgets".
* ``scripts/scan_enable_report.py`` times ``scan_en`` on the routed
  database from the tester's change, under the shift constraints and their
  derates. At SS it reaches the scan flop SE pins at most 1,909.3 ps after
  the change, the clock gates' SE pins at 1,624.8 ps, and the
  synchronizers of the rx, core and cfg controllers at 132.2, 127.7 and
  127.5 ps. Its earliest arrival at FF is 292.3 ps, at a scan flop. The
  worst slacks are +239.2 ps of setup at SS, at the core controller's
  synchronizer, and +128.1 ps of hold at FF, at a scan flop, and no
  endpoint is violated.
* In test mode the reset pins bypass their synchronizers, so the test
  program changes ``rx_rst_n``, ``core_rst_n`` and ``cfg_rst_n`` only while
  no controller passes a clock (``scan_clk`` low in shift, no capture
  pulse under way).
* In test mode ``core_rst_n`` and ``cfg_rst_n`` must not be low together.
  The divided clock stops while both are low, and with the synchronizers
  bypassed no register holds the cfg reset until it runs again, so the
  registers keep their old values. The test program resets rx and cfg
  first and core on its own.

Spare cells
-----------

Release 1.2 adds 26 clusters of spare cells to the 1.1.1 layout, so that a
later fix can be made in the metal layers alone. Every 1.1.1 cell keeps its
place. The function, the registers and ``ID`` (0x4253_4B02) are those of
release 1.1.1, so software cannot tell 1.1.1 and 1.2 apart.

Release 1.2 is not signed off yet. The placement, counts and chain lengths
of release 1.2 below are those of run r25, on the 1.1 layout, and will
change with the build on the 1.1.1 layout. The chain lengths without
spares are those of run r28.

Each cluster holds 16 cells, all LVT and, except the buffer, at the
smallest drive that the flow uses, since a metal fix cannot resize them:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - connections
   * - ``flop_1``, ``flop_2``
     - ``SDFHx1_ASAP7_75t_L``
     - ``CLK`` on an ungated leaf clock net of the domain, ``D`` tied low,
       ``SI``, ``SE`` and ``QN`` on a scan chain of the domain
   * - ``clock_gate``
     - ``ICGx2_ASAP7_75t_L``, the type of the design's clock gates
     - ``CLK`` on the same leaf net, ``ENA`` and ``SE`` tied low, ``GCLK``
       open
   * - ``nand2_1``, ``nand2_2``
     - ``NAND2x1_ASAP7_75t_L``
     - inputs tied high, output open
   * - ``nor2_1``, ``nor2_2``
     - ``NOR2x1_ASAP7_75t_L``
     - inputs tied low, output open
   * - ``inv_1``, ``inv_2``
     - ``INVx1_ASAP7_75t_L``
     - input tied low, output open
   * - ``ao22``, ``aoi21``, ``xor2``
     - ``AO22x1``, ``AOI21x1``, ``XOR2x1`` (``_ASAP7_75t_L``)
     - inputs tied low, output open
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - inputs tied high, output open
   * - ``buf4``
     - ``BUFx4_ASAP7_75t_L``
     - input tied low, output open
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - drive the cluster's nets ``spare_<domain>_<cluster>_high`` and
       ``_low``

Cells are named ``spare_<domain>_<cluster>_<cell>`` (``spare_rx_03_nand2_1``,
say). ``views/spares/bantayan_dsk_spares.csv``, written by
``scripts/spare_list.py`` from the routed database, lists every spare with
its master, domain, cluster, origin and the net on each of its pins.

The clusters lie on a lattice of at most 35 um pitch over the registers of
each domain: 16 in rx, 5 in core and 5 in cfg. Where a lattice point falls
on an SRAM the cluster sits on the nearest register of its domain instead,
so the SRAM row has a cluster in each channel. Every register on a scan
chain lies within 25 um of the centre of a cluster of its own domain, which
``scripts/spare_distance.py`` measures on the routed database.

A metal-only fix uses a spare as follows:

* A gate's input is taken off the tie net and wired to its new driver, and
  its output, which is open, wired to the new loads. The tie cell stays, so
  the other inputs keep their level.
* A spare flop keeps its clock and its place on the scan chain. The fix
  takes ``D`` off the tie net and uses ``QN``, which also drives the next
  flop's ``SI``. The chain order, and so the scan patterns' chain
  description, is unchanged.
* The spare clock gate already has its clock. The fix wires ``ENA`` (and
  ``SE`` to the domain's scan enable, like the design's gates) and the
  ``GCLK`` net to the flops that it is to gate.

The fix may change the routing layers M2 to M7 and the vias V1 to V7. The
cells, fillers, taps, their M1 and below, and the supply grid on M1, M2 and
M5 to M8 stay as release 1.2 placed them.

With the spare flops the chains hold:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops in 1.1
     - flops in 1.2
   * - 0 to 9
     - rx
     - 560 and 561
     - 560 to 569
   * - 10 to 14
     - core
     - 225 and 226
     - 226 to 230
   * - 15
     - cfg
     - 563
     - 573

The block's shift length is that of the cfg chain, 573 bits in release 1.2.

Power
-----

The supply pins are full-length straps on M8, the power grid's top layer:
eight ``VSS`` and seven ``VDD`` straps, 1.0 um wide, from x = 2.16 um to
175.014 um. Each net repeats every 10.8 um, and a ``VSS`` strap lies 0.6 um
below each ``VDD`` strap. The chip's grid must drop onto these straps from
M9, since the abstract blocks M1 to M8 over the block.

Inside the block (``flow/pdn.tcl``) the grid has rails on M1 and M2, a
5.4 um mesh on M5 (0.12 um wide) and M6 (0.288 um), and M7 at 10.8 um
(0.288 um) under the M8 straps. Over each SRAM, M5 straps at 2.4 um pick up
the macro's M4 supply bars.

With the block fed at the M8 straps, the sign-off run measures these
figures on the full-rate workload (``test=workload``, functional mode, TT).
The SRAMs' power is what their typical Liberty view gives plus the 2 mW
per SRAM that the specification counts, so both power and drop are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - r28
   * - total power
     - 50.4 mW
   * - of it in the SRAMs
     - 34.0 mW
   * - clock network
     - 4.4 mW
   * - leakage
     - 1.5 mW
   * - static IR drop, ``VDD``
     - 1.38% (9.7 mV)
   * - static IR drop, ``VSS``
     - 1.11% (7.7 mV)

The limit is 3% per rail, shared between the levels of the chip, since
their drops add. The chip's own grid drop comes on top of these figures.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the routed
database, in one OpenROAD session for the netlists and parasitics, one per
corner for the timing models and one per mode for the constraints. The
abstract, the timing models and the constraints are committed in
``views/``. The netlists, the SPEF and the GDS are not, and
``views/checksums.sha256`` holds their SHA-256 instead. The views of
release 1.2 will come from ``make spares_views`` in ``build/spares/views``
and be committed in ``views/spares/`` with the list of spare cells. The
spare cell ECO keeps the outline and the pins, so their abstract will be
that of release 1.1.1.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bantayan_dsk.lef``
     - abstract, 177.174 x 82.89 um, 461 signal pins and the two supply
       pins
   * - ``bantayan_dsk_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one OpenROAD session per corner
   * - ``bantayan_dsk_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the block's constraints of each mode, with the port budgets as numbers
   * - ``bantayan_dsk_model_top.sdc``
     - the constraints that a top needs around a timing model
   * - ``bantayan_dsk.v``
     - routed netlist without fillers and taps
   * - ``bantayan_dsk_physical.v``
     - routed netlist with every filler and tap
   * - ``bantayan_dsk.spef``
     - extracted parasitics, for every corner
   * - ``bantayan_dsk.gds``
     - layout, written without timestamps
   * - ``checksums.sha256``
     - SHA-256 of the two netlists, the SPEF and the GDS

A rebuild from the same routed database gives the same bytes, so the
views can be rebuilt from a checkout and its build and checked against the
committed ones::

  make views
  signoff run signoff/bantayan_dsk.toml --only rebuilt
  (cd build/flow/views && sha256sum -c checksums.sha256)

The sign-off run's ``rebuilt`` check allows Liberty figures to differ by 1%
or 0.5 ps and holds every other file to its committed bytes.

* The timing models carry no OCV derate and no driving cell on the inputs,
  since the chip applies its own derates and drives the ports itself.
* The register clock divider is inside the block, so the models relate the
  AXI4-Lite pins and ``cfg_clk_out`` to ``core_clk``. The top must declare
  ``cfg_clk_out`` on the block's pin as a clock generated from ``core_clk``
  that passes every other pulse, and move each AXI4-Lite check to the next
  ``cfg_clk_out`` edge with a two-cycle multicycle path, as
  ``bantayan_dsk_model_top.sdc`` does.
* The models take the latest clock-to-output for hold as well, so hold at
  the outputs reads up to 10.6 ps better than the netlist gives.
  Keep 15 ps of hold margin on ``out_*`` and the AXI4-Lite outputs, or time
  them with the netlist and parasitics.
* The models leave out common-path pessimism removal, which costs up to
  9.5 ps of setup at the AXI4-Lite inputs.
* The SRAM view is typical only, so the models' paths through the SRAMs are
  estimates at SS and FF.
* In the functional mode the worst hold slack inside the block at FF is
  +9.5 ps, after the hold ECO on the routed design, as the clock report's
  session at FF gives it. The path is the scan connection between two FIFO
  words, from ``u_fifo.memory[3][153]_reg/QN`` to
  ``u_fifo.memory[2][153]_reg/SI``. A chip that times the block flat, with
  its own parasitics and derates around it, should expect a few ps less
  there and check that path. The sign-off of run r28 gives +9.5 ps at FF in
  shift and capture too.

``make views_trial`` puts one instance of the model in a top whose ports
carry the block's budgets, and compares each interface's worst slack with
the flat routed design under the block's own constraints, both without OCV
derate. On run r28 it gives these slacks in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - setup SS, flat / model
     - hold SS, flat / model
     - hold FF, flat / model
   * - lane inputs
     - 559.8 / 559.8
     - 100.9 / 100.9
     - 43.9 / 43.9
   * - framer outputs
     - 342.3 / 338.3
     - 141.9 / 152.6
     - 87.4 / 93.3
   * - AXI4-Lite inputs
     - 713.7 / 704.3
     - 40.3 / 40.9
     - 16.7 / 16.8
   * - AXI4-Lite outputs
     - 667.2 / 673.7
     - 76.5 / 82.5
     - 29.7 / 33.1

The trial fails when a difference exceeds 12 ps or a model slack is
negative.

Known limits
------------

* No chip-level run has used the views yet.
* The timing models are written in the functional mode only. Shift and
  capture at the chip level need the netlist, the SPEF and the mode's SDC.
* The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT
  and FF, and no corner has its own wire parasitics.
* The kit has no layout for the register-file SRAMs, so their cells in the
  GDS are empty, and their timing and power views are typical only.
* The kit has no antenna rules and no antenna diode cell, so the sign-off
  run's antenna check had nothing to judge and the block is not checked for
  antennas.
* The abstract's obstructions start at x = 2.16 um, so the empty margin
  along the west edge is left open to the chip's router.
* The SerDes lane bit order must be set in ``CONTROL.bit_order`` after
  every cfg reset (see Line side).
