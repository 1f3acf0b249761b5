Run o: bank clocks ahead of the latest register
===============================================

Run o builds commit 9b6e521: run n's design and flow (runs/run_n.rst) with one change in the tree stage. The bank
unit's gate clocks nothing but the eight bank gates, and the tree builder had balanced its branch against the latest
registers, so the bank clock pins were the latest clock pins of run n's tree (607.2 ps at SS against the project's
600 ps insertion bar) and bank 6's write data missed hold at FF by 2.8 ps at sign-off. ``flow/scripts/post_cts.tcl``
(SRAM-only gates) now first removes the buffers that the SRAM clock step left driving nothing, and then moves a gate
whose every load is an SRAM's gate up the tree, through buffers only, until its latest SRAM clock pin sees the edge at
least 30 ps before the latest register of the clock (doc/plan.rst, Clock tree). Its timing models are committed in
``views/`` (commit 2eda2bd).

How it was built
----------------

Run o was not one command from an empty folder. On a machine with 15 cores and 47.2 GiB (about twice as fast as run
n's), ``make cts JOBS=8`` of b293226 (run n's commit) built synthesis, placement and a tree; placement's inputs are
the same in 9b6e521, whose change lies in the tree stage alone. The tree stage and everything after it were then
removed (ORFS ``clean_cts``), and ``make final JOBS=8`` and ``make views JOBS=8`` of 9b6e521 ran in that folder. A
first try of the step (e615d8c) measured the lead on stale parasitics after removing the dead buffers (59.3 ps, no
level moved) and was stopped in the tree stage; 9b6e521 estimates the wires again before it measures. The release run
of the commit that carries these views rebuilds everything from an empty folder, and its ``rebuilt`` check compares
its views with these.

Tree stage
----------

.. code-block:: text

   u_bank_gate.u_icg: 3 buffers that drove nothing removed
   u_bank_gate.u_icg: 8 SRAMs, latest SRAM clock 13.5 ps before the latest register, clock pin moved up 1 levels, now 35.9 ps

Removing the three dead buffers from the bank gate's net took 14.7 ps off the bank clocks (run n's tree: 1.2 ps
after the latest register); the one level moved took 22.4 ps more. On the placement estimate at SS, the bank clock
pins went from 581.6 to 595.9 ps to 559.6 to 573.8 ps, against the latest register's 594.7 ps. The bank gates'
enables lost the same time and the repair after the tree took them up: their worst setup at SS was +11.0 ps (bank
7) on run n's tree after hold mending and +32.8 ps on run o's tree before it. Setup into the banks' inputs at SS, on
the same two databases, went from +44.4 to +24.9 ps (bank 2). The repair ended at +0.21 ps setup and -29.59 ps hold; hold mending added 568 buffers. TT clock report:
14,645 pins, worst 42.2 ps (bank clock pins), none over 55 ps.

Global routing and detailed routing
-----------------------------------

The repair before global routing found 39 nets over the 64-load limit and 127 long wires, and inserted 206 buffers in
167 nets. Global routing ended with no overflow and 872,468 um of wire; its repair after routing put 59 buffers on 31
nets for slew, 23 for setup (worst +0.7 ps after) and 90 hold buffers (648 endpoints inside the 20 ps margin before).
Run n's record gives 838 hold buffers at this step. The bank inputs, which took hold buffers behind run n's late bank
clocks (doc/plan.rst), account for most of the difference; the count was not split by endpoint here. Detailed routing
at 12 threads: 27,028, 3,045, 1,932, 70, 6, 6, 0 violations.

The ECO stage found run n's two pins again and mended them with the same swap:

.. code-block:: text

   before: 2 pins over their limit, 2 over the bar
     over the bar: u_bank_array/_1926_/Y 347.6 ps (limit 320.0 ps)
     over the bar: u_bank_array/place5675/A 357.0 ps (limit 320.0 ps)
     swapped u_bank_array/_1926_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, worst setup 235.7 to 280.0 ps, worst hold 94.3 to 83.2 ps
   after: 1 drivers swapped, 0 pins over 100.0% of their limit, 0 over the bar
   ECO SWAP PASS

Time and peak memory by step
----------------------------

``python3 scripts/stage_times.py`` on the build's logs (GNU time of each ORFS step). The steps up to placement ran
in the b293226 build (same inputs, see above).

