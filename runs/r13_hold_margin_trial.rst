Run r13: a wider hold margin, tried and not taken
================================================

The block's worst hold slack at FF is +5.0 ps in r12, on the deskew lane's
SRAM write data (``u_rx.u_dsk_frontend.packed_word[3]_reg`` to
``wdata_in[3]``). A chip that times the block flat tends to read hold inside
a block a few ps worse than the block alone, so we tried to widen it.

r13 is ``make signoff SIGNOFF_ARGS=--record`` at commit fc7bf6c with one
setting changed in a second checkout: ``hold_margin`` 15 ps instead of 10 in
``flow/settings.tcl``, which the tree stage's and the four hold sessions'
repairs use. The second checkout has no lock to compare with.

::

  SIGNOFF PASS bantayan_dsk: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  framer_outputs  hold        143.3      155.7      12.3 FAIL
  views trial SS: FAIL, 1 of 8 over

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (margin 10 ps)
     - r13 (margin 15 ps)
   * - hold, func SS / TT / FF
     - +28.4 / +14.5 / +5.0 ps
     - +34.6 / +21.0 / +9.0 ps
   * - setup, func SS
     - +199.8 ps
     - +208.8 ps
   * - hold buffers from the tree stage's repair
     - 4,484
     - 6,828
   * - cells, cell area, utilization
     - 38,532, 5,855.9 um2, 62.7%
     - 40,863, 6,093.3 um2, 64.4%
   * - power on the workload
     - 50.33 mW
     - 50.52 mW
   * - views trial, framer outputs hold at SS, flat / model
     - 143.0 / 153.4 ps (10.4 apart)
     - 143.3 / 155.7 ps (12.3 apart, over the 12 ps tolerance)

The extra 5 ps of margin added 2,344 delay cells in the tree stage's repair
alone, and moved the worst path at FF by only 4.0 ps. The hold sessions
had ended at +15.0 ps at FF on the global-route parasitics, so
the worst hold at FF fell by 6 ps between global routing and sign-off, as
it fell by 5 ps in r12. The views trial
then failed at SS by 0.3 ps.
We keep r12's margin of 10 ps, and the integration notes give the block's
worst hold at FF and where it lies. A targeted repair of the SRAM input
pins alone was not tried.

.. image:: images/r13_routed.png
   :width: 600
