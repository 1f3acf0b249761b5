Run p: the release 1.2 candidate to the GDS
============================================

Run p is the first full build of the release 1.2 design: the RTL frozen at 7d232e4 (delay lines of alternate
polarity), synthesis mapped against a 600 ps target, the outline derived again from that synthesis
(256.392 x 183.6 um), and the hold margins by path class with the scan chains stitched again by leaf after the tree
(c50ecdc). It was built with ``make final JOBS=8`` in an empty folder from a checkout whose design and flow files
equal commit ab307c3. The tree stage stopped twice on the ungated registers (below) and was started again from the
saved placement, so the run is not one uninterrupted command. The views were written (``make views``) and checked,
and the own checks and a full sign-off run followed (``make -j 2 own-checks signoff-views-run JOBS=8
SIGNOFF_JOBS=8``).

Ungated registers
-----------------

The tree builder left the 90 registers ahead of the root gate 67.5 ps after the mean of all registers, with no chain
of delay buffers above them, and the tree stage stopped::

   Error: cts.tcl, 90 ungated registers: late by 67.5 ps with no delay chain above u_core_reset.sync_q1$_DFF_P_/CLK

The stage now moves their leaves up the tree, one level a round, while that brings them nearer the mean (ab307c3)::

   ungated registers: round 0, 67.5 ps late before, 45.1 ps after
   ungated registers: round 1, 45.1 ps late before, 21.8 ps after
   ungated registers: round 2, 21.8 ps late before, -1.9 ps after
   ungated registers: moved up 3 levels, 2 idle buffers removed, mean 510.0 ps, all registers 511.9 ps

The broken netlist
------------------

Sign-off found the final netlist unequal to the synthesized one, and the bench failed on it at gate level::

   FAIL  equiv   fail registers: 853 of 14649 registers' next states differ from the synthesised netlist:
                 u_bank_array.u_bank2.u_gate.u_icg, u_weight_engine.lanes[0].u_lane.base_apply, ...
                 fail macros: 138 of 1186 macro inputs differ from the synthesised netlist: u_bank_array.u_bank2...
   FAIL  gatesim 11 of 22 items passed: every final/test=... run stops (no transfer for 200000 cycles)

``equiv`` on the saved databases of the run passed on ``3_place.odb`` and failed on ``4_1_cts.odb`` with the same
853 registers, so the tree stage broke it. Comparing the input of every buffer between the two databases showed
repair buffers (``wire*``, ``max_cap*``, ``load_slew*``) whose input had moved from one register's output to another,
for example ``wire10202``: ``u_s1a.line_data[224]`` to ``u_w1.k3_part[15]``. The cause is the new scan order by leaf
(``flow/scripts/scan_order.tcl``). A run of flops on one chain ends where the chain continues through a buffer, and
the script moved the input of that buffer to the new last flop of the run. Where the buffer also drives functional
loads, that rewires the logic. The script now keeps the last flop of each run in its place, so only SI pins are ever
moved. The tree stage of run p was run again from run p's placement with the fixed script (``do-4_1_cts``, 6
threads), and sign-off's ``equiv`` and ``rtl`` on that database passed::

   scan order: 107 runs restitched, 12879 SI pins moved, scan links 76863 um before, 38928 um after
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  rtl          6 of 6 items passed, 774 s

The tree stage's repair put in 1,567 hold buffers there (1,581 in run p). The later stages were not run with the fix.
The probe of equal-named buffers that found the cause is not committed.

Sign-off's ``rtl`` failed with it (4,032 registers and ``axil_rresp[1]`` differ from the RTL over random cycles, as
the wrong state spreads), while every ``synth/`` run of ``gatesim`` passed on the synthesized netlist. Because the
bench fails on the final netlist, the power check and sign-off's ``power`` and ``ir`` could not run, and the
timing figures below are of a netlist with wrong connections in about 300 buffers. They are kept for what they show
about the flow, not as results of the design.

Hold at the input ports
-----------------------

Sign-off missed hold at the section type 6 data inputs in both modes, worst at SS::

   fail hold/func/SS: -0.014497 ns, st6_tdata[0] to u_st6/beat_data[0]$_DFF_P_/D; 9 of 30535 endpoints miss
   fail hold/func/FF: -0.01227 ns, 17 of 30535 endpoints miss

