Run r10: the whole sign-off again, with the trunk report fixed
=============================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 8c3449b, which differs
from r09 only in ``scripts/clock_report.tcl``. The flow's inputs are those
of r09, and this run repeats it from an empty build folder so that one
``make signoff`` passes the command and every own check together.

The build matched r09. The tree stage mirrored the same 14,226 instances,
the four hold sessions ended at the same slacks, every item of the sign-off
report has the same text as in r09, and the project's clock reports at SS,
TT and FF are byte for byte those of ``make clock_report_final`` on r09's
database. Detailed routing took 1,491 s.

::

  SIGNOFF PASS bantayan_dsk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  clock_report SS: all targets met
  clock_report TT: all targets met
  clock_report FF: all targets met
  SCAN PASS: 16 chains, 39798 bits compared
  pass  resets: FOUR-STATE PASS: control outputs known for 2000 core cycles after reset
  views trial SS: pass
  views trial FF: pass

The controllers' pulse simulation passed for all three domains and three
seeds, and caught its deliberately wrong pulse count. ``make signoff``
ended without error.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
   * - setup, func SS, core / rx / cfg
     - +212.5 / +420.3 / +617.9 ps
   * - setup, shift SS
     - +354.3 ps
   * - hold, func SS / TT / FF
     - +29.1 / +15.9 / +4.5 ps
   * - hold, shift and capture SS / TT / FF
     - +18.2 / +15.9 / +4.5 ps
   * - worst slew at SS
     - 0.2715 ns (``_39697_/C``, limit 0.32)
   * - worst clock slew at TT
     - 42.30 ps (limit 60)
   * - insertion rx / core / cfg at SS
     - 252.4 / 187.6 / 223.9 ps
   * - skew rx / core / cfg at SS
     - 28.8 / 18.6 / 9.4 ps
   * - SLVT share, utilization
     - 1.5% (580 of 38,472 cells), 62.6%
   * - power on the workload, IR drop
     - 50.36 mW, 1.36% (9.54 mV on VDD), 1.11% on VSS
   * - coverage, mutants
     - 98.45% of lines, 97.30% of branches; 28 of 30 and 18 of 20
   * - DRC, LVS, routing
     - 0 beyond the stock rules, pass, 0 violations

The worst slew no longer sits on the scan enable tree. An OpenSTA session
on this run's database at SS, with the test pins free and the extracted
parasitics, read 0.244 ns as the tree's worst pin
(``u_rx.u_realigner.g_lane[9].chunk_previous[11]_reg/SE``), against
0.307 ns in r08. That session is not part of the flow.

The views trial printed the same slacks as in r09, the largest
difference between model and flat timing being 10.2 ps (framer outputs, hold at SS).

The layout picture below is that of r09, and the second picture shows the
routed clock nets, M6 in red, M7 in blue and lower layers pale, over the
SRAM row. The rx trunk leaves the controller at the east end of the row,
runs west on M6 along the south edge and turns north on M7 to the root
buffers near the row's middle.

.. image:: images/r10_routed.png
   :width: 600

.. image:: images/r10_clock.png
   :width: 600
