Design review
=============

The plan was reviewed before design work against the requirements alone:
once for ordinary operation, once for limits, errors and mode changes, and
once against the budgets. A second pass over the plan added DR-11 to DR-15,
and the closure of the routed design found DR-16 to DR-19. The plan of
release 1.1, the lane bit order as a functional ECO, was reviewed the same
way against the released design's documents and RTL and gave DR-20 to
DR-24. The plan of release 1.2, spare cells for metal-only fixes, was
reviewed against the requirements and the 1.1 documents, scripts and run
records and gave DR-S1 to DR-S5. Four defects of the 1.1 design, found
after its sign-off, are DR-25 to DR-28. They are mended in ``rtl/``, and the
design is laid out anew from it as release 1.1.1.
Each row gives the failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their plusargs, as the sign-off command names them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The deskew lane arrives first and lane 4 3,000 bits later. With a
       fixed deskew delay of 2,048 bits the freeze comes before lane 4's copy
       arrives, no search matches, and the delay would be negative.
     - ``D`` is a register (0 to 4,095, reset 2,048) and places the window at
       ``D - 4095 <= o_k <= D``; the lane delay is ``D - o_k``. A lane that
       no search finds stays unlocked, is searched again and raises
       ``search_failed``.
     - ``test=skew_early``, ``test=skew_late``
   * - DR-2
     - medium
     - A 64-bit sample fits only 4,033 alignments in a frozen 4,096-bit
       line, and word packing loses up to 63 more. A lane 2,000 bits early
       never matches.
     - The frozen window keeps the packer's partial word and the words
       beyond the ring, so all 4,096 delays are tested. The specification
       gives the exact ranges.
     - ``test=skew_early``, ``test=skew_late`` (lanes at
       ``d = 0`` and ``d = 4095`` and at every packer phase)
   * - DR-3
     - high
     - The deskew framer locks soon after reset, before a line holds a full
       ring. The frozen window holds stale words, and every retry fails the
       same way.
     - A sample arms the freeze only when 64 words have been written since
       the last reset or unfreeze.
     - ``test=reset_lock``
   * - DR-4
     - medium
     - A lane locks at a delay of 3,948 bits. For 61 words after the
       unfreeze the realigner reads words from before the freeze, the
       monitor sees mismatches and drops the lock for ever.
     - The monitor of a lane starts 320 cycles after its unfreeze.
     - ``test=reset_lock`` (a lane at ``d = 4095`` stays locked)
   * - DR-5
     - medium
     - An error burst on the deskew lane alone makes every data lane
       mismatch, all lanes are searched again, and the output stops for
       about 2,700 cycles.
     - A frame in which every monitored lane mismatches, or in which the
       deskew framer is out of lock, counts against no lane.
     - ``test=dsk_burst``
   * - DR-6
     - medium
     - A core reset alone resets the divider, so ``cfg_clk`` stops, the
       registers cannot be read and a ready may stay high.
     - The divider's toggle register is reset only while both the core and
       cfg resets are low. Reads during a core or rx reset give the values
       in the register table.
     - ``test=resets``, ``test=registers``
   * - DR-7
     - medium
     - After an even number of writes the request toggle is back at 0, so
       an rx reset clears the rx copy and no new request is seen. A cfg
       reset in mid-handshake can latch a mix of old and reset bits.
     - Each domain's reset is carried into the cfg domain, and the whole
       configuration is sent again after an rx or cfg reset ends.
     - ``test=resets``, ``test=registers``
   * - DR-8
     - medium
     - The SRAMs were budgeted at 2 mW each, but their Liberty gives about
       3.9 mW each with both port clocks running, and sign-off adds 2 mW.
     - Each SRAM port clock is gated to the cycles that use it, and the grid
       is designed for the Liberty's power plus 2 mW per macro.
     - power and ir checks of the full sign-off run (run r14: 50.3 mW, 1.36% drop)
   * - DR-9
     - none
     - The chip's own grid drop adds to the block's.
     - No change to the limit of 3% per rail, which the requirements give to
       this flat block. The supply pins are full-length straps, and the
       integration notes give the measured drop.
     - ir check of the full sign-off run (run r14); integration notes
   * - DR-10
     - medium
     - The rx tree fed from the east end of a 145 um lane row estimates at
       340 to 380 ps against 350 ps, and the cfg tree at 380 to 440 ps
       against 420 ps.
     - Controller cells and clock buffers may be SLVT, the rx trunk runs to
       root buffers at the middle of the lane row with double spacing, the
       upper tree is routed on M6 and M7 (M7 runs north and south in this
       kit, so the trunk's east-west run is on M6), and the registers sit in
       the north-east near the core root.
     - ``scripts/clock_report.tcl`` after the tree and after routing, with
       its check of the trunk's ends (run r14: rx 252 ps, cfg 224 ps at SS)
   * - DR-11
     - high
     - All ten lanes restart with new skews while the deskew lane stays
       locked. Every lane mismatches in every frame, which was read as a
       deskew-lane fault for ever, so the block never searches again. A
       return of ``D`` to its reset value has the same effect.
     - Thirty-two fault frames in a row, a change of ``D`` or a write of
       ``CONTROL.restart`` unlock all lanes and search them again
       (``global_search``).
     - ``test=monitor_global``
   * - DR-12
     - medium
     - In capture the cfg gate passed every other core pulse, so the cfg
       logic received at most one pulse and no cfg path was tested at speed.
     - The divider sits ahead of the controllers, and the cfg domain has its
       own controller, which gives one or two pulses 2 ns apart.
     - controller pulse simulation (``make occ-sim``)
   * - DR-13
     - medium
     - A joint core and cfg reset stops ``cfg_clk``. The AXI outputs had
       synchronous resets, so ``awready`` stayed high through the reset and
       an address was taken and lost after it.
     - The AXI ready and valid registers are cleared asynchronously by the
       cfg reset synchronizer.
     - ``test=resets``, ``test=registers``
   * - DR-14
     - medium
     - An asynchronously asserted reset reached synchronous-reset registers
       inside their setup window, so live outputs such as ``out_valid``
       could go metastable while the decoder kept sampling them.
     - Each synchronizer is followed by two plain registers, and the
       synchronous resets are taken from the second.
     - ``test=resets``; ``tests/four_state/run.sh``; the crossings check (scheme ``reset`` in func)
   * - DR-15
     - medium
     - The time order of the bits within a 16-bit lane word was not stated.
       A SerDes that puts the earliest bit on bit 0 would reverse every
       deskew word, and the framer would never lock.
     - Bit 0 is the earliest bit of every lane word. The integration notes
       ask the chip team to confirm this against the SerDes.
     - every bench run drives bit 0 first
   * - DR-16
     - medium
     - The specification fixes ``P`` = 12 rx cycles from a lane pin to the
       FIFO write, beyond the lane's delay, but no test measured it. One more
       register on one lane is absorbed by the deskew search, which then
       reads that lane's delay 16 bits short, and one more register on every
       lane changes no check at all.
     - The bench measures ``P`` on every lane at ``d`` = 0, at ``d`` = 4,095
       and at offsets with every packer phase, and the goal
       ``bench_max_pin_to_fifo_cycles`` (at most 14) reads it.
     - ``test=framer``; planted faults ``extra_lane_stage`` and
       ``extra_east_stage``
   * - DR-17
     - high
     - ``scan_en`` was held by case analysis in every mode and so timed in
       none. On the database of run r14 it reached shallow scan flops before
       ``scan_clk`` did (SE hold -263.5 ps at SS and -185.8 ps at FF), and
       the core controller's synchronizer 895 ps after the pin at SS,
       against a bound of 500 ps.
     - Shift holds the fast gates' enables instead of ``scan_en``, bounds
       ``scan_en`` to every scan clock and to each synchronizer, and an
       eight-cell delay chain feeds every ``scan_en`` load except the three
       synchronizers.
     - shift timing at SS and FF of run r15;
       ``scripts/scan_enable_report.py``
   * - DR-18
     - medium
     - The controllers' pulses were simulated on the RTL with cell models
       alone. A clock gate without its latch, tried on the netlist, gave a
       pulse of 374 ps in place of 724 ps, which only a gate-level
       simulation with delays shows.
     - No design change. The controllers are simulated on the routed
       netlist with SDF at SS and FF.
     - ``tests/occ/netlist.py``
   * - DR-19
     - low
     - In test mode the reset synchronizers are bypassed. With ``core_rst_n``
       and ``cfg_rst_n`` low together, ``cfg_clk`` stops and the cfg
       registers keep their power-up values (``DSK_DELAY`` read 0xfef on the
       netlist).
     - The integration notes require the test program never to hold both
       resets low together in test mode.
     - ``test=capture_frames`` on the RTL and the routed netlist
   * - DR-20
     - high
     - The ECO starts from the 1.0 final database, in which every empty site
       holds a filler. The first select beside lane 0's capture registers
       has no legal site, and deleting fillers removes 1.0 instances that
       the frozen check keeps.
     - The ECO script removes the fillers first and fills again after
       routing. The frozen check excepts the fillers with that reason, and
       the cell goals leave them out.
     - the ECO's placement (no 1.0 cell moved, 272 cells legalized within
       8 um); the ``frozen`` check of the ECO sign-off
   * - DR-21
     - medium
     - The new bit of ``u_cfg_to_rx.held`` joins a bank behind a clock gate
       from synthesis. Hung on the nearest leaf buffer it would reload on
       every cfg edge, so the set would not be stable while rx takes it,
       and equivalence would fail on its next state.
     - Each new register takes the clock net of a register of its own bank.
     - the ``equiv`` and ``crossings`` checks of the ECO sign-off; the
       bench's change of ``bit_order`` in mid-traffic
   * - DR-22
     - medium
     - About 220 cells were planned. The kit has no mux cell, so the 176
       selects need both select polarities and buffers, and clearing the 70
       per-lane count registers and the deskew framer's 30 flat
       synchronous-reset registers would need a gate each.
     - A budget of 300 to 350 cells. The framer only has its lock held off,
       and one count of 64 write slots holds it after a change, in place of
       clearing each lane's count.
     - the ECO sign-off's goals on cells added and moved
   * - DR-23
     - medium
     - Routing only the changed nets repeats run r04, which stopped with
       DRT-1231 beside the FIFO, and the new cells land in the densest rows,
       beside the capture registers and the SRAM pins.
     - Every signal and clock wire is routed again along new guides, as in
       the 1.0 ECO stage.
     - the ECO's detailed route; the ``routing`` and ``drc`` checks of the
       ECO sign-off
   * - DR-24
     - low
     - ``make eco`` already names the 1.0 hold ECO stage, and the plan had
       ``make signoff`` sign off 1.0 alone, while every level and ECO must be
       rebuilt by it.
     - The ECO has its own target (``bit_order``), scripts
       (``eco/bit_order/``) and build folder (``build/bit_order``).
       ``make signoff`` signs off 1.0, then builds the ECO and signs it off
       with its own configuration.
     - ``make signoff`` giving ``SIGNOFF PASS`` for both configurations
   * - DR-25
     - high
     - The descrambler used the time reverse of the G.709 scrambling
       sequence, so every bit after frame byte 7 of a standard stream came
       out wrong. The model and the bench's frames carried the same
       sequence, so the bench could not see it.
     - The sequence of ITU-T G.709, clause 11.2, in the specification with
       its first bytes, the RTL and the model.
     - ``test=descrambler`` (the bench's own scrambler) and the model check
   * - DR-26
     - high
     - A restart, change of ``D`` or of bit order taken on the edge on which
       the search control served a held lane started a search on a line
       that the same edge unfroze, and the lane locked at a wrong delay.
     - A lane that the edge aborts is not served, and a result locks a lane
       only in its search state.
     - ``test=search_abort``
   * - DR-27
     - medium
     - A cfg reset during an rx reset let reads show the status from before
       both resets, and the power-up content of the cfg registers, kept
       while a joint core and cfg reset stops the cfg clock, reached the rx
       domain as a configuration set and raised ``global_search``.
     - The rx side takes the cfg reset from the cfg ready register, cleared
       from the pin, and the status crossing sees the rx reset through a
       chain cleared from the rx reset pin, with nothing reset by a cfg
       reset.
     - ``test=reset_status``
   * - DR-28
     - medium
     - Lanes that never match took every search turn from the healthy
       lanes above them, since the lowest held lane was served first.
     - The held lanes are served in turn from the lane after the one served
       last.
     - ``test=dead_lanes``
   * - DR-S1
     - high
     - 1.1 signed off at +9.1 ps of FF hold against a +9 ps goal. The spare
       clock pins and scan hops need a full reroute, which took up to
       1.3 ps back in run r21, and hold buffers placed after the last route
       stay unrouted. About 450 spares and 160 to 200 hold buffers also
       exceed a goal of 500 cells.
     - Every wire is routed again, the sessions on the extracted wires
       repair hold on every net to 10.5 ps in each mode, and everything is
       routed once more. The goal on cells added is 750.
     - the hold goals and the ``routing`` check of the 1.2 sign-off; run
       r25 routed clean but ended at +8.5 ps, and a last hold session on
       the routed database is planned
   * - DR-S2
     - medium
     - With one cluster per SRAM channel, a lane 0 band register at
       (13.5, 60) um lies 46 um from its cluster. One 25 um disk covers
       about 42 um of the 78.6 um column beside an SRAM pair.
     - Clusters on a lattice of at most 35 um pitch over each domain's
       registers, moved onto a register where the lattice point lies on a
       macro, with a cluster added for any register left out of reach.
     - ``scripts/spare_distance.py`` on the 1.2 database (run r25: worst
       20.37 um) and its planted fault ``spare_cluster_removed``
   * - DR-S3
     - medium
     - A spare flop behind a spare clock gate with its enable tied low has
       no clock in the functional mode, and a later fix that ties the
       enable high would be timed first at sign-off.
     - Spare flops sit on an ungated leaf net of their domain with D tied
       low. The spare clock gate takes the same net, with both enables low
       and its output open.
     - the timing checks of the 1.2 sign-off in func, shift and capture,
       which time every spare flop in run r25
   * - DR-S4
     - medium
     - ``make signoff`` for 1.0 and 1.1 took 216 minutes (run r24), and a
       third build of the same kind brings it to about 300. Sign-offs beside
       builds at 8 threads each oversubscribe the machine.
     - A budget of 5 hours. Each sign-off runs beside the next build at
       6 threads, the build at 8.
     - the wall time of the clean-checkout release run
   * - DR-S5
     - low
     - The spare flops lengthen the chains, and the cfg chain sets the
       block's shift length.
     - The integration notes give the new chain lengths and the shift
       length.
     - the scan shift check on the 1.2 database, which failed in run r25
       on chain 15, where a spare took a tied-low scan enable