The hold margins by path class were derived at FF only (runs/hold_margins.rst). ``flow/scripts/hold_correlate.tcl``
run on run p at SS (a scratch copy with the slow corner) gives the cause: on the tree's placement estimate the flow
was optimistic at the input ports near the margin by up to 39.9 ps at SS (12 endpoints), against 15.2 ps at FF on
run o. Routed and read per corner, the flow is within 5.3 ps of sign-off at both corners. The input-port margin must
be derived at SS as well, where the capture clock's insertion delay is largest. Hold mending now times both corners,
and the input ports take 39.9 + 3 = 43 ps at SS (``input@slow`` in ``HOLD_CLASS_MARGINS``). Run again on the fixed
tree of run p, it put in 386 buffers instead of 341 (116 endpoints of the input class in its first round instead of
72), and setup stayed at -10.0 ps on the estimate, as before::

   round 0: 395 endpoints within their class margin (input 116 shift_gate 172 gate 90 shift_gates 1 gates 12 sram_input 4), worst hold 8.0 ps
   round 2: 13 endpoints within their class margin (gates 4 input 9), worst hold 8.2 ps
   hold mending buffers: 386

Whether sign-off's hold then passes at SS is not known until the next routed build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run o)
     - run p
   * - synthesized cells
     - 120,459
     - 102,448
   * - placed cells after placement / after the tree / routed (taps, end caps and macros left out)
     - 117,552 / not counted / 131,805
     - 99,959 / 103,543 / 104,339
   * - hold buffers, routed
     - 12,242
     - 2,413
   * - hold buffers on shift paths (one leaf, two leaves of one gate, two gates)
     - 3,219, 6,052, 35
     - 0, 218, 9
   * - hold buffers on functional paths, at input ports, at bank inputs
     - 2,236, 548, 152
     - 1,664, 517, 5
   * - hold buffers after the tree (resizer and mending) / after global routing
     - 10,727 and 568 / 947
     - 1,581 and 341 / 491
   * - inverters at register outputs feeding only register D pins
     - 2,659
     - 918
   * - timing and slew repair buffers, clock-tree buffers
     - 2,893, 1,710
     - 3,546, 1,648
   * - SLVT share of cells
     - 21.5%
     - 9.6%
   * - global route
     - no overflow, 875,820 um (run n)
     - no overflow, 753,899 um; M2 43.5%, M3 33.1%, M4 22.0%
   * - detailed routing, time and peak memory at 12 threads
     - 55:24, 42.1 GiB
     - 54:36, 37.1 GiB, 0 violations
   * - worst setup at SS, TT, FF (sign-off, functional mode)
     - +14.7, +166.3, +232.9 ps
     - +11.2, +163.0, +229.3 ps (wrong netlist)
   * - worst hold at SS, TT, FF (sign-off)
     - +32.0, +24.7, +10.0 ps
     - -14.5, -11.0, -12.3 ps (``st6_tdata`` inputs)

Stage times (GNU time, ``make stage-times``): synthesis 1:40, global placement 7:03, tree 10:42, global routing
10:47, detailed routing 54:36 (37.1 GiB), final report 4:12.

Units against the plan (``scripts/cell_breakdown.py`` on the routed database; logic is registers, their output
inverters and synthesized logic):

.. list-table::
   :header-rows: 1

   * - plan's unit
     - planned
     - release 1.1 logic
     - run p logic
     - run p all cells
   * - SRS input and correlator
     - 4,000
     - 14,077
     - 11,431
     - 12,232
   * - transform pipeline (feed, transform, derotation, averaging)
     - 13,500
     - 47,299
     - 35,395
     - 37,118
   * - section type 6
     - 2,500
     - 3,853
     - 3,542
     - 4,182
   * - bank interface
     - 5,000
     - 1,419
     - 1,265
     - 1,966
   * - MAC array, one lane
     - 7,000
     - 17,483
     - 16,317
     - 16,997
   * - LDL solver
     - 6,000
     - 24,593
     - 22,911
     - 24,044
   * - weight output
     - 1,500
     - 2,170
     - 2,169
     - 2,424
   * - sequencer, power controller, gates, weights-phase control
     - 1,500
     - 2,146
     - 1,959
     - 2,457
   * - AXI4-Lite and register file
     - 2,500
     - 1,433
     - 1,259
     - 2,926
   * - total
     - 43,500
     - 114,473
     - 96,248
     - 104,346

