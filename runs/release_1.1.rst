Release 1.1
===========

Release 1.1 of ``yawl_srsce`` is commit 649df10, built by one command from a clean checkout into an empty build
folder and signed off with the release bars in the same invocation:

.. code-block:: text

   git clone <repository> && cd <checkout> && git checkout 649df10     # build/ a link to an empty folder
   make release JOBS=8 SIGNOFF_JOBS=8

Nothing was repeated, resumed or done by hand. The machine had 15 cores and 47.2 GiB. The command began at 19:32
UTC; the GDS was written at 21:19, the views and their check were done and the sign-off run ended at 22:02, and the
own checks' power run ended last (below). Against release 1.0 (runs/release_1.0.rst) the design has the registered
weight outputs (98e4131; doc/interface.rst, Output drivers), the fanout limit before global routing (3673c79), the
tree stage's step for the gate that clocks only the bank gates (9b6e521; runs/run_o.rst), and the views checks
against flat timing and against the GDS.

The committed views of 649df10 were written from run o, an earlier build of the same design and flow
(runs/run_o.rst). The release run rebuilt them equal to the byte (LEF and both timing models), and its 6_final.def
equals run o's, so the release run repeats run o.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS yawl_srsce: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` says ``"verdict": "PASS"`` and ``"release": true``, with nothing left out of the run, and the pending
list stayed empty. Every check passed in both modes at SS, TT and FF: lock, rebuilt, placement, size, structure,
design, bench, coverage, crossings, equiv, grid, parasitics, electrical, slack, corners, lvs, macros, exceptions,
clocks, constrained, sdc, power, gatesim, ir, routing, mutants, drc, rtl, goals and record. Not applicable: frozen
(nothing is frozen), antenna (the kit has no antenna rules), levels (no hardened sub-block) and faults (none listed).
``record`` compared the figures with runs/signoff.csv (run m's) and passed; the file was not rewritten.

Sign-off figures: 131,805 placed cells (114,576 logic cells, 14,634 registers), cell area 16,759 um2, die 51,054 um2
(265.572 x 192.24 um), 671,819 um of wire, 0 router violations, 0 DRC violations; power 41.59 mW on sign-off's
full-load workload at TT; static IR drop 1.66% on VSS (11.6 mV) and 1.05% on VDD (7.36 mV); line and branch
coverage 95.0% and 94.7%; mutants 26 of 30 and 18 of 20 control mutants caught. Power and IR drop rest on the
typical-only SRAM views and are estimates.

Worst slack of each mode and corner
-----------------------------------

From sign-off's ``slack`` check (``report.json``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - path
     - hold
     - path
   * - func SS
     - +14.7 ps
     - ``u_solver.ir[9]`` to ``u_solver.op_b[16]`` (outputs +95.7 ps, ``st6_tready``)
     - +32.0 ps
     - ``srs_tlast`` to ``u_srs_input.held_beat[32]`` (outputs +93.0 ps)
   * - func TT
     - +166.3 ps
     - ``wgt_ready`` to ``u_output.head[9]``
     - +24.7 ps
     - ``st6_tdata[53]`` to ``u_st6.beat_data[53]``
   * - func FF
     - +232.9 ps
     - ``st6_tvalid`` to ``u_st6.stream_reg``
     - +10.0 ps
     - ``u_average.est_data[11]`` to bank 1 ``wd_in[11]`` (outputs +44.1 ps, ``axil_rdata[26]``)
   * - shift SS
     - +888.2 ps
     - ``rst_n`` to its synchronizer
     - +32.0 ps
     - as func SS
   * - shift TT
     - +906.5 ps
     - ``rst_n`` to its synchronizer
     - +24.7 ps
     - as func TT
   * - shift FF
     - +915.9 ps
     - ``rst_n`` to its synchronizer
     - +10.0 ps
     - as func FF

Clocks
------

Sign-off's ``clocks`` check: clock slew at TT 30.9 ps at worst (limit 60 ps, 0 of 14,635 pins over), 14,645 clock
pins in both modes. Port registers from the mean arrival over all registers (limit 47.05 ps for ``clk``):

.. code-block:: text

   corner   clk mean   clk port registers (432)   fabric_clk port registers (85)
   SS       488.7 ps   33.3 ps                    11.3 ps
   TT       366.8 ps   25.6 ps                     8.0 ps
   FF       298.2 ps   21.9 ps                     6.1 ps

The farthest ``clk`` port register is ``u_weight_engine/u_output.head[142]`` at every corner. The project's own clock
check: the latest ``clk`` register sees the edge at 592.7 ps at SS (bar 600 ps; mean 522.0 ps, earliest 382.1 ps) and
363.6 ps at FF; ``fabric_clk`` 570.3 ps at SS. The estimate banks' clock pins are at 544.0 to 580.6 ps at SS (run o,
whose routed database the release repeats; run n: up to 607.2 ps). The tree stage added 568 hold-mending buffers and
global routing's repair 90 hold buffers (run o's and the release's logs agree).

Correction, from runs/cells_1.1.rst: the routed database holds 12,242 hold buffers. The tree stage's repair put in
10,727 before the mending's 568, and global routing added 947: its log's "Inserted 90 hold buffers" counts only the
last pass of its repair. The same holds for run o's record.

Own checks
----------

``JOBS=8 sh scripts/own_checks.sh`` on the release's 6_final, beside the views and the sign-off run:

