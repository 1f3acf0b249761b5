Run n: fanout limit before global routing
=========================================

Run n builds commit 3673c79, the registered weight outputs of run m (runs/run_m.rst) with one flow change: the global
route stage now holds every net to at most 64 loads before its repair (``set_max_fanout 64`` in
``flow/scripts/pre_grt.tcl``), so that run m's 126-load decode net cannot reach routing. It was built from a clean
checkout into an empty build folder by ``make final JOBS=8`` and then ``make views JOBS=8``, the steps and thread counts
that ``make signoff JOBS=8`` uses, on a machine with 15 cores and 47.2 GiB. Its timing models are committed in
``views/`` (commit 4cfd338) so that a release run of the same design can pass ``rebuilt``.

Memory is given in GiB (2^30 bytes) from this run on. Earlier records wrote GNU time's kibibyte figure divided by
10^6 as "GB"; run m's 44.0 GB, for example, is 42.0 GiB.

Flow
----

Placement and the clock tree repeat run m: the tree stage printed the same port-register lines, ending with 433 port
registers, a mean of 533.2 ps and the worst at -30.1 ps from it. The TT clock report after the tree: 14,645 clock
pins, worst 42.2 ps at the bank clock pins, none over 55 ps.

Global routing's repair before routing found 39 nets over the 64-load limit and 126 long wires, and inserted 205
buffers in 166 nets. Global routing ended with no overflow and 875,820 um of wire; its repair after routing put 57
buffers on 30 nets for slew and 838 hold buffers (run m: 825). Detailed routing at 12 threads was clean after seven
iterations: 26,749, 2,996, 1,928, 46, 4, 4, 0 violations.

The ECO stage, which now reads every corner, found the decode net's remains and mended them with one swap:

.. code-block:: text

   ECO SWAP: bar 5% below each pin's slew limit at every corner (slow fast)
   before: 2 pins over their limit, 2 over the bar
     over the bar: u_bank_array/_1926_/Y 347.0 ps (limit 320.0 ps)
     over the bar: u_bank_array/place5675/A 356.3 ps (limit 320.0 ps)
     swapped u_bank_array/_1926_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, worst setup 237.9 to 283.9 ps, worst hold 79.7 to 68.5 ps
   after: 1 drivers swapped, 0 pins over 100.0% of their limit, 0 over the bar
   ECO SWAP PASS

So no pin of the routed database is over its slew limit at SS or FF, where run m had 30 at FF.

Time and peak memory by step
----------------------------

``python3 scripts/stage_times.py`` on the build's logs (GNU time of each step). This machine took about twice run
l's time for the tree, global routing and detailed routing; the thread counts were the same.

.. code-block:: text

   step                                   time peak GiB
   1_2_yosys                              3:39      0.9
   2_1_floorplan to 2_4_floorplan_pdn     2:32      1.2
   3_3_place_gp                          15:15      2.2
   3_4_place_resized, 3_5_place_dp        5:21      1.4
   4_1_cts                               27:51      2.9
   5_1_grt                               28:54      4.2
   5_2_route                            107:51     41.2
   5_3_fillcell to 6_1_merge              1:19      1.2
   6_report                               9:35      4.5

``make final`` took 3 h 41 min from the empty folder (GNU time, 09:12 to 12:53 UTC), and ``make views`` 6 min more
(peak 2.1 GiB). Detailed routing's peak,
41.2 GiB of the machine's 47.2 GiB at 12 threads, is the run's peak (run m: 42.0 GiB).

Own checks: the SS insertion delay misses its bar
-------------------------------------------------

``make -j 2 own-checks signoff-views-run JOBS=8 SIGNOFF_JOBS=8`` was started on run n's databases, with run n's views
copied into that checkout's ``views/``. The clock-target check at SS missed:

.. code-block:: text

   corner slow, database 6_final
   pass  utilization 44.5% of the free core, against the utilization bar of 70%
   FAIL  clk insertion delay: latest register 607.2 ps, against the insertion bar of 600 ps (mean 523.5 ps, earliest 383.0 ps, 14263 registers)
   pass  clk port registers: 432, farthest 33.76 ps from the mean of 490.21 ps (u_weight_engine/u_output.done$_SDFF_PP0_/CLK at 523.97 ps), against the port-register bar of 47.0 ps; 0 over
   pass  fabric_clk insertion delay: latest register 570.5 ps, against the insertion bar of 600 ps (mean 561.4 ps, earliest 552.9 ps, 382 registers)
   pass  fabric_clk port registers: 85, farthest 9.88 ps from the mean of 529.10 ps (u_regs/irq_q$_SDFF_PP0_/CLK at 538.99 ps), against the port-register bar of 47.0 ps; 0 over
   FINAL CHECK FAIL