What passed on run p: the own clock targets at both corners, cell targets, output drivers, the four-state reset run,
the scan shift through all 12 chains (1,219 to 1,220 flops), the views check with its correlation and abstract check,
and sign-off's lock, placement, size, structure, design, bench, grid, coverage, crossings, parasitics, electrical,
corners, drc, lvs, macros, clocks, constrained, exceptions, sdc and routing. The verdict was SIGNOFF FAIL with 22
checks passed. ``rebuilt`` failed, as it must while the views of release 1.1 are committed, and ``record`` failed
because runs/signoff.csv holds release 1.1's figures. The views of run p were not committed.

Open after run p: the placed-cell goal (104,339 against 100,000), hold at the input ports at SS, and a full run with
the fixed scan order, followed by release 1.2.

Run p2: the tree stage run again on run p's placement
------------------------------------------------------

Run p2 continued from run p's placement (``3_place.odb``) with the flow of da6e35d: the scan order that keeps each
run's last flop in place (950ba32) and hold mending at both corners with 43 ps at the input ports at SS (43a1661).
The tree stage, global routing, detailed routing (0 violations), the ECO stage and the final stage ran through ORFS's
stage targets in a scratch work folder, so run p2 is no build from an empty folder and is not a release candidate.
Sign-off (``signoff run signoff/yawl_srsce.toml -j 6``, a checkout of da6e35d whose build folder pointed at run p2)
and the own checks (``JOBS=3 sh scripts/own_checks.sh``) were run on its final database:

.. code-block:: text

   SIGNOFF FAIL yawl_srsce (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir; open: slack, rebuilt, record
   FAIL  equiv   6 of 7 items passed: fail pending/*: nothing fails under the pending row yawl_srsce:equiv
   FAIL  rtl     6 of 7 items passed: fail pending/*: nothing fails under the pending row yawl_srsce:rtl
   (gatesim, power and ir the same: every item passed, and only the stale pending row failed)
   OPEN  slack   fail hold/func/FF: -0.003186 ns, st6_tdata[3] to u_st6/beat_data[3]$_DFF_P_/D; 5 of 30535 endpoints miss
   OPEN  record  figures of release 1.1 in runs/signoff.csv
   own checks: 0 errors; MISS size_goals: placed cells 104392 (at most 100000); every other own check passed

So the fixed scan order gives a netlist equal to the synthesized one, and the gate-level bench, the power workload
and the IR drop run on it. Hold at SS passed (+10.2 ps at worst, against -14.5 ps on run p), and hold at FF missed
by 3.2 ps at five section type 6 data inputs (-12.3 ps on run p). ``flow/scripts/hold_correlate.tcl`` at FF against
run p2's sign-off timing, on the tree after mending, after global routing and routed:

.. code-block:: text

   input ports, near the margin     tree estimate   global-route estimate   routed with the flow's SPEF
   count                            137             110                     200
   worst flow less sign-off         25.1 ps         23.9 ps                 5.5 ps

On run o the tree estimate had been 15.2 ps optimistic there, and the margin of 19 ps at FF came from that. Every
other class stayed within its margin's derivation (worst near figures on the tree estimate: shift one leaf 9.1 ps,
one gate 10.1, two gates 7.9, functional 8.2, 8.0 and 8.2, SRAM inputs 13.2 ps). The input ports now take
25.1 + 3 ps, rounded up to 29 ps, at FF (3715560); their setup slack at SS is 190 ps at the section type 6 inputs.

Run p2's figures (sign-off ``report.json`` and the own checks):

.. code-block:: text

   placed cells 104,392, logic cells 96,345, registers 14,634, cell area 14,370 um2, die 47,074 um2, utilisation 57.4%
   hold buffers 2,460: functional between two gates 1,460, input ports 494 (+65 to scan pins), shift between two
     leaves of one gate 218, functional between two leaves 169, functional in one leaf 42, shift between two gates 7,
     bank inputs 5
   setup, functional mode: +14.1 ps SS, +149.2 ps TT, +215.9 ps FF; shift mode: +825.3, +864.6, +884.1 ps
   hold, both modes: +10.2 ps SS, +5.0 ps TT, -3.2 ps FF
   wire 585,603 um, 0 router violations, 0 DRC violations; IR drop 1.65% (11.5 mV, estimate)
   power at TT, own check: full load 25.124 mW (standard cells 22.863 mW, clock 6.020 mW, macros 2.261 mW),
     partial 20.4% and idle 2.3% of full load (estimates: typical-only SRAM views)
   coverage 94.97% lines, 94.73% branches; mutants 26 of 30, control mutants 18 of 20

The full-load standard-cell power of 22.863 mW meets the goal of 23.845 mW (13.7% below release 1.1's 26.495 mW);
the clock's share stayed at 6.0 mW, since the registers did not change.
