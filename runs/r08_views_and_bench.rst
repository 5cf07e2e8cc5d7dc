Run r08: twelve bench runs and timing models with the AXI4-Lite arcs
====================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 56c6c41: the build folder
emptied, synthesis to GDS at 8 threads, the whole sign-off command (8 cores),
the project's own checks and, new in this run, the trial of the hand-off
views. The flow's inputs are those of r07. Three things changed around it.

* The bench has two more runs. ``test=fas_odd`` shifts the transmitted
  stream by 77 bits, so frames start on lane 3 and the FAS reaches the
  framer at the 64 odd positions of a word, which no earlier run reached.
  ``test=monitor_pair`` leaves exactly two lanes monitored and makes both
  mismatch together. The FAS sweep in ``test=framer`` now ends each core
  reset at a fixed core clock phase, and reaches all 64 even positions
  instead of 60.
* The timing models of r07 had no arc on any AXI4-Lite pin, and
  ``cfg_clk_out`` was related to itself. The model writer ties an arc only
  to a clock defined on a block port, and those pins are timed on the
  divided clock, which is defined inside. The model sessions now drop the
  two divided clocks, so ``core_clk`` reaches the register clock and
  ``cfg_clk_out`` through the divider's gate, and
  ``constraints/top/model_top.sdc`` declares the division in the top.
* ``make views_trial`` puts one instance of the model in a top and compares
  each port interface's worst slack with the flat routed design.

Flow figures
------------

The result is close to r07 but not the same (38,569 cells against 38,574,
cell area 5,850.9 against 5,851.4 um2, wire length 263,914 against 263,920
um), although the flow's inputs did not change. A second build of 64eef9c
in another folder, through the clock tree stage, matched r08 byte for byte
up to ``6_1_tree.odb``. The two first parted after the repair that follows
the tree. The repair counts were the same (147 buffers on 50 nets, 4,586
hold buffers), but the detailed placement after it mirrored 14,171 cells
instead of 14,172, and the skew report picked another of two equal
``scan_clk`` paths::

  [INFO DPL-0020] Mirrored 14172 instances     (r08)
  [INFO DPL-0020] Mirrored 14171 instances     (second build)

We take this as an ordering effect inside the placer that the thread count
does not pin, and that the scripts cannot reach. Builds of one commit can
therefore differ by a few picoseconds and a few cells.

The project's clock report after routing (extracted, no OCV derate):

.. list-table::
   :header-rows: 1

   * - domain
     - sinks
     - insertion SS (ps)
     - skew SS (ps)
     - limit
   * - ``rx_clk``
     - 5,606
     - 260.6
     - 31.1
     - 350, 80
   * - ``core_clk``
     - 1,132
     - 191.2
     - 21.8
     - 350, 80
   * - ``cfg_clk``
     - 568
     - 237.4
     - 12.0
     - 420, 80

SLVT cells are 580 of 38,569 (1.5%), and the report met every target at SS,
TT and FF.

Sign-off
--------

``SIGNOFF PASS bantayan_dsk: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable. All twelve runs pass on the RTL
and on both netlists from every start. Coverage and mutants did not move
(98.45% of lines, 97.30% of branches, 28 of 30 and 18 of 20 mutants). The
four survivors are those of r07, since neither new run reaches them.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - setup, func SS, core / rx / cfg
     - +198.5 / +415.7 / +615.6 ps
     - +207.0 / +414.4 / +612.2 ps
   * - setup, shift SS
     - +366.7 ps
     - +376.5 ps
   * - hold, SS / TT / FF, func
     - +29.3 / +16.1 / +6.8 ps
     - +29.2 / +15.9 / +6.1 ps
   * - worst slew at SS, on the scan enable tree
     - 0.3054 ns
     - 0.3069 ns (``wire2007/A``)
   * - worst clock slew at TT
     - 44.17 ps
     - 43.63 ps
   * - power, IR drop
     - 50.4 mW, 1.36%
     - 50.4 mW, 1.36% (9.54 mV)

The scan enable tree keeps 4% of slew margin at SS. We leave it, as in
r07; the second run of r07, with a cap of 14 flops and a 30% repair margin,
gave 0.274 ns there if more margin is wanted.

DRC 0 beyond the stock rules, router 0, LVS pass. The scan shift simulation
(16 chains, 39,798 bits), the controllers' pulses and the four-state reset
passed in the same run.

Views trial
-----------

Worst slack per interface in ps, flat against the model, both without OCV
derate::

  interface       check        flat      model difference
  lane_inputs     setup       564.9      564.9      -0.0 ok
  lane_inputs     hold        106.9      106.9       0.0 ok
  framer_outputs  setup       336.2      332.2      -4.0 ok
  framer_outputs  hold        142.9      153.4      10.4 ok
  axi_inputs      setup       710.4      700.7      -9.7 ok
  axi_inputs      hold         40.0       40.8       0.8 ok
  axi_outputs     setup       646.3      647.8       1.5 ok
  axi_outputs     hold         76.7       83.0       6.4 ok
  views trial SS: pass

At FF the largest difference is 5.5 ps (framer outputs, hold). We read the
paths behind the three larger differences.

* The flat AXI4-Lite input path gets 10.4 ps of common-path pessimism
  removal between the forwarded clock and the register clock, which the
  model cannot know.
* The model writer keeps only the latest clock-to-output, and uses it for
  hold as well, so hold at the outputs reads up to 10.4 ps better than the
  netlist gives. The integration notes ask for 15 ps of hold margin there.
* The flat framer outputs count from one register's clock arrival, early
  for hold and late for setup, where the top uses its mean.

The trial fails on a model of the wrong corner (all eight rows over) and on
a model written as in r07, without the AXI4-Lite arcs (no timed path from
the AXI4-Lite inputs). Nothing beyond this one-instance top has read the views.

.. image:: images/r08_routed.png
   :width: 600