At FF every item passed (latest ``clk`` register 365.8 ps, port registers within 22.64 ps of the mean). The
own checks that had finished when this was written:

.. code-block:: text

   MISS   clock_targets_slow: clk insertion delay: latest register 607.2 ps, against the insertion bar of 600 ps (mean 523.5 ps, earliest 383.0 ps, 14263 registers), run on build/flow/results/asap7/yawl_srsce/base/6_final.odb
   pass   clock_targets_fast: 5 items
   pass   cell_targets: pass  SLVT share 21.4% (28292 of 132169 cells), at most 25%;pass  flops behind a clock gate 99.9% (14625 of 14645; sources {'gate': 14625, 'port': 20}), at least 92%
   pass   port_drivers: output ports: 201 LOGIC=8 REGISTER=193
   pass   fourstate_reset: run without reset failed as it should

The output ports stand as in run m: 193 of 201 behind a register, and the 8 behind a reset gate each listed with
its reason. The own
checks wrote the miss into that checkout's pending list, so ``make signoff`` of this commit fails, and so would a
release run of it. The 600 ps bar protects the wake path into the root gate's enable (doc/plan.rst, Clock targets),
whose bound was 609 ps in run f. Run m's latest register was 599.8 ps with the same tree, so routing and the buffers
of the global route stage took 7.4 ps more. The bar is not changed: the next run must bring the latest register under
600 ps, or show from the wake path's own slack what bound holds.

Which register is late
~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/latest_clock.tcl`` (run with ORFS's ``run`` target on run n's 6_final with its SPEF, SS, functional
mode) lists the latest ``clk`` clock pins and times the path through the root gate's enable:

.. code-block:: text

   LATEST 607.2 u_bank_array/u_bank6.u_macro/clk
   LATEST 607.0 u_bank_array/u_bank7.u_macro/clk
   LATEST 599.0 u_bank_array/u_bank5.u_macro/clk
   LATEST 596.9 u_bank_array/u_bank4.u_macro/clk
   LATEST 592.2 u_weight_engine/u_control.c_last[0]$_DFFE_PN_/CLK
   OVER600 2
   Startpoint: u_power/wake_q$_DFF_P_
   Endpoint: u_root_gate.u_icg (rising clock gating-check end-point clocked by clk)
           107.1   slack (MET)

The two pins over the bar are the clock pins of estimate banks 6 and 7, behind their bank gates; the latest flop is at
592.2 ps, and the wake path from ``wake_q`` into the root gate closes with +107.1 ps at SS. The bar as the plan derives
it guards the wake path, which starts only at registers on the ungated clock, but the check holds every register
pin, the macros' among them, and it is not changed here. Two ways stay open for the next run: bring the bank clock
pins under 600 ps in the tree stage, or restate the bar's scope in the plan with its reason before a run reads it.

Views check and sign-off
------------------------

``make views-check`` passed: VIEWS CHECK PASS, the models against flat timing at the two-instance top (bar 6 ps)
worst +3.4 ps setup (``scan_in[9]``) and +5.7 ps hold (``scan_out[9]``) at SS, +1.8 ps setup (``st6_tdata[29]``) and
+3.1 ps hold (``scan_out[9]``) at FF, VIEWS CORRELATE PASS at both corners, and ABSTRACT CHECK PASS. The sign-off run
(``signoff run signoff/yawl_srsce.toml -j 8``, no ``--record``) failed on one check:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 781 s
           fail hold/func/FF: -0.002847 ns (at least 0), u_front/u_average.est_data[39]$_SDFFCE_PN0P_/QN to u_bank_array/u_bank6.u_macro/wd_in[39]; 3 of 30535 endpoints miss, by 0.005486 ns in all
           fail hold/shift/FF: -0.002847 ns (at least 0), u_front/u_average.est_data[39]$_SDFFCE_PN0P_/QN to u_bank_array/u_bank6.u_macro/wd_in[39]; 3 of 30537 endpoints miss, by 0.005486 ns in all
   SIGNOFF FAIL yawl_srsce (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed against run n's own views, and ``electrical`` passed at every corner. The hold miss, -2.8 ps at FF
into the write data of bank 6, has the same cause as the insertion miss: bank 6's clock pin arrives later than in
run m (whose worst hold, +6.8 ps at FF, was into bank 6's write data too). Both point at the bank clocks of banks 6
and 7 in the routed tree.

Not run or not finished
-----------------------

- The power part of the own checks and the scan shift had not finished when this record was written; their results
  are not recorded.

The layout is runs/route_n.png.
