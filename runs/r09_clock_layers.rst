Run r09: the upper clock tree on M6 and M7, and a wider slew margin on the test pins
===================================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 4fa0154: the build folder
emptied, synthesis to GDS at 8 threads, the whole sign-off command (8 cores)
and the project's own checks. Two flow settings changed against r08.

* Clock nets above the leaves are routed on M6 and M7 instead of M4 to M7.
  Among them is the rx trunk, the controller's output net, which runs from
  the east end of the lane row to the two root buffers at the row's middle.
  Leaf nets keep the signal layers.
* The electrical repair that sees the test pins free aims 30% below the
  slew limit instead of 20%. In r08 the scan enable's routed branches came
  out 20% above that aim (0.307 ns against 0.32 at SS).

Before the run, the change of layers was tried on r08's tree alone. Global
route of r08's ``6_cts.odb`` with each setting, timed on the global-route
parasitics at SS without OCV derate, gave:

.. list-table::
   :header-rows: 1

   * - non-leaf clock nets on
     - rx insertion / skew (ps)
     - core insertion / skew (ps)
     - M6 / M7 use
     - overflow
   * - M4 to M7 (r08)
     - 280.9 / 29.1
     - 252.5 / 72.6
     - 7.4% / 0.6%
     - 0
   * - M6 to M7
     - 262.1 / 25.0
     - 238.7 / 61.5
     - 8.1% / 1.7%
     - 0

The core figures of this trial include the cfg registers, which the
project's report counts apart.

Flow figures
------------

The tree stage took 126 s, global routing and its repair 79 s, and
detailed routing 1,613 s, which ended with 0 violations. The routed rx
trunk, from the report of ``make clock_report_final``::

  rx trunk rx_domain_clk: lane row middle at x 74.1 um, non-default rule CTS_NDR_4, routed M2 0.2, M3 0.7, M4 1.4, M5 0.3, M6 72.0, M7 41.5 um
    clkbuf_regs_2_    BUFx24_ASAP7_75t_SL  x 82.0 y 41.3 um, +8.7 um from the middle pass
    clkbuf_0_rx_domain_clk  BUFx24_ASAP7_75t_SL  x 80.6 y 41.9 um, +7.3 um from the middle pass

M7 runs north and south in this kit, so the trunk's east-west run is on M6.
Its wire delay at SS fell from 22.6 to 16.6 ps.

Sign-off
--------

``SIGNOFF PASS bantayan_dsk: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable. The controllers' pulses, the scan
shift (16 chains, 39,798 bits), the four-state reset and the views trial at
SS and FF passed in the same run.

The project's clock report after routing failed in this run. Its new trunk
line took ``dbWire getLength`` for a number, but the Tcl interface returns a
pointer there::

  Error: clock_report.tcl, 226 can't use non-numeric string as operand of "/"

``make signoff`` therefore ended with an error. Commit 8c3449b sums the
length from the decoded wire instead, and ``make clock_report_final`` at
that commit, on this run's database, met every target at SS, TT and FF.
Run r10 repeats the whole ``make signoff`` at 8c3449b.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - insertion rx / core / cfg at SS (ps)
     - 260.6 / 191.2 / 237.4
     - 252.4 / 187.6 / 223.9
   * - skew rx / core / cfg at SS (ps)
     - 31.1 / 21.8 / 12.0
     - 28.8 / 18.6 / 9.4
   * - setup, func SS, core / rx / cfg (ps)
     - +207.0 / +414.4 / +612.2
     - +212.5 / +420.3 / +617.9
   * - setup, shift SS (ps)
     - +376.5
     - +354.3
   * - hold, func SS / TT / FF (ps)
     - +29.2 / +15.9 / +6.1
     - +29.1 / +15.9 / +4.5
   * - hold, shift and capture SS / TT / FF (ps)
     - +29.1 / +15.9 / +6.1
     - +18.2 / +15.9 / +4.5
   * - worst slew at SS
     - 0.3069 ns (scan enable tree)
     - 0.2715 ns (``_39697_/C``)
   * - worst clock slew at TT
     - 43.63 ps
     - 42.30 ps
   * - cells, cell area
     - 38,569, 5,850.9 um2
     - 38,472, 5,848.4 um2
   * - power, IR drop
     - 50.4 mW, 1.36% (9.54 mV)
     - 50.4 mW, 1.36% (9.54 mV)

Hold at FF fell by 1.6 ps, to +4.5 ps on the deskew lane's write data into
its SRAM, and shift hold at SS by 11 ps on a ``scan_in`` port path. Both
stay positive, and we left them.

.. image:: images/r09_routed.png
   :width: 600
