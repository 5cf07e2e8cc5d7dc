Run table
=========

Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and 3% setup
uncertainty. Before the clock tree the clocks are ideal, so hold is not yet
judged. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / rx / cfg (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`r01_first_synthesis`
     - b745646 with ``CORR_OFFSETS`` 16
     - detailed placement
     - +306.9 / +593.4 / +687.6
     - 0
     - not judged
     - not run
     - not run
     - 30,740
     - 4,888
   * - :doc:`r02_offsets_32`
     - bf9a472
     - detailed placement
     - +338.6 / +443.3 / +695.3
     - 0
     - not judged
     - not run
     - not run
     - 32,306
     - 5,095
   * - :doc:`r03_first_full_pass`
     - 53d4be4
     - GDS and full sign-off
     - +284 / +439 / +607 in func; -1181 on scan ports
     - -31,800 on scan paths, 0 on functional clocks
     - -357 in shift; -1 at FF in func
     - 0
     - 0 (router and deck)
     - 37,910
     - 5,777
   * - :doc:`r04_eco_attempt`
     - not committed as a stage
     - ECO, stopped in detailed route
     - as r03
     - as r03
     - shift +10.0 in the ECO session
     - 0
     - stopped (DRT-1231)
     - 38,300 in the session
     - not measured
   * - :doc:`r05_port_buffers_and_hold`
     - 4812f9d
     - GDS and full sign-off, from a clean build
     - +200.6 / +403.1 / +593.8
     - 0
     - func +4.6 at FF; shift -70 at FF (149 endpoints)
     - 0
     - 0 (router and deck)
     - 38,294
     - 5,805
   * - :doc:`r06_shift_hold`
     - 5fe3e37
     - GDS and full sign-off, rebuilt from global route
     - +207.5 / +402.5 / +589.7
     - 0
     - +3.7 at FF in every mode
     - 0
     - 0 (router and deck)
     - 38,590
     - 5,835
   * - :doc:`r07_slew_margins`
     - 1f62886
     - GDS and full sign-off, from a clean build: SIGNOFF PASS
     - +198.5 / +415.7 / +615.6
     - 0
     - +6.8 at FF in every mode
     - 0
     - 0 (router and deck)
     - 38,574
     - 5,851
   * - :doc:`r08_views_and_bench`
     - 56c6c41
     - GDS and full sign-off, from a clean build: SIGNOFF PASS
     - +207.0 / +414.4 / +612.2
     - 0
     - +6.1 at FF in every mode
     - 0
     - 0 (router and deck)
     - 38,569
     - 5,851
   * - :doc:`r09_clock_layers`
     - 4fa0154
     - GDS and full sign-off, from a clean build: SIGNOFF PASS, the
       project's clock report stopped on a script error
     - +212.5 / +420.3 / +617.9
     - 0
     - +4.5 at FF in every mode
     - 0
     - 0 (router and deck)
     - 38,472
     - 5,848
   * - :doc:`r10_trunk_report`
     - 8c3449b
     - GDS and full sign-off, from a clean build: SIGNOFF PASS, every own
       check passed
     - +212.5 / +420.3 / +617.9
     - 0
     - +4.5 at FF in every mode
     - 0
     - 0 (router and deck)
     - 38,472
     - 5,848
   * - :doc:`r12_fifo_fill_hold` (r11)
     - 965de5c
     - GDS and full sign-off, from a clean build: SIGNOFF FAIL on
       crossings alone, every own check passed
     - +199.8 / +425.8 / +624.3
     - 0
     - +5.0 at FF in every mode
     - 0
     - 0 (router and deck)
     - 38,532
     - 5,856
   * - :doc:`r12_fifo_fill_hold`
     - cace59f
     - GDS and full sign-off, from a clean build: SIGNOFF PASS, every own
       check passed
     - +199.8 / +425.8 / +624.3
     - 0
     - +5.0 at FF in every mode
     - 0
     - 0 (router and deck)
     - 38,532
     - 5,856
   * - :doc:`r13_hold_margin_trial`
     - fc7bf6c with ``hold_margin`` 15
     - GDS and full sign-off, from a clean build: SIGNOFF PASS, views
       trial failed at SS; not taken
     - +208.8 / +433.1 / +599.1
     - 0
     - +9.0 at FF in every mode
     - 0
     - 0 (router and deck)
     - 40,863
     - 6,093
   * - :doc:`r14_hold_eco`
     - 1338a7a
     - GDS and full sign-off, from a clean build, with the hold ECO on the
       routed design: SIGNOFF PASS, every own check passed
     - +201.8 / +422.9 / +621.6
     - 0
     - +8.3 at FF in every mode
     - 0
     - 0 (router and deck)
     - 38,665
     - 5,869
   * - :doc:`r16_release`, r15
     - db10662
     - GDS and full sign-off, from a clean build, with the hold ECO in
       every mode: SIGNOFF FAIL on ``sdc``, ``crossings`` (``scan_en``
       newly timed in shift), ``rebuilt`` and ``goals`` (older views and
       bench)
     - +204.0 / +424.4 / +624.9
     - 0
     - +9.1 at FF in every mode
     - 0
     - 0 (router and deck)
     - 39,053
     - 5,912
   * - :doc:`r16_release`, r16
     - 4dfae1b
     - GDS and full sign-off with ``--release``, from a clean build;
       layout byte for byte r15's
     - +204.0 / +424.4 / +624.9
     - 0
     - +9.1 at FF in every mode
     - 0
     - 0 (router and deck)
     - 39,053
     - 5,912
   * - :doc:`r16_release`, r17
     - 74e398a
     - full sign-off with ``--release`` on r16's build, no stage rebuilt
     - +204.0 / +424.4 / +624.9
     - 0
     - +9.1 at FF in every mode
     - 0
     - 0 (router and deck)
     - 39,053
     - 5,912
   * - :doc:`r19_release`, r18
     - 6eccef2
     - stopped in global placement when the bench change of cbb94f9 was
       ready; no result
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r19_release`, r19
     - cbb94f9
     - GDS and full sign-off with ``--release``, from a clean build on a new
       machine, sign-off command 1.6d; SIGNOFF PASS, mutant 91 caught;
       netlists, SPEF, GDS and views byte for byte r16's
     - +204.0 / +424.4 / +624.9
     - 0
     - +9.1 at FF in every mode
     - 0
     - 0 (router and deck)
     - 39,053
     - 5,912
   * - :doc:`r19_release`, r20
     - ff69bdf
     - full sign-off with ``--release`` on r19's build, no stage rebuilt;
       SIGNOFF PASS, own checks pass
     - +204.0 / +424.4 / +624.9
     - 0
     - +9.1 at FF in every mode
     - 0
     - 0 (router and deck)
     - 39,053
     - 5,912
   * - :doc:`r21_bit_order`, r21
     - d6f0888, 7854fef
     - release 1.1 ECO on r19's database to GDS (344 cells added, 0
       moved), sign-off of the ECO configuration; SIGNOFF FAIL: FF hold
       goal, one fault entry, no record rows, no committed views
     - +197.6 / +426.2 / +629.8
     - 0
     - +8.7 at FF
     - 0
     - 0 (router and deck)
     - 39,397
     - 5,955
   * - :doc:`r21_bit_order`, r22
     - 7854fef, a81a119
     - ECO's routed hold sessions at 10.5 ps on r21's routed database
       (434 cells added, 0 moved), sign-off with ``--record`` and the own
       checks; 30 passed, ``rebuilt`` failed on r21's views
     - +198.1 / +422.9 / +627.7
     - 0
     - +9.1 at FF
     - 0
     - 0 (router and deck)
     - 39,487
     - 5,964
   * - :doc:`r21_bit_order`, r23
     - e1c8935
     - ``make signoff-checks`` with ``--release`` in a clean checkout on
       copies of r19's and r22's builds, no stage rebuilt; SIGNOFF PASS for
       1.0 and 1.1, own checks pass on both
     - +198.1 / +422.9 / +627.7
     - 0
     - +9.1 at FF
     - 0
     - 0 (router and deck)
     - 39,487
     - 5,964
   * - :doc:`r21_bit_order`, r24
     - 1b90aa1
     - ``make signoff`` with ``--release`` in a clean checkout from an
       empty build folder: 1.0 to GDS and the ECO on it to GDS; SIGNOFF
       PASS for 1.0 and 1.1, own checks pass on both; netlists, SPEF, GDS
       and views byte for byte r19's and r22's
     - +198.1 / +422.9 / +627.7
     - 0
     - +9.1 at FF
     - 0
     - 0 (router and deck)
     - 39,487
     - 5,964
   * - :doc:`r25_spares`
     - 360252a, bench of 3ca7a70
     - 1.0 and 1.1 from an empty build folder, byte for byte r19's and
       r22's, 1.1 signed off again with the sweep bench (SIGNOFF PASS);
       1.2 spare ECO to GDS, SIGNOFF FAIL (equiv, slew, FF hold, scan
       fault) and scan shift failing on chain 15
     - +196.6 / +427.9 / +635.6
     - 0
     - +8.5 at FF
     - 0
     - 0 (router and deck)
     - 39,989
     - 6,029
   * - :doc:`r28_release_1_1_1` (r27)
     - e6a9e29 to 59af5e7, mended ``rtl/`` with the bit order setting
     - release 1.1.1 from an empty build folder to views; sign-off
       FAIL on the die area alone (14,738 um2); 1.2 spare ECO trial on
       its database, hold -0.89 ps at FF after the final reroute
     - +244.7 / +327.1 / +589.7
     - 0
     - +9.6 at FF
     - 0
     - 0 (router and deck)
     - 39,213
     - 5,929
   * - :doc:`r28_release_1_1_1`
     - 5a69965, floorplan at 53.2%
     - release 1.1.1 from an empty build folder to views, SIGNOFF PASS
       (30 passed) and every own check
     - +288.7 / +269.7 / +588.6
     - 0
     - +9.5 at FF
     - 0
     - 0 (router and deck)
     - 39,144
     - 5,924