.. code-block:: text

   step                                   time peak GiB
   1_2_yosys                              1:57      0.9
   2_1_floorplan to 2_4_floorplan_pdn     0:59      1.2
   3_3_place_gp                           7:14      2.2
   3_4_place_resized, 3_5_place_dp        2:33      1.4
   4_1_cts                               14:56      2.9
   5_1_grt                               14:58      4.2
   5_2_route                             52:21     41.8
   5_3_fillcell to 6_1_merge              0:43      1.3
   6_report                               4:50      4.5

``make final`` from the saved placement took 1 h 35 min (GNU time; peak 41.8 GiB in detailed routing, of 47.2 GiB),
and ``make views`` 3 min 11 s (2.1 GiB).

Clock targets and the latest clock pins
---------------------------------------

``make -C flow check-final`` on run o's 6_final:

.. code-block:: text

   corner slow, database 6_final
   pass  clk insertion delay: latest register 592.7 ps, against the insertion bar of 600 ps (mean 522.0 ps, earliest 382.1 ps, 14263 registers)
   pass  clk port registers: 432, farthest 33.32 ps from the mean of 488.69 ps (u_weight_engine/u_output.head[142]$_DFFE_PP_/CLK at 522.01 ps), against the port-register bar of 47.0 ps; 0 over
   pass  fabric_clk insertion delay: latest register 570.3 ps, against the insertion bar of 600 ps (mean 559.8 ps, earliest 551.6 ps, 382 registers)
   FINAL CHECK PASS
   corner fast, database 6_final
   pass  clk insertion delay: latest register 363.6 ps, against the insertion bar of 600 ps (mean 317.9 ps, earliest 235.0 ps, 14263 registers)
   pass  clk port registers: 432, farthest 21.94 ps from the mean of 298.23 ps (u_weight_engine/u_output.head[142]$_DFFE_PP_/CLK at 320.17 ps), against the port-register bar of 47.0 ps; 0 over
   FINAL CHECK PASS

``flow/scripts/latest_clock.tcl`` on 6_final with its SPEF at SS: the 15 latest ``clk`` clock pins are registers of
``u_weight_engine/u_control`` at 592.4 to 592.7 ps, none is over 600 ps, and the wake path from ``wake_q`` into the
root gate's enable closes with +87.2 ps (run n: +107.1 ps). The bank clock pins, timed the same way, are at 544.0 to
580.6 ps (banks 6 and 7: 580.6 and 580.4 ps; run n: 607.2 and 607.0 ps).

Sign-off timing
---------------

``signoff run signoff/yawl_srsce.toml -j 12 --only slack,electrical,clocks`` on run o's databases (a partial run, so
no sign-off verdict):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  clocks       16 of 16 items passed, 679 s
   figures: period_ns=0.941 setup_slack_ns=0.014744 hold_slack_ns=0.00999

Worst setup +14.7 ps at SS (``u_solver.ir[9]`` to ``u_solver.op_b[16]``), worst hold +10.0 ps at FF
(``u_average.est_data[11]`` to bank 1 ``wd_in[11]``) in both modes; bank 6's write data, -2.8 ps in run n, is no longer
the worst. Clock slew at TT 30.9 ps at worst, port registers 33.3, 25.6 and 21.9 ps from the mean at SS, TT and FF.

Views check
-----------

``make views-check`` on run o's views: VIEWS CHECK PASS; the models against flat timing at the two-instance top (bar
6 ps): SS setup +3.4 ps (``scan_in[0]``), hold +5.7 ps (``scan_out[9]``); FF setup +1.8 ps (``scan_in[0]``), hold
+3.1 ps (``scan_out[6]``); VIEWS CORRELATE PASS at both corners. The negative run did not fail: the SS model was
24.8 ps pessimistic at ``wgt_ready`` setup (model +41.3 ps, flat +66.1 ps), so the copy with 30 ps taken off was only
5.2 ps optimistic, inside the bar, and passed, and the target stopped. The copy now takes 100 ps off (commit
649df10); run again on run o's views, it fails as it should (+75.2 ps at ``wgt_ready``), the abstract check passes,
and the copy with ``scan_out[0]`` moved fails.

Own checks
----------

``JOBS=4 sh scripts/own_checks.sh`` on run o's 6_final (27 min 30 s), every check passing:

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

Power at TT on the routed database with bench activity (SRAM power is an estimate from the typical-only views): full
load 28.756 mW (cells 26.495, clock 6.019, macros 2.261), partial 5.756 mW, idle 2.058 mW.

Not run
-------

- A full sign-off run of run o's databases: only ``slack``, ``electrical`` and ``clocks`` were run. The release run
  of the commit with these views runs every check.

The layout is runs/route_o.png.
