Runs
====

Each row is one flow run of the full-size block. Timing is at SS with 5% OCV and 28 ps uncertainty, with ideal
clocks before the clock tree. A record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, settings
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (cells, um2)
     - record
   * - first placement
     - a25ba50, two lanes, stock ABC script
     - detailed placement
     - -386.9 ps
     - -613.4 ns
     - +0.6 ps
     - not routed
     - not run
     - 137,451, 16,531
     - place_a25ba50.rst
   * - b
     - 89283ce, one lane, stock ABC script
     - global placement
     - -193.0 ps
     - -53.8 ns
     - not read
     - not routed
     - not run
     - 102,322 synthesized
     - place_abc_mapping.rst
   * - c
     - 89283ce, one lane, ``ABC_AREA = 1``
     - detailed placement
     - +29.0 ps
     - 0
     - -6.9 ps
     - not routed
     - not run
     - 124,789, 15,680
     - place_abc_mapping.rst
   * - d
     - 89283ce, one lane, ``ABC_AREA = 1``, no SLVT
     - global placement
     - -157.6 ps
     - -6.0 ns
     - not read
     - not routed
     - not run
     - 121,818 synthesized
     - place_abc_mapping.rst
   * - c, clock tree trial
     - 89283ce, stock tree builder, constraints read again after it
     - clock tree, stopped in hold repair
     - -577.5 ps before repair, -338.5 ps during it
     - not read
     - -632.9 ps before repair
     - not routed
     - not run
     - not read
     - cts_trial.rst
   * - e, clock tree
     - 89283ce, gates upsized, fabric tree balanced, SRAM gates moved up
     - clock tree with repair
     - +1.9 ps
     - 0
     - +6.3 ps
     - not routed
     - not run
     - 7,414 hold buffers added
     - route_e.rst
   * - e, global route
     - as above
     - global route with repair
     - +0.9 ps
     - 0
     - +10.0 ps
     - 0 (18.9% used)
     - not run
     - 128,977 without taps
     - route_e.rst
   * - e, routed
     - as above, two detailed-routing iterations
     - GDS
     - -2.556 ns (scan_en, free in the functional mode)
     - not read
     - -28.6 ps at SS, -24.9 ps at FF
     - 3,571 router violations
     - not finished
     - 128,977 without taps and fill
     - route_e.rst, signoff_e.rst
   * - f, clock tree
     - 89283ce, run e's placement; M7 clock-wire estimate, no dummy loads, leaf nets split, ungated chain trimmed,
       SRAM gates at the macro pin, scan port buffers
     - clock tree with repair
     - +11.9 ps
     - 0
     - -29.4 ps (SI pins that the repair left)
     - not routed
     - not run
     - 12,083 hold buffers added
     - route_f.rst
   * - f, global route
     - as above, lockup-latch hold check dropped, M2/M3 derated
     - global route with repair
     - +0.46 ps
     - 0
     - +19.23 ps
     - 0 (20.9% used)
     - not run
     - 1,047 more hold buffers
     - route_f.rst
   * - f, routed
     - as above, all detailed-routing iterations
     - GDS
     - +11.6 ps at SS (sign-off)
     - 0
     - -17.1 ps at SS, -13.3 ps at FF (two scan-input paths)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 136,083 placed, 17,049
     - route_f.rst, signoff_f.rst
   * - g, clock tree
     - 89283ce from an empty build folder; chains by clock gate, leaf buffers cloned and moved to their registers,
       port registers against the mean of all registers, LVT fabric chain, hold mending
     - clock tree with repair and mending
     - +3.9 ps
     - 0
     - +11.5 ps
     - not routed
     - not run
     - 11,090 hold buffers in the database
     - route_g.rst
   * - g, global route
     - as above
     - global route with repair
     - +0.14 ps
     - 0
     - +20.03 ps
     - 0 (20.8% used)
     - not run
     - 468 more hold buffers
     - route_g.rst
   * - g, routed
     - as above, detailed routing at 12 threads
     - GDS, SIGNOFF PASS
     - +7.9 ps at SS (sign-off)
     - 0
     - +9.0 ps at FF, +42.5 ps at SS (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 132,497 placed, 16,787
     - route_g.rst, signoff_g.rst
   * - h, release 1.0
     - 89283ce, flow of commit f086ef5, ``make release`` from a clean checkout into an empty build folder
     - GDS, SIGNOFF PASS with the release bars (after the views of run h were committed)
     - +12.4 ps at SS (sign-off)
     - 0
     - +9.0 ps at FF, +43.1 ps at SS (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 132,497 placed, 16,787
     - release_1.0.rst
   * - i
     - 89283ce, flow of commit 90aa260, ``make signoff`` from a clean checkout
     - global routing (stopped: its tree differed from run h's)
     - not read
     - not read
     - not read
     - not routed
     - not run
     - synthesis and placement equal to run h's
     - rebuild_k.rst
   * - j
     - 89283ce, flow of commit 525c933 (pins and port registers in name order), ``make signoff`` from a clean checkout
     - detailed routing (ended by a machine stop)
     - +3.93 ps after the tree (flow's margins)
     - 0
     - +11.54 ps after the tree
     - 0
     - not run
     - 761 hold mending buffers
     - rebuild_k.rst
   * - k
     - 89283ce, flow of commit 525c933 (checkout cd2d7c7), ``make signoff`` from a clean checkout on a new machine
     - GDS, SIGNOFF FAIL (slew at SS on one net; ``rebuilt`` against run h's views)
     - +11.3 ps at SS (sign-off)
     - 0
     - +9.7 ps at FF, +42.6 ps at SS (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 132,458 placed, 16,784
     - rebuild_k.rst
   * - k, after the ECO stage
     - as above, with the ECO stage of commit 6c46b76 (two threshold-voltage swaps), from the routed database on
     - GDS, SIGNOFF PASS
     - +11.3 ps at SS (sign-off)
     - 0
     - +9.7 ps at FF, +42.6 ps at SS (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 132,458 placed, 16,784
     - rebuild_k.rst
   * - l
     - 89283ce, flow of commit 193e5ba, one ``make signoff`` from a clean checkout into an empty folder
     - GDS, SIGNOFF PASS (``record`` compared with run k's figures); databases and views equal to run k's after its
       ECO stage
     - +11.3 ps at SS (sign-off)
     - 0
     - +9.7 ps at FF, +42.6 ps at SS (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 132,458 placed, 16,784
     - rebuild_k.rst
   * - m, first tree and route
     - 98e4131 (registered weight outputs), flow of a7360a0, stage by stage from an empty folder
     - ECO stage stopped: ``scan_out[2]`` at 405.9 ps of slew at SS (limit 320 ps); the first tree put the head
       register 71 ps after the mean arrival
     - +4.1 ps after the tree (flow)
     - not read
     - mended by the flow
     - 0 router violations
     - not run
     - 132,043 placed after global routing
     - run_m.rst
   * - m
     - 98e4131, flow of 1a8a032 (repeaters on wires over 100 um), from global routing on
     - GDS, SIGNOFF FAIL: ``electrical`` (30 pins over the slew limit at FF, 328.7 ps) and ``rebuilt`` (views of run
       k committed); views committed
     - +14.1 ps at SS (sign-off)
     - 0
     - +6.8 ps at FF, +29.3 ps at SS (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 132,051 placed, 16,758
     - run_m.rst
   * - n
     - 98e4131, flow of 3673c79 (at most 64 loads a net before global routing), one clean ``make final`` and
       ``make views``
     - GDS, ECO SWAP PASS (0 pins over the slew limit at SS and FF); own check missed: latest ``clk`` register
       607.2 ps at SS against the 600 ps insertion bar; views committed
     - not read
     - not read
     - -2.8 ps at FF into bank 6's write data, 3 endpoints (sign-off ``slack`` failed)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - not read
     - run_n.rst
   * - o
     - 98e4131, flow of 9b6e521 (the gate that clocks only the bank gates moved up the tree), ``make final`` and
       ``make views`` from run n's placement inputs
     - GDS, ECO SWAP PASS; own clock targets pass (latest ``clk`` register 592.7 ps at SS); views committed
     - +14.7 ps (sign-off)
     - not read
     - +10.0 ps at FF into bank 1's write data (sign-off ``slack`` passed)
     - 0 router violations
     - not run
     - not read
     - run_o.rst
   * - release 1.1
     - 98e4131, commit 649df10, one ``make release JOBS=8 SIGNOFF_JOBS=8`` from a clean checkout into an empty folder
     - SIGNOFF PASS with the release bars, every own check passing; final DEF and views equal to run o's
     - +14.7 ps (sign-off)
     - not read
     - +10.0 ps at FF (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 131,805 placed, 16,759
     - release_1.1.rst
   * - mapping trials
     - 98e4131 and 7d232e4, ABC targets of 500, 600 and 800 ps, stock speed script
     - global placement
     - +23.5 ps (500), +10.8 ps (600), -117.1 ps (800), -368.2 ps (speed)
     - 0, 0, -10.7 ns, -86.0 ns
     - not read
     - not routed
     - not run
     - 108,271, 104,475, 101,633, 102,060 synthesized
     - synth_mapping.rst
   * - p
     - 7d232e4, flow of ab307c3 (mapping against 600 ps, new outline, hold margins by class, scan order by leaf),
       ``make final JOBS=8`` with the tree stage started again twice
     - GDS; own checks and sign-off run; final netlist wrong (scan order moved buffer inputs), ``equiv`` and
       ``gatesim`` failed
     - +11.2 ps (sign-off, wrong netlist)
     - not read
     - -14.5 ps at SS, -12.3 ps at FF at the section type 6 inputs (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 104,339 placed, 2,413 hold buffers
     - run_p.rst
   * - p2
     - 7d232e4, flow of da6e35d (fixed scan order, hold mending at both corners, inputs 43 ps at SS); run p's
       placement, later stages by ORFS's stage targets in a scratch folder
     - GDS; sign-off and own checks run; equiv, rtl, gatesim, power and ir pass
     - +14.1 ps (sign-off)
     - not read
     - +10.2 ps at SS, -3.2 ps at FF at five section type 6 inputs (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 104,392 placed, 2,460 hold buffers
     - run_p.rst (Run p2)
   * - q
     - 7d232e4, flow of 3715560 (input ports at 29 ps at FF); ``make signoff`` from an empty folder, stopped once in
       the tree stage and gone on from the saved placement
     - GDS, views, own checks and sign-off (27 passed; slack failed)
     - +11.5 ps (sign-off)
     - not read
     - -4.8 ps at FF at three section type 6 inputs (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 104,434 placed, 2,509 hold buffers
     - run_q.rst
   * - q2
     - run q with the ECO stage's hold swaps (fc1a877), ECO and final stages run again on a copy of run q's folder
     - GDS, views; sign-off's slack, equiv, electrical and clocks pass
     - +11.5 ps (sign-off)
     - not read
     - +1.6 ps at FF, +10.9 ps at TT, +19.3 ps at SS (sign-off)
     - 0 router violations
     - as run q
     - 104,434 placed, 2,509 hold buffers, 11 cells swapped
     - run_q.rst (Run q2)
   * - release 1.2
     - 1a6e6fa (RTL 7d232e4), ``make release JOBS=8 SIGNOFF_JOBS=8`` from a clean checkout into an empty folder
     - GDS, views and their checks, own checks, SIGNOFF PASS with the release bars (30 passed), final DEF equal to
       run q2's
     - +11.5 ps (sign-off)
     - not read
     - +1.6 ps at FF, +10.9 ps at TT, +19.3 ps at SS (sign-off)
     - 0 router violations
     - pass (sign-off drc and lvs)
     - 104,434 placed, 2,509 hold buffers
     - release_1.2.rst
   * - r1
     - 646b02d (first version of the collision mends), ``make signoff JOBS=8`` from an empty folder
     - detailed placement; stopped
     - -144.3 ps (placement, ``wgt_ready`` to the job counters)
     - -7.7 ns
     - -35.0 ps
     - not routed
     - not run
     - not read
     - run_r.rst
   * - r, release 1.3
     - 5cface4 (collision mends), ``make signoff JOBS=8 SIGNOFF_JOBS=8`` from an empty folder, views committed
       (5d2250f), then ``signoff run --release`` on its build
     - GDS, views and their checks, own checks, SIGNOFF PASS with the release bars (30 passed)
     - +15.7 ps (sign-off)
     - not read
     - +3.5 ps at FF, +9.0 ps at TT, +13.6 ps at SS (sign-off)
     - 1 in the router's report (M2 spacing, not in the kit deck's markers)
     - pass (sign-off drc and lvs)
     - 104,675 placed, 2,839 hold buffers
     - run_r.rst

Runs b, c and d ran side by side at four threads each. The mutants are recorded in mutants.rst. Where the cells of
release 1.1 sit, by unit and by class, is recorded in cells_1.1.rst (``scripts/cell_breakdown.py`` on run o's routed
database, and synthesis with every module as its own level).

RTL freeze
----------

The RTL is frozen at commit 89283ce, the RTL of run e. The results of run e call for no RTL change: the wake
path and every other setup path close after repair at global route, the power ratios measured on the clock-tree
database (3.1% idle, 20.2% partial) lie well inside their limits, and the scan chains of the routed database shift
through. What remains open is physical (the clock tree's balance after routing, the
routing violations) and is worked in the flow. The freeze fixes the die at 265.572 x 192.24 um (core 261.252 x
187.92 um). From here on an RTL change needs a reason from a report, a review or a failing test, written here with it.

RTL freeze of release 1.2
-------------------------

The RTL of release 1.2 is frozen at commit 7d232e4, which stores every step of the transform's delay lines in
alternate polarity (reviewed first, doc/design_review.rst, rows D1 to D3). Its synthesis with the mapping against a
600 ps target (a5550e1) gives 102,448 cells and 23,954 um2 of cells and macros, from which the outline is derived
again at 53%: die 256.392 x 183.6 um, core 252.072 x 179.28 um (doc/plan.rst, Floorplan). The unit benches, the
top-level bench, its coverage (94.97% of lines, 94.73% of branches, as in release 1.1) and the mutants (26 of 30 and
18 of 20 caught, the same survivors) pass on it. As before, an RTL change from here needs a reason from a report, a
review or a failing test, written here with it.

RTL change of release 1.3
-------------------------

Three collisions at the ports failed against doc/interface.rst on the RTL of 777fd28: a section type 6 section cut by
the timeout or an abort, an ``ABORT`` against the last weight beat, and AXI4-Lite requests withdrawn by a fabric
reset. The RTL was changed at their causes (646b02d, then 5cface4 for the timing of the abort), with a bench test for
each that fails on 777fd28 and passes on 5cface4 (collisions.rst). The RTL is frozen again at 5cface4.
