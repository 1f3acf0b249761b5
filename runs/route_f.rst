Run f: clock tree against the routed wires, routing to a clean database, full sign-off
=====================================================================================

Run f keeps run e's synthesis, floorplan and placement (RTL 89283ce, ``MAC_LANES`` = 1, same settings; a rerun of
synthesis through pin placement in this run gave files of identical size at every stage, and the placed database of
run e was kept) and takes the flow of commit a6d8610 and later from the clock tree on, at 10 threads for the tree and
14 for global and detailed routing.

Why the tree changed
--------------------

Run e's routed tree spread the port registers 115 ps (SS) from their mean at sign-off, and four clock pins at TT had
edges over 60 ps. Probes on run e's databases (slow corner) gave the causes:

- Estimated clock wires against the extracted final database (``6_final.spef``, which holds the metal fill): at the
  platform's M5 setting the estimate was 48 ps late on average over 14,264 core registers (8.7 ps standard
  deviation), at M6 30 ps, at M7 9 ps (4.3 ps). The extraction of the routed database before metal fill
  (``5_route``) gives 133 ps less on average, so the fill is part of what sign-off sees, and the tree is now
  estimated at M7.
- The four registers ahead of the root gate (wake and enable registers, core reset synchronizer) sat behind a chain
  of 24 delay buffers that the tree builder added, 77 ps after the port registers' mean already in its own estimate.
- The edges over 60 ps at TT: the tree builder's dummy loads (up to 130 inverters on one gate's tree, sized up by
  timing repair and left up to 75 um from their leaf net's registers) on the section type 6 write registers (92 ps),
  and the gates of banks 6 and 7, which the placer had put in the neighbouring pin channel, so that the routed wire
  went round the bank (102 and 105 ps at the macro clock pins).

Clock tree
----------

``flow/scripts/post_cts.tcl`` after the tree builder (no dummy loads, M7 wire estimate), estimated at the slow corner:

.. code-block:: text

   leaf nets split: 20, buffers: 51
   ungated registers: 4, mean 593.7 ps, port registers 548.8 ps, chain of 22 buffers at 24.0 ps
   ungated registers: 2 buffers removed, mean 546.7 ps, port registers 548.6 ps
   crossing registers: 392 core, 331 fabric, core 544.9 ps, fabric 205.0 ps
   fabric balance: 10 buffers, core 547.4 ps, fabric 537.9 ps
   SRAM clock ahead of the registers beside the gate: banks -10.6 to +9.7 ps, delay buffers 92.3 and 94.8 ps
   port buffers added: 15

After repair (both corners, hold margin 20 ps): setup +11.9 ps, hold -29.4 ps (SI endpoints the repair left),
12,083 hold buffers. Port registers 531.0 to 578.3 ps, 29.8 ps from their mean of 548.6 ps; fabric port registers
within 11.7 ps of theirs. The stage took 20 minutes.

Global routing
--------------

The first global route's hold repair stalled at -22.8 ps on SI pins behind the scan lockup latches: each latch opens
on a falling edge of ``fabric_clk``, which is a rising edge of ``clk``, so the check compares both sides of one edge
and no buffer mends it. About 1,900 buffers were added without gain before the run was stopped. That check has no
function with ``scan_en`` at 0 and is safe in shift, so the functional constraints and the flow's drop it (hold only).

The second global route (flow SDC with that exception) took 67 minutes, 51 of them in hold repair, which took the
worst hold slack from -48.5 ps (the shadow copy) through a long stretch in which the worst endpoint stood at -19.4 ps
while endpoints within the 20 ps margin were repaired, up to +19.2 ps; 1,047 more hold buffers. No overflow, 20.9% of
the derated resources (M2 46.2% with the adjustment of 0.5, M3 32.2% at 0.35, M4 26.1%, M5 9.3%, M6 14.2%, M7 1.9%),
886,226 um of wire. With global-route parasitics (both corners): setup +0.46 ps (SS), hold +19.23 ps, no slew or
capacitance violation.

Detailed routing
----------------

All iterations allowed, 14 threads. The route is clean after five iterations, in 1 h 57 min of routing (2 h 8 min for
the step, 46 GB at its peak):

.. code-block:: text

   iteration   violations   minutes
   0               27,844        31
   1                3,180        45
   2                2,153        21
   3                   68        15
   4                    0         3

