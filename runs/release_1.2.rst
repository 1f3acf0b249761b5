Release 1.2
===========

Release 1.2 of ``yawl_srsce`` is commit 1a6e6fa, built by one command from a clean checkout into an empty build
folder and signed off with the release bars in the same invocation:

.. code-block:: text

   git clone <repository> && cd <checkout> && git checkout 1a6e6fa     # build/ a link to an empty folder
   make release JOBS=8 SIGNOFF_JOBS=8

Nothing was repeated, resumed or done by hand. The machine had 15 cores and 47.2 GiB. The command began at 07:46:55 UTC; the GDS was written at 09:20:48, the sign-off run ended SIGNOFF PASS and the own checks' power run ended by 09:58:45, when the command ended with exit status 0: 2 h 11 min 50 s in all (GNU time; peak resident set 37.0 GiB, in detailed routing).

Against release 1.1 (runs/release_1.1.rst, commit 649df10) the design has the RTL of its freeze at 7d232e4 (delay
lines of alternate polarity, doc/design_review.rst D1 to D3), synthesis mapped against a 600 ps target
(runs/synth_mapping.rst), the outline derived again at 53% (die 256.392 x 183.6 um), hold margins by path class with
the scan chains stitched again by leaf (runs/hold_margins.rst), hold mending at both corners, and hold swaps in the
ECO stage (runs/run_q.rst). The committed views of 1a6e6fa were written from run q2 (runs/run_q.rst). The release run rebuilt them equal to the byte (sign-off's ``rebuilt``: LEF and both timing models), and its 6_final.def equals run q2's, so the release run repeats run q2, and runs/route_q.png is its layout.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS yawl_srsce: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` says ``"verdict": "PASS"`` and ``"release": true``, with nothing left out of the run. Every check
passed in both modes at SS, TT and FF: lock, rebuilt, placement, size, structure, design, bench, crossings, coverage,
grid, equiv, lvs, electrical, parasitics, slack, corners, macros, exceptions, clocks, constrained, sdc, power,
gatesim, ir, routing, drc, mutants, rtl, goals and record (runs/signoff.csv from runs q and q2, 24 of 24 figures
within 2%). Not applicable: frozen, antenna (the kit has no antenna rules), levels and faults. The pending list held
one row, the project's own ``size_goals``, which is no sign-off check. What sign-off left out or estimated is printed
in its notes as in release 1.1: DRC on a sample of windows, LVS traced to the cells' pins, the gate-level comparison
with ``scan_en`` at 0, and SRAM timing, power and IR drop from typical-only views. Mutants: 26 of 30 and 18 of 20
caught, the same survivors as release 1.1 (runs/mutants.rst); coverage 94.97% of lines and 94.73% of branches.

Own checks
----------

``JOBS=8 sh scripts/own_checks.sh`` on the release's 6_final, beside the views and the sign-off run (0 errors):

.. code-block:: text

   pass   clock_targets_slow: 5 items
   pass   clock_targets_fast: 5 items
   pass   clock_targets negative run: limits of zero fail
   pass   cell_targets: SLVT share 9.5% (9968 of 104416 cells), at most 25%; flops behind a clock gate 99.9% (14626 of 14646)
   MISS   size_goals: FAIL  placed cells 104434 (at most 100000)
   pass   size_goals negative run: a limit of one cell fails
   pass   port_drivers: output ports: 201 LOGIC=8 REGISTER=193
   pass   fourstate_reset: run without reset failed as it should
   pass   scan_shift: 12 chains, 1219 to 1220 flops, 2504 shift cycles
   done   power: POWER PASS idle 2.3%, partial 20.4% of full load, full-load standard cells 22.865 mW
   pass   power_full_goal negative run: a bar of 0.001 mW fails
   own checks: 0 errors

Every own check passed except the placed-cell goal, which the script wrote to tb/pending, as the committed row
already stood. Power at TT on the routed database with the bench's activity (SRAM power rests on the typical-only
views and is an estimate, glitch power is left out): full load 25.126 mW (standard cells 22.865 mW, clock 6.020 mW
of it, macros 2.261 mW), partial load 5.131 mW (20.4% of full load, limit 40%), idle 1.810 mW, of which standard
cells 0.521 mW (2.3% of the full load's standard-cell power, limit 12%).

The clock targets of our own: the latest ``clk`` register sees the edge at 550.2 ps at SS (bar 600 ps; mean 502.7
ps) and 334.0 ps at FF. Sign-off's port registers from the mean: 46.6 ps at SS, 33.1 ps at TT, 26.7 ps at FF for
``clk`` (431 registers, limit 47.05 ps; farthest ``u_srs_input/tail_beat[23]``), 9.4, 7.4 and 6.4 ps for
``fabric_clk`` (86); clock slew at TT 46.5 ps (limit 60 ps). Outputs: worst setup +58.7 ps at SS (``st6_tready``).

Views and their checks
----------------------

``make views-check`` in the release run: VIEWS CHECK PASS, and the copy that names a missing pin failed. The
timing models against flat timing at the two-instance top (bar 6 ps), worst model-less-flat difference: SS setup
+3.4 ps (``rst_n``), hold +5.5 ps (``scan_out[9]``); FF setup +1.8 ps, hold +3.0 ps. VIEWS CORRELATE PASS at both
corners, and the copy with 100 ps taken off ``wgt_ready``'s setup failed (+78.2 ps). ABSTRACT CHECK PASS, and the
copy with ``scan_out[0]`` moved failed. ``rebuilt`` passed.

Goals of release 1.2
--------------------

.. list-table::
   :header-rows: 1

   * - goal (doc/plan.rst, Goals of release 1.2)
     - release 1.1
     - release 1.2
     - verdict
   * - placed cells at most 100,000
     - 131,805
     - 104,434
     - missed, listed in tb/pending as ``size_goals``
   * - hold buffers at most 6,121 (half of release 1.1's)
     - 12,242
     - 2,509
     - met
   * - standard-cell power at full load at TT at most 23.845 mW (10% under release 1.1)
     - 26.495 mW
     - 22.865 mW
     - met
   * - die at most 47,074 um2
     - 51,054 um2
     - 47,074 um2
     - met (sign-off ``goals``)
   * - CI within 20 minutes, by CI's own print
     - 2,481 s (last run before the job)
     - 855 s (CI run of da6e35d)
     - met
   * - detailed routing's peak memory, recorded
     - 42.1 GiB
     - 37.0 GiB
     - recorded

The placed-cell goal was missed after three attempts, each at a measured cause: mapping against the clock (120,459
to 104,475 synthesized cells), delay lines of alternate polarity (2,027 fewer cells), and hold margins by class with
the scan order by leaf (12,242 to 2,509 hold buffers). The remaining gap of 4,434 cells lies in the arithmetic: the
multipliers on 4-bit slices of the MAC lane (16,997 cells against the plan's 7,000) and of the solver (24,059 against
6,000). The estimate-phase and weights-phase multipliers never run at the same time, so sharing them is the next
saving to examine; it is an RTL change and was not made in this release.

Where the hold buffers went, by class, against the derived margins (doc/plan.rst, Hold margins): the margins after
the tree are 9 ps for shift paths in one leaf, 13 ps between two leaves of one gate, 9 ps between two gates, 8 ps for
functional paths in one leaf, 11 ps between leaves or gates, 19 ps at SRAM inputs, 29 ps at the input ports at FF and
43 ps at SS, 8 ps at scan inputs and crossings, and 20 ps at gate enables and outputs; the resizer repairs every path
to 8 ps after the tree and after global routing, and the ECO stage takes routed endpoints to 9 ps by swaps.

Before and after
----------------

Written by ``python3 scripts/release_compare.py`` on the release 1.1 build (649df10) and this one, with
``scripts/cell_breakdown.py`` on release 1.1's 6_final.odb for its cells. Hold buffers by the script's path classes;
taps and end caps are not placed cells in the goal's count.

Units against the plan (logic: registers, inverters at register outputs and synthesized logic)

.. list-table::
   :header-rows: 1

   * - plan's unit
     - planned
     - release 1.1, logic
     - release 1.1, all cells
     - release 1.2, logic
     - release 1.2, all cells
   * - SRS input and correlator
     - 4,000
     - 14,077
     - 15,375
     - 11,431
     - 12,233
   * - transform pipeline (feed, transform, derotation, averaging)
     - 13,500
     - 47,299
     - 54,178
     - 35,395
     - 37,116
   * - section type 6
     - 2,500
     - 3,853
     - 4,733
     - 3,542
     - 4,244
   * - bank interface
     - 5,000
     - 1,419
     - 1,937
     - 1,265
     - 1,966
   * - MAC array, one lane
     - 7,000
     - 17,483
     - 19,000
     - 16,317
     - 16,993
   * - LDL solver
     - 6,000
     - 24,593
     - 27,657
     - 22,911
     - 24,059
   * - weight output
     - 1,500
     - 2,170
     - 2,800
     - 2,169
     - 2,424
   * - sequencer, power controller, gates, weights-phase control
     - 1,500
     - 2,146
     - 3,299
     - 1,959
     - 2,460
   * - AXI4-Lite and register file
     - 2,500
     - 1,433
     - 2,834
     - 1,259
     - 2,946
   * - total
     - 43,500
     - 114,473
     - 131,813
     - 96,248
     - 104,441


Cells and area by unit (all cells, standard cells and macros)

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1, cells
     - area, um2
     - release 1.2, cells
     - area, um2
   * - correlator
     - 15,375
     - 1824.5
     - 12,233
     - 1514.7
   * - feed
     - 2,233
     - 347.2
     - 1,566
     - 297.3
   * - transform
     - 39,936
     - 5124.5
     - 25,951
     - 3961.5
   * - derotation
     - 4,116
     - 523.3
     - 3,272
     - 444.4
   * - averaging
     - 7,893
     - 1075.8
     - 6,327
     - 942.9
   * - st6
     - 4,733
     - 591.3
     - 4,244
     - 547.1
   * - banks
     - 1,937
     - 11438.2
     - 1,966
     - 11423.8
   * - lane
     - 19,000
     - 2438.5
     - 16,993
     - 2261.1
   * - weight_control
     - 1,116
     - 163.1
     - 954
     - 149.7
   * - solver
     - 27,657
     - 3653.7
     - 24,059
     - 3338.7
   * - weight_output
     - 2,800
     - 354.3
     - 2,424
     - 326.2
   * - sequencer
     - 2,183
     - 284.8
     - 1,506
     - 226.0
   * - axil
     - 2,834
     - 350.5
     - 2,946
     - 350.6
   * - unattributed
     - 2
     - 0.5
     - 3
     - 0.7
   * - taps
     - 6,397
     - 186.5
     - 6,173
     - 180.0


Cells and area by class

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1, cells
     - area, um2
     - release 1.2, cells
     - area, um2
   * - registers
     - 14,635
     - 5333.9
     - 14,636
     - 5334.1
   * - inverters at register outputs
     - 8,130
     - 360.9
     - 6,996
     - 310.1
   * - logic
     - 91,710
     - 9428.0
     - 74,619
     - 7753.5
   * - clock gates
     - 101
     - 30.9
     - 101
     - 30.9
   * - clock tree buffers and inverters
     - 1,710
     - 386.5
     - 1,648
     - 382.6
   * - timing and slew repair buffers
     - 2,893
     - 297.9
     - 3,545
     - 351.6
   * - port buffers
     - 366
     - 27.3
     - 362
     - 26.9
   * - tie cells
     - 18
     - 0.8
     - 18
     - 0.8
   * - hold buffers
     - 12,242
     - 892.4
     - 2,509
     - 182.9
   * - tap cells
     - 6,397
     - 186.5
     - 6,173
     - 180.0
   * - macros
     - 10
     - 11411.4
     - 10
     - 11411.4


Hold buffers by path class

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
   * - functional, two gates, through logic
     - 1,439
     - 1,443
   * - input ports, functional
     - 497
     - 556
   * - shift, two leaves of one gate
     - 6,052
     - 218
   * - functional, two leaves of one gate
     - 0
     - 168
   * - input ports, to scan pins
     - 51
     - 65
   * - functional, one leaf, through logic
     - 242
     - 46
   * - shift, two gates
     - 35
     - 7
   * - bank (macro) inputs, through logic
     - 152
     - 5
   * - functional, two leaves of one gate, through logic
     - 553
     - 1
   * - shift, one leaf
     - 3,219
     - 0
   * - functional, two gates
     - 2
     - 0
   * - total
     - 12,242
     - 2,509


Sign-off, power and clock figures

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - sign-off verdict
     - PASS, release bars
     - PASS, release bars
   * - placed cells, logic cells, registers
     - 131,805, 114,576, 14,634
     - 104,434, 96,345, 14,634
   * - synthesized cells
     - 120,449
     - 102,438
   * - standard-cell area, macro area
     - 16,759 um2, 11,411 um2
     - 14,373 um2, 11,411 um2
   * - die (width x height), core utilization
     - 51,054 um2 (265.572 x 192.24 um), 57.8%
     - 47,074 um2 (256.392 x 183.6 um), 57.5%
   * - worst setup, functional mode (SS, TT, FF)
     - +14.7 ps, +166.3 ps, +232.9 ps
     - +11.5 ps, +153.3 ps, +219.6 ps
   * - worst hold, functional mode (SS, TT, FF)
     - +32.0 ps, +24.7 ps, +10.0 ps
     - +19.3 ps, +10.9 ps, +1.6 ps
   * - worst setup, shift mode (SS, TT, FF)
     - +888.2 ps, +906.5 ps, +915.9 ps
     - +838.5 ps, +872.5 ps, +889.9 ps
   * - worst hold, shift mode (SS, TT, FF)
     - +32.0 ps, +24.7 ps, +10.0 ps
     - +19.3 ps, +10.9 ps, +1.6 ps
   * - power at full load, own check at TT (total, standard cells, clock, macros)
     - 28.756, 26.495, 6.019, 2.261 mW
     - 25.126, 22.865, 6.020, 2.261 mW
   * - partial load (total, share of full load)
     - 5.756 mW, 20.0%
     - 5.131 mW, 20.4%
   * - idle (standard cells, share of full load's standard cells)
     - 0.769 mW, 2.9%
     - 0.521 mW, 2.3%
   * - sign-off power on its workload, of it clock
     - 41.59 mW, 6.02 mW
     - 37.96 mW, 6.02 mW
   * - static IR drop, worst rail
     - 1.66% (11.6 mV)
     - 1.65% (11.5 mV)
   * - port registers from the mean, sign-off (worst corner)
     - 33.3 ps
     - 46.6 ps
   * - insertion, latest clk register, own check (SS, FF)
     - 592.7 ps, 363.6 ps
     - 550.2 ps, 334.0 ps
   * - clock slew at TT, sign-off
     - 30.9 ps
     - 46.5 ps
   * - wire length, vias
     - 671,819 um, 1,202,784
     - 585,657 um, 1,009,578
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 94.97%, 94.72%
     - 94.97%, 94.73%


Time and peak memory by flow step (GNU time of each ORFS step)

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1
     - release 1.2
   * - synthesis
     - 1:58, 0.9 GiB
     - 1:53, 0.9 GiB
   * - floorplan
     - 1:00, 1.2 GiB
     - 0:55, 1.2 GiB
   * - global placement
     - 6:52, 2.2 GiB
     - 7:00, 2.1 GiB
   * - resizing and detailed placement
     - 2:13, 1.4 GiB
     - 2:09, 1.4 GiB
   * - clock tree with its repair
     - 11:36, 2.9 GiB
     - 8:34, 2.5 GiB
   * - global routing with repair
     - 13:06, 4.2 GiB
     - 9:21, 3.6 GiB
   * - detailed routing
     - 55:24, 42.1 GiB
     - 51:09, 37.0 GiB
   * - fill, GDS
     - 0:47, 1.2 GiB
     - 0:42, 1.2 GiB
   * - final report (extraction)
     - 4:46, 4.5 GiB
     - 4:26, 3.9 GiB


The tree stage, global routing and detailed routing were faster than in release 1.1 (8:34, 9:21 and 51:09 against
11:36, 13:06 and 55:24), with 21% fewer placed cells; detailed routing ran at 12 threads and peaked at 37.0 GiB
against 42.1.
