Run r03: first full pass to GDS and sign-off in every mode
==========================================================

This run took the placed design of r02, with the scan chains stitched,
through the clock tree, hold repair, global and detailed routing, fill and
GDS (commit 53d4be4, ``flow/cts.tcl`` to ``flow/final.tcl`` and the GDS rule
of the Makefile, 8 threads), and then ran the whole sign-off command on it
in all three modes (``signoff run signoff/bantayan_dsk.toml``, 8 cores, 24
minutes). The constraints were those of commit 5603bbd.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - clock tree and repair
     - insertion rx 256, core 188, cfg 233 ps at SS; hold met at SS and FF
       in func
     - 208 s
   * - global route
     - no overflow (M2 43%, M3 42%, M7 0.5%)
     - 265 s
   * - detailed route
     - 14,432 violations after the first pass, 0 after four iterations
     - 58 min
   * - final and GDS
     - 37,910 cells (about 5,000 hold buffers), 62.2% utilization
     - 185 s and 17 s

After routing, with extracted parasitics and without OCV derates, the
project's clock report gives:

.. list-table::
   :header-rows: 1

   * - domain
     - insertion SS / TT / FF (ps)
     - skew SS / TT / FF (ps)
     - limit
   * - ``rx_clk``
     - 245 / 200 / 179
     - 41 / 39 / 39
     - 350, 80
   * - ``core_clk``
     - 183 / 145 / 125
     - 35 / 32 / 31
     - 350, 80
   * - ``cfg_clk``
     - 226 / 176 / 152
     - 15 / 12 / 12
     - 420, 80

SLVT cells are 569 of 37,910 (1.5%, limit 35%). The insertion stage tables
are in the specification.

Sign-off
--------

22 checks passed, and lock, design, bench, coverage, mutants, gatesim,
equiv, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners and parasitics among them. Power on the workload is
50.3 mW, 34.0 mW of it in the SRAMs with the 2 mW each that the
specification adds; the static drop is 1.36% (9.5 mV) with the block fed
at its M8 straps. DRC found no marker outside the 15 rules that stock
blocks break too (17,670 markers, on 36 of 162 windows).

Seven checks failed::

  FAIL  slack   setup/func/SS: -1.1809 ns, u_framer.u_descrambler.mask[103]_reg/QN to scan_out[13]
                hold/shift/SS: -0.35722 ns, scan_in[1] to u_rx.u_correlator.sample[4][60]_reg/SI; 163 endpoints
                hold/func/FF: -0.000982 ns, s_axi_wdata[16] to u_regs.write_data[16]_reg/D
  FAIL  electrical  slew/func/SS: 24 pins over; worst _55114_/SE 0.4686 ns (at most 0.32)
                port_buffers: 75 ports meet logic with no buffer or pad between
  FAIL  clocks  tree/func: core_clk drives 6 registers with no tree between; rx_clk drives 5
                slew/func/TT: 90.4 ps (at most 60), u_occ_rx.double_pulse_reg/CLK
  FAIL  sdc     input_delay/shift: scan_in[*]: [-0.08925, 1.911] ns against the mean clock arrival
  FAIL  constrained  crossings/func: scan_clk to rx_clk: no bound on the paths to ...SI
  FAIL  rtl     20 of 7367 registers' next states differ: u_rx.u_dsk_framer.stamp[1][0] ...
  ERROR record  runs/signoff.csv has no row for bantayan_dsk

Diagnosis
---------

* Every functional clock meets setup and hold in func at SS and FF except
  one AXI input at FF by 1 ps. The forwarded clock takes the other corner's
  latency when both corners are loaded, so the flow's hold repair did not
  see it.
* The large setup misses are scan data: the scan ports carried a 2,000 ps
  delay against ``scan_clk`` and the 1,000 ps crossing bound on top. The
  constraints now bound ``scan_in`` and ``scan_out`` in func and capture by
  3,000 ps, time them in shift against the mean arrival of each chain's
  shift clock, and bound the functional inputs in shift.
* Shift hold was never repaired: the flow repairs with the func constraints
  alone, and ``scan_in`` arrives about 300 ps before the first flop's clock.
* The scan enable reaches the clock gates split after placement without a
  buffer tree, and no input or clock port has its own buffer.
* ``core_clk`` and ``rx_clk`` drive the controllers' own registers straight
  from the port, and ``scan_clk`` has no tree (90 ps of slew at TT).
  Sign-off's clock skew of 228 ps counts those port-side registers; the
  project's report leaves them out.
* The ``rtl`` check matched the deskew framer's ``stamp`` array by name.
  Synthesis flattens the unpacked array, so three registers are paired with
  the wrong RTL bits. ``equiv`` between the synthesized and final netlists
  passed.

The misses stand in ``signoff/pending`` with these figures. Fixing them
needs an ECO on the routed database (port buffers, the scan-enable tree,
shift hold, the AXI input) and a change of the framer's array to a packed
one, which the ``rtl`` report gives the reason for.

.. image:: images/r03_routed.png
   :width: 100%