The first iteration left 13% fewer violations than run e's (31,892), and the second 11% fewer (3,571). 691,845 um of
wire and 1,238,893 vias. Fill, extraction and the GDS took 10 minutes.

Routed clock tree and timing before sign-off
---------------------------------------------

Probes with the final extraction (``6_final.spef``, which holds the metal fill) and the functional constraints of
sign-off (``func.sdc``, ``scan.sdc``, ``func_mode.sdc``), one corner a session:

.. code-block:: text

   corner   setup      hold       slew/cap violations   clock pins over 60 ps
   SS       +11.55 ps  -17.08 ps  0 / 0                 17 (banks' macro clock pins, 62.8 to 64.5 ps)
   TT       +114.40    -10.18     0 / 0                 7 (section type 6 write registers, 77 ps)
   FF       +169.62    -13.31     0 / 0                 7
   shift FF +918.62    +20.69     0 / 0

The hold misses are three scan SI endpoints: ``u_weight_engine/u_output.beat_antennas[3]`` (-6.5 ps SS, -10.2 ps TT,
-13.3 ps FF), ``u_regs/g_ue[3].u_ue_id.q[14]`` (-17.1 ps SS) and ``u_sequencer/u_shadow.q[227]`` (-1.1 ps FF). The
clock edge of 77 ps is on the seven registers of one split group of the section type 6 write gate's leaf net
``clknet_3_4_0``: its four split buffers stand at the centres of groups spread over 75 um, and the leaf net above them
still runs that length.

Port registers at the slow corner (556 registers of the SRS, section type 6 and weight ports): mean 543.2 ps, 529.3
to 585.5 ps, 42.2 ps from the mean (the tree's estimate was 29.8 ps; run e routed: 79.1 ps with the same extraction).
The latest are the weight output entries 130 and 131 at 585 ps. Core registers 353.9 to 586.3 ps, mean 524.5 ps;
fabric port registers within 14.3 ps of their mean.

Own checks on the routed database
---------------------------------

``JOBS=3 sh scripts/own_checks.sh`` on 6_final, beside the sign-off run:

.. code-block:: text

   MISS   clock_targets_slow: clk insertion delay: mean 524.5 ps, 353.9 to 586.3 ps over 14264 registers, skew 232.3 ps (limit 400 ps);clk port registers: mean 543.2 ps, 529.3 to 585.5 ps over 556 registers, 42.2 ps from the mean (limit 30 ps);fabric_clk insertion delay: mean 539.2 ps, 530.4 to 553.5 ps over 383 registers, skew 
   MISS   clock_targets_fast: clk port registers: mean 329.3 ps, 311.8 to 360.8 ps over 556 registers, 31.5 ps from the mean (limit 30 ps), run on build/flow/results/asap7/yawl_srsce/base/6_final.odb
   pass   clock_targets negative run: limits of zero fail
   pass   cell_targets: pass  SLVT share 21.4% (29080 of 136065 cells), at most 25%;pass  flops behind a clock gate 99.9% (14626 of 14647; sources {'gate': 14626, 'port': 21}), at least 92%
   pass   fourstate_reset: run without reset failed as it should
   pass   scan_shift: 12 chains, 1219 to 1220 flops, 2504 shift cycles

The clock targets are the project's own, tighter than sign-off's: 30 ps of port-register spread (sign-off: 47 ps)
and 400 ps of insertion. The tree keeps the tree builder's balancing chains below the root gate, so the core
registers see the edge at 525 ps on average (586 ps at the latest) at the slow corner; the wake path into the root
gate, whose time that delay shortens, meets setup, as every path does (worst +11.6 ps at SS).

Power at TT from the routed database with its extraction (own check, ``tests/power/run.sh``; SRAM power rests on the
typical-only views and is an estimate, and activity from a zero-delay run leaves glitch power out):

.. code-block:: text

   run         window ns    length ns   total mW   cells mW   clock mW  macros mW    leak mW  coverage
   full       446-105463       105017     28.977     26.716      6.048      2.261      1.636    100.0%
   partial     445-52974        52529      5.799      4.359      1.238      1.440      1.737    100.0%
   idle      52974-76668        23694      2.069      0.780      0.297      1.289      1.765    100.0%
   
   partial window 55823 cycles, full-load symbol 55823 cycles
   idle standard-cell power      2.9% of full load (limit 12%)
   partial-load power           20.0% of full load (limit 40%)
   partial standard-cell power  16.3% of full load
