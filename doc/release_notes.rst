Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of Bantayan-DSK to the chip team. It is
tagged ``v1.0``. The design and its flow are those of commit 4dfae1b. Commit
74e398a adds the documents and run records of run r16 and one line of the
``scan_en`` report, and the commits after it up to the tag change only
documents and run records.

It contains:

* the RTL of the block (``rtl/``), frozen at commit bf9a472 apart from the two
  changes that the README gives,
* the constraints of the three modes (``constraints/``) and the flow that
  builds the design from RTL to GDS (``flow/``, ``scripts/``, ``Makefile``),
* the bench, its reference model and the project's own checks (``tb/``,
  ``model/``, ``tests/``),
* the hand-off views (``views/``): abstract LEF, timing models at SS, TT and
  FF, the constraints of each mode and of a top around a model, and the
  SHA-256 of the routed netlists, the SPEF and the GDS, which ``make views``
  rebuilds byte for byte,
* the documents (``doc/``) and the run records (``runs/``).

Sign-off
--------

We signed it off with run r16, ``make signoff SIGNOFF_ARGS=--release`` from
an empty build folder at commit 4dfae1b. The sign-off command ran with its
release bars and gave ``SIGNOFF PASS``, and every check of the project that
``make signoff`` runs after it passed. Run r16's layout is byte for byte
that of run r15 (commit db10662), which ``runs/signoff.csv`` records. Run
r17, ``make signoff-checks SIGNOFF_ARGS=--release`` at commit 74e398a on
r16's build, in which ``make`` rebuilt no stage, passed in the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - run r16
   * - setup at SS, core / rx / cfg
     - +204.0 / +424.4 / +624.9 ps
   * - worst setup in shift, SS
     - +94.5 ps
   * - hold at FF, every mode
     - +9.1 ps
   * - die and core
     - 176.904 x 82.89 um (14,663.6 um2), core 172.6 x 78.6 um
   * - cells, synthesized and routed
     - 33,065 and 39,053
   * - utilization, floorplan and routed
     - 53.0% and 63.1%
   * - insertion rx / core / cfg at SS
     - 254 / 187 / 222 ps
   * - skew rx / core / cfg at SS
     - 32 / 19 / 10 ps
   * - power on the workload, IR drop
     - 50.4 mW, 1.36%
   * - latency from a lane pin to the FIFO
     - 12 rx cycles on every lane
   * - output duty, lock at 16 offsets
     - 87.35%, 3,086 rx cycles
   * - coverage of lines and branches, the design's bench alone
     - 98.46% and 97.33%
   * - mutants, the design's bench alone
     - 28 of 30, and 19 of 20 in control

Closed in this release
----------------------

* ``scan_en`` is timed in shift, against three fast cycles to every scan flop
  and half a cycle to each controller's synchronizer, at SS and FF. An
  eight-cell delay chain feeds every ``scan_en`` load except the three
  synchronizers, and ``scripts/scan_enable_report.py`` records the arrivals.
* Hold is repaired after routing in each mode's own session (func, shift and
  capture), on the extracted design.
* The bench measures the latency from the pins to the FIFO on every lane.
* The configuration latency is specified, and ``test=registers`` checks it,
  which catches mutant 93.
* The framer's ``found_held`` survivor is proven to change no output.
* The controllers are simulated on the routed netlist with SDF at SS and FF,
  and the test-mode bench checks its outputs on the RTL and on the routed
  netlist.
* Each of the project's own checks has a planted fault, which the sign-off
  command runs.
* The worst paths of each clock and mode are on record in ``runs/``.
* The hand-off views are committed and rebuilt exactly, and the integration
  notes give the chip team the pin map, clock latencies, port budgets, tester
  protocol, power figures and views.

Open
----

* Mutant 91 survives. It inverts the reset value of the rx-reset
  synchronizer inside ``cfg_to_rx`` and holds back the resend after a cfg
  reset by one cfg cycle. The rx side then takes the set one edge later,
  which the synchronizer that carries the cfg reset may also do in silicon,
  so the specification's configuration latency allows both, and no test
  against it can catch the mutant. We have no proof that the mutant's outputs
  are always among those that the design can give.
* No chip-level run has used the views.
* The lane bit order of the SerDes is still to be confirmed (see
  :doc:`integration`, Line side).
* The netlists, the SPEF and the GDS stay build products, since the
  statement of work keeps them out of the repository. ``views/`` holds their
  checksums, and ``make views`` rebuilds them.
* The kit has no antenna rules, no layout for the register-file SRAMs and
  only typical views for them, so antennas are not checked, and the SRAMs'
  timing at SS and FF and their power are estimates.
