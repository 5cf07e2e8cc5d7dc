Runs r11 and r12: the FIFO's fill hold after the four-state finding
===================================================================

Cause
-----

The four-state check built its control vector in 22 bits from 24, so
``out_valid`` and ``out_sof`` were never looked at, and its passes in runs
r05 to r10 said nothing about them. Commit e8893a7 widens the vector,
reads every register after reset, and fills the SRAMs with random words at
time 0, since no reset clears them. The check then failed on the frozen
RTL::

  FOUR-STATE FAIL at 141500 ps: control output unknown after reset: out_valid=x out_sof=x ...

The FIFO's write side started a few cycles after the rx reset ended,
while the first lane word needs 12 cycles (``P``) to reach it. The words
written in between come from lane pipeline registers that no reset clears.
In Icarus they are unknown, the framer's search on them makes
``confirming`` unknown, and that state keeps the unknown for good. In
silicon these words are leftovers from before the reset and do no harm
beyond one wasted search, but the core did see them.

Fix
---

Commit 965de5c holds the FIFO's write side for 16 rx cycles after the rx
reset (``fill_count`` in the top). The four-state check passes, and its runs
with a reset pin floating or the SRAMs unknown are each caught. The same
commit sets the test-mode bench (``tb/test_mode_tb.sv``) among the sign-off's
benches, which catches the lane 7 write-enable mutant.

r11 and r12
-----------

``make signoff SIGNOFF_ARGS=--record`` at commit 965de5c (r11) in a second
checkout failed one check::

  FAIL  crossings    24 of 25 items passed
  synchroniser/u_fifo.rd_gray[*]_reg ... logic between stage 1 and
  u_fifo.g_pointer_sync[0].u_rd_gray.stable_reg takes fill_count[4]_reg
  (a clear or an enable goes under gated_by)

The write side's hold clears the rx copy of the read pointer, and that hold
now takes the fill counter's top bit. Commit bc93569 lists the bit under
``gated_by``, and ``signoff run --only crossings`` on r11's database then
passed. Commit cace59f bounds the four-state check's register reads, which
had waited for the 600 s time-out in the run with ``cfg_rst_n`` floating,
since an unknown ``cfg_clk_out`` has no edges.

r12 is ``make signoff SIGNOFF_ARGS=--record`` at commit cace59f in the main
checkout, from an empty build folder.
The build took 23 s for synthesis, 98 s for the tree, 78 s for global
routing (no overflow) and 1,499 s for detailed routing, which ended with 0
violations. Every figure of r12 equals r11's, and the project's clock
reports of the two runs are byte for byte the same.

::

  SIGNOFF PASS bantayan_dsk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  clock_report SS: all targets met
  clock_report TT: all targets met
  clock_report FF: all targets met
  SCAN PASS: 16 chains, 39813 bits compared
  pass  resets: FOUR-STATE PASS: control outputs known for 2000 core cycles after reset, and every register reads known
  pass  undriven_cfg_rst_n: caught (FOUR-STATE FAIL at 41500 ps: AXI ready and valid in reset are 00x0x, not 0)
  views trial SS: pass
  views trial FF: pass

The controllers' pulse simulation passed for all three domains and three
seeds and caught its wrong pulse count, and ``make signoff`` ended without
error. The routed rx trunk, from the clock report::

  rx trunk rx_domain_clk: lane row middle at x 74.1 um, non-default rule CTS_NDR_4, routed M3 0.1, M4 0.6, M5 0.6, M6 73.5, M7 40.3 um
    clkbuf_regs_2_          BUFx24_ASAP7_75t_SL  x 82.2 y 41.6 um, +8.9 um from the middle pass
    clkbuf_0_rx_domain_clk  BUFx24_ASAP7_75t_SL  x 80.2 y 41.3 um, +6.9 um from the middle pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r12
   * - setup, func SS, core / rx / cfg
     - +212.5 / +420.3 / +617.9 ps
     - +199.8 / +425.8 / +624.3 ps
   * - setup, shift SS
     - +354.3 ps
     - +352.2 ps
   * - hold, func SS / TT / FF
     - +29.1 / +15.9 / +4.5 ps
     - +28.4 / +14.5 / +5.0 ps
   * - hold, shift and capture SS / TT / FF
     - +18.2 / +15.9 / +4.5 ps
     - +23.4 / +14.5 / +5.0 ps
   * - worst slew at SS
     - 0.2715 ns
     - 0.2727 ns (``_42444_/B``, limit 0.32)
   * - worst clock slew at TT
     - 42.30 ps
     - 38.86 ps (limit 60)
   * - insertion rx / core / cfg at SS
     - 252.4 / 187.6 / 223.9 ps
     - 251.2 / 186.2 / 224.1 ps
   * - skew rx / core / cfg at SS
     - 28.8 / 18.6 / 9.4 ps
     - 30.8 / 17.7 / 10.1 ps
   * - cells, SLVT share, utilization
     - 38,472, 1.5%, 62.6%
     - 38,532, 1.5% (580 cells), 62.7%
   * - power on the workload, IR drop
     - 50.36 mW, 1.36%
     - 50.33 mW, 1.36% (9.54 mV on VDD), 1.11% on VSS
   * - coverage, both benches
     - 98.45% / 97.30%
     - 99.32% / 98.85% (582 of 586 lines, 259 of 262 branches)
   * - mutants, both benches
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - views trial, largest difference
     - 10.2 ps
     - 10.4 ps (framer outputs, hold at SS)
   * - DRC, LVS, routing
     - 0 beyond the stock rules, pass, 0
     - 0 beyond the stock rules, pass, 0

Synthesis gave one cell fewer than in r10 (33,065), and the routed design
has 60 more. Setup on the core clock is 12.7 ps below r10's, on the path
from ``u_framer.in_frame_reg`` to the descrambler's mask. The worst hold at
FF is on the deskew lane's SRAM write data
(``u_rx.u_dsk_frontend.packed_word[3]_reg`` to ``wdata_in[3]``).

Not checked here: the test-mode bench does not run on the netlists, and no
chip-level run has used the views.

.. image:: images/r12_routed.png
   :width: 600

.. image:: images/r12_clock.png
   :width: 600