.. code-block:: text

   pass   clock_targets_slow: 5 items
   pass   clock_targets_fast: 5 items
   pass   clock_targets negative run: limits of zero fail
   pass   cell_targets: pass  SLVT share 21.5% (28275 of 131787 cells), at most 25%;pass  flops behind a clock gate 99.9% (14625 of 14645; sources {'gate': 14625, 'port': 20}), at least 92%
   pass   port_drivers: output ports: 201 LOGIC=8 REGISTER=193
   pass   fourstate_reset: run without reset failed as it should
   pass   scan_shift: 12 chains, 1219 to 1220 flops, 2504 shift cycles
   done   power: POWER PASS idle 2.9%, partial 20.0% of full load
   own checks: 0 errors

Power at TT on the routed database with the bench's activity (``tests/power/run.sh``; SRAM power rests on the
typical-only views and is an estimate, and glitch power is left out): full load 28.756 mW (standard cells 26.495 mW,
clock 6.019 mW of it, macros 2.261 mW), partial load 5.756 mW (20.0% of full load, limit 40%), idle 2.058 mW, of which
standard cells 0.769 mW (2.9% of the full load's standard-cell power, limit 12%).

Views and their checks
----------------------

``make views-check`` in the release run: VIEWS CHECK PASS, and the copy that names a missing pin failed; the timing
models against flat timing at the two-instance top (bar 6 ps), worst model-less-flat difference:

.. code-block:: text

   corner   setup                     hold
   SS       +3.4 ps (scan_in[0])      +5.7 ps (scan_out[9])
   FF       +1.8 ps (scan_in[0])      +3.1 ps (scan_out[6])

VIEWS CORRELATE PASS at both corners, and the SS copy with 100 ps taken off ``wgt_ready``'s setup constraints failed
(+75.2 ps). ABSTRACT CHECK PASS: outline, 393 signal pins and 2 supply pins (52 shapes) equal to the GDS in layer,
shape and position, obstructions and pins over the whole outline on M1 to M9 (0 uncovered area); the copy with
``scan_out[0]`` moved by 0.096 um failed. ``rebuilt`` passed: the release's LEF and timing models equal the committed
ones.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off report)
     - run l (last pass before the registered outputs)
     - release 1.1
   * - worst setup, functional mode
     - +11.3 ps at SS (``wgt_data[82]``), +109.1 ps at TT, +159.1 ps at FF
     - +14.7 ps at SS (register path), +166.3 ps at TT, +232.9 ps at FF
   * - worst output setup at SS
     - +11.3 ps (``wgt_data[82]``)
     - +95.7 ps (``st6_tready``)
   * - worst setup, shift mode
     - +892.9 ps at SS, +909.2 ps at TT, +917.7 ps at FF
     - +888.2 ps at SS, +906.5 ps at TT, +915.9 ps at FF
   * - worst hold, both modes
     - +42.6 ps at SS, +22.1 ps at TT, +9.7 ps at FF
     - +32.0 ps at SS, +24.7 ps at TT, +10.0 ps at FF
   * - output ports behind logic
     - 152 of 201
     - 8 of 201, each listed with its reason
   * - port registers from the mean (limit 47.05 ps)
     - 29.8 ps at SS, 24.0 ps at TT, 21.0 ps at FF (577 registers)
     - 33.3 ps at SS, 25.6 ps at TT, 21.9 ps at FF (432 registers)
   * - clock slew at TT (limit 60 ps)
     - 24.1 ps
     - 30.9 ps
   * - placed cells, logic cells, cell area
     - 132,458, 115,279, 16,784 um2
     - 131,805, 114,576, 16,759 um2
   * - static IR drop (estimate)
     - 1.67% on VSS
     - 1.66% on VSS, 1.05% on VDD
   * - routing, DRC, LVS
     - 0 router violations, pass
     - 0 router violations, pass
   * - timing models against flat timing (bar 6 ps)
     - not checked
     - +3.4 and +5.7 ps (setup, hold) at SS, +1.8 and +3.1 ps at FF

Time and peak memory by step
----------------------------

``python3 scripts/stage_times.py`` on the release's logs (GNU time of each ORFS step):

.. code-block:: text

   step                                   time peak GiB
   1_2_yosys                              1:41      0.9
   2_1_floorplan to 2_4_floorplan_pdn     1:00      1.2
   3_3_place_gp                           6:26      2.2
   3_4_place_resized, 3_5_place_dp        2:13      1.4
   4_1_cts                               11:36      2.9
   5_1_grt                               13:06      4.2
   5_2_route                             55:24     42.1
   5_3_fillcell to 6_1_merge              0:47      1.2
   6_report                               4:46      4.5

Detailed routing at 12 threads peaked at 42.1 GiB of the machine's 47.2 GiB (run o: 41.8 GiB), and took 27,028,
3,045, 1,932, 70, 6, 6, 0 violations over its iterations, as run o did. The GDS came 1 h 47 min after the start, the
sign-off run ended 2 h 30 min after it, and the own checks' power run set the end of the command: 2 h 34 min 22 s in all (GNU time; peak 42.1 GiB).

What sign-off left out or estimated is printed in its notes as in release 1.0 (runs/release_1.0.rst): DRC on a
sample of windows, LVS traced to the cells' pins since the kit has no LVS deck, the gate-level comparison with
``scan_en`` at 0, and SRAM timing, power and IR drop from typical-only views.

The layout is runs/route_o.png (the release's database equals run o's).
