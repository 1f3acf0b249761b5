Release 1.0: run h
==================

Release 1.0 of ``yawl_srsce`` is run h, built by one command from a clean checkout and signed off with the release
bars on its databases:

.. code-block:: text

   git clone <repository> && cd <checkout>      # commit f086ef5, build/ a link to an empty folder
   make release JOBS=8 SIGNOFF_JOBS=8

``make release`` is ``make signoff`` with sign-off's release bars: the flow to the GDS, then the project's own checks
beside the hand-off views, their check and ``signoff run signoff/yawl_srsce.toml -j 8 --release``. Nothing in the
flow was repeated, resumed or done by hand. RTL 89283ce, ``MAC_LANES`` = 1. The command began at 03:06 UTC; the flow
reached the GDS at 06:39, the views and their check were done at 06:45, and the sign-off run ended at 07:37.

That first sign-off run failed on one check only, ``rebuilt``: 29 checks passed, frozen, antenna, levels and faults
had nothing to judge, and the committed timing models, written from run g, differed from the ones that run h rebuilt
(142 entries of the SS model and 117 of the FF model, pin capacitances and input constraints up to 10 ps apart; the
LEF was equal). The views of run h were then committed (commit 3ff87b2), and the release sign-off was run again on
the same databases and views, unchanged:

.. code-block:: text

   signoff run signoff/yawl_srsce.toml -j 10 --release      # 07:37 to 08:22 UTC

Run h and run g come from the same commit's flow, and their placement and tree reports are equal line for line, but
global routing differs by one via, and the routed results differ from there on. Global routing itself repeats: run
again from run h's saved tree database at the same 8 threads in another work folder (``make -C flow grt``, which
found every earlier stage up to date and skipped it), it gave run h's log line for line, the same 1,080,127 vias and
468 hold buffers. The difference therefore arose in the tree database, which for run g was built in another work
folder and copied in (runs/route_g.rst), although its TT clock report equals run h's. Its exact cause was not found,
so a rebuild of this commit is not shown to repeat run h, and its ``rebuilt`` check compares the committed views of
run h with views of a routing that may differ by as much as run g's did.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS yawl_srsce: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` of that run says ``"verdict": "PASS"`` and ``"release": true``, with nothing left out of the run. Every
check passed in both modes at SS, TT and FF: lock, rebuilt (the LEF equal, and no entry of either timing model
differing by sign-off's comparison), size, placement, structure, design, bench, coverage, grid, crossings, macros, equiv, lvs, electrical,
parasitics, slack, corners, power, gatesim, ir, exceptions, constrained, clocks, sdc, routing, mutants, drc, rtl, goals
and record. Not applicable: frozen (nothing is frozen), antenna (the kit has no antenna rules), levels (no hardened
sub-block) and faults (none listed). The pending list was empty. ``record`` compares with runs/signoff.csv, which
holds run g's figures; run h's lie within its bands, and the file was not rewritten.

Sign-off figures of run h: 132,497 placed cells (115,279 logic cells, 14,635 registers), cell area 16,787 um2, die
51,054 um2 (265.572 x 192.24 um), 684,512 um of wire and 1,212,693 vias, 0 router violations, 0 DRC violations; power
41.6 mW on sign-off's full-load workload at TT, 15.1 mW of it in the macros (an estimate); static IR drop 1.67% on VSS
(11.7 mV) and 1.06% on VDD (estimates); line and branch coverage 95.0% and 94.7%; mutants 86.7% and 85.0% of the
control mutants caught.

What sign-off left out or estimated, in its own notes (each printed once here; mutant survivors are in
runs/mutants.rst):

.. code-block:: text

   1 points in constant functions, or in code that constants switch off, are not counted
   53256 markers lie in 15 rules that stock blocks break too, and are not judged
   activity comes from a run without cell delays, so glitch power is left out
   activity is counted from 446 to 105463 ns of the run's 105511
   an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128
   compared only with scan_en = 0
   control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   declared related, and left to timing where the SDC times them together: clk, fabric_clk
   latches that are listed: 2
   mode shift only shifts scan chains, and was not searched
   neither Liberty nor the SDC limits fanout
   nets with a non-default rule were held to the LEF's spacing, not to that rule's
   one set of RC rules serves the slow and the fast corner
   outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   paths that touch fakeram7_64x28, fakeram_256x128 are estimates: the timing views are typical only
   static, with ideal supplies: VSS at the 90 points of power.sources; VDD at the 120 points of power.sources
   structure only: Gray coding, pulse widths and the data's stability are left to the bench
   the deck ran on 108 of the die's 540 windows; --seed draws others
   the power of fakeram_256x128, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   timed by set_max_delay alone, with no port budget: fabric_rst_n, rst_n
   unread inputs that are listed: 16

So DRC judged a sample of 108 of the 540 windows, as sign-off draws them; LVS traced metal and vias to the cells'
pins, since the kit has no LVS deck; and the gate-level comparison held ``scan_en`` at 0.

Worst slack of each mode and corner
-----------------------------------

From sign-off's ``slack`` check (``report.json``), over register, input and output paths:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - path
     - hold
     - path
   * - func SS
     - +12.4 ps
     - ``u_solver.ir[5]`` to ``u_solver.u_program.word[14]``
     - +43.1 ps
     - ``u_correlator.imag_high5[13]`` to ``u_correlator.d4[72]`` SI
   * - func TT
     - +125.8 ps
     - ``u_output.read_entry`` to ``wgt_data[34]`` (register paths +172.3 ps)
     - +24.8 ps
     - ``u_average.est_data[38]`` to bank 1 ``wd_in[38]``
   * - func FF
     - +181.9 ps
     - ``u_output.read_entry`` to ``wgt_data[21]`` (register paths +245.2 ps)
     - +9.0 ps
     - ``u_average.est_data[99]`` to bank 0 ``wd_in[99]``
   * - shift SS
     - +892.7 ps
     - ``fabric_rst_n`` to its synchronizer
     - +43.1 ps
     - as func SS
   * - shift TT
     - +909.1 ps
     - ``rst_n`` to its synchronizer
     - +24.8 ps
     - as func TT
   * - shift FF
     - +917.5 ps
     - ``rst_n`` to its synchronizer
     - +9.0 ps
     - as func FF

Output hold is +44.5 ps at FF (``axil_rdata[24]``), pulse width +339 ps at SS and the bank's minimum period +784 ps.

Clocks
------

Sign-off's ``clocks`` check, from the mean arrival over all registers of each clock:

.. code-block:: text

   corner   clk mean   clk port registers (577)   fabric_clk mean   fabric_clk port registers (85)
   SS       492.0 ps   31.6 ps from the mean      524.9 ps          10.9 ps
   TT       369.0 ps   25.2 ps                    387.7 ps           7.8 ps
   FF       299.7 ps   21.7 ps                    307.1 ps           5.9 ps

The farthest ``clk`` port register is ``u_weight_engine/u_output.entry_0[138]`` at every corner (limit 47.05 ps).
Clock slew at TT: 23.8 ps at worst (limit 60 ps), 0 of 14,636 pins over. 14,646 clock pins in both modes.

Own checks on the routed database
---------------------------------

``JOBS=8 sh scripts/own_checks.sh`` on 6_final, beside the views and the sign-off run:

.. code-block:: text

   pass   clock_targets_slow: 5 items
   pass   clock_targets_fast: 5 items
   pass   clock_targets negative run: limits of zero fail
   pass   cell_targets: pass  SLVT share 21.9% (29075 of 132479 cells), at most 25%;pass  flops behind a clock gate 99.9% (14626 of 14646; sources {'gate': 14626, 'port': 20}), at least 92%
   pass   fourstate_reset: run without reset failed as it should
   pass   scan_shift: 12 chains, 1219 to 1220 flops, 2504 shift cycles
   done   power: POWER PASS idle 2.9%, partial 20.0% of full load
   own checks: 0 errors

The project's clock check at SS: the latest ``clk`` register sees the edge at 570.2 ps (bar 600 ps, mean 525.5 ps,
earliest 356.2 ps), and the port registers lie within 31.62 ps of the mean of all registers (bar 47.0 ps); at FF
345.8 ps and 21.68 ps. ``fabric_clk``: 567.2 ps and 10.95 ps at SS. Utilization is 44.5% of the free core.

Power at TT on this database
----------------------------

``tests/power/run.sh`` (part of the own checks) runs the testbench on the routed database with its extracted
parasitics. SRAM power rests on the typical-only views and is an estimate. The activity comes from a simulation
without cell delays, so glitch power is left out.

.. code-block:: text

   run         window ns    length ns   total mW   cells mW   clock mW  macros mW    leak mW  coverage
   full       446-105463       105017     28.804     26.543      6.020      2.261      1.635    100.0%
   partial     445-52974        52529      5.775      4.335      1.231      1.440      1.737    100.0%
   idle      52974-76668        23694      2.066      0.777      0.295      1.289      1.764    100.0%
   
   partial window 55823 cycles, full-load symbol 55823 cycles
   idle standard-cell power      2.9% of full load (limit 12%)
   partial-load power           20.0% of full load (limit 40%)
   partial standard-cell power  16.3% of full load
   
   SRAM instance, mW                              full    partial       idle
   u_bank_array/u_bank0.u_macro                  0.145      0.131      0.129
   u_bank_array/u_bank1.u_macro                  0.145      0.131      0.129
   u_bank_array/u_bank2.u_macro                  0.145      0.131      0.129
   u_bank_array/u_bank3.u_macro                  0.145      0.131      0.129
   u_bank_array/u_bank4.u_macro                  0.145      0.131      0.129
   u_bank_array/u_bank5.u_macro                  0.145      0.131      0.129
   u_bank_array/u_bank6.u_macro                  0.145      0.131      0.129
   u_bank_array/u_bank7.u_macro                  0.145      0.131      0.129
   u_front/u_buffer0.u_macro                     0.549      0.194      0.129
   u_front/u_buffer1.u_macro                     0.549      0.194      0.129

Both ratios meet their targets: idle standard-cell power 2.9% of full load (limit 12%) and partial-load power 20.0%
(limit 40%). Run g gave the same figures to the third decimal.

Hold buffers and global routing
-------------------------------

Hold buffers in the final database by path class (``flow/scripts/hold_classes.tcl``): 11,655 in all, the same count
as run g.

.. code-block:: text

   shift, one gate, two leaves        6,434
   shift, one leaf                    3,645
   shift, two gates                      58
   functional, two gates                872
   functional, one gate, two leaves       1
   input ports                          636 (60 of them scan inputs)
   macro inputs                           9

The tree's repair added 10,806 hold buffers and stopped within the margin (RSZ-0064); hold mending took the worst
endpoint from -40.5 ps to +11.5 ps in five rounds. The TT clock report after the tree: worst 42.2 ps at the bank
clock pins, registers at most 22.1 ps, none over 55 ps. Global routing: 609 endpoints violated hold, 468 hold buffers,
no overflow (20.84% of the derated resources), pin access 9.3 min and hold repair 10.2 min. Detailed routing at 12
threads was clean after seven iterations:

.. code-block:: text

   iteration   violations   minutes
   0               27,388        37
   1                3,248        48
   2                1,945        22
   3                   46        12
   4                    3         2
   5                    3         0
   6                    0         1

Time and memory by stage
------------------------

From the flow's step logs (peak resident memory of each step) and their times:

.. code-block:: text

   stage                                         time        peak memory   threads
   synthesis to placement, check and report      26 min      2.2 GB        8
   clock tree with repair                        16 min      2.8 GB        6
   hold mending, TT clock report                  6 min                    4, 8
   global routing with repair                    24 min      4.3 GB        8
   detailed routing                              2 h 12 min  42.6 GB       12
   fill, extraction, GDS, reports                10 min      4.5 GB        8
   hand-off views and their check                 6 min                    3 sessions of 8
   own checks (power 60 min of it)               66 min                    8
   sign-off run (release bars), first            52 min                    8
   sign-off run (release bars), again            45 min                    10

The flow from an empty folder to the GDS took 3 h 33 min (run g: 3 h 58 min on a busier machine), and the whole
``make release`` 4 h 40 min with a peak of 44.7 GB (GNU time, the detailed router).

Against run g
-------------

The placement, its check and the TT clock report after the tree are the same as run g's, line for line. Global
routing differs by one via (1,080,127 against 1,080,126) and detailed routing by 175 violations in its first
iteration, so the routed result differs slightly: the SS port-register spread is 31.62 ps (run g 32.40 ps), the
latest register 570.2 ps (571.4 ps), and the timing models differ from run g's by up to 10 ps (the constraint of ``srs_tuser``).
Sign-off's ``record`` check holds every recorded figure of run g within its 2% band: setup +12.4 ps against +7.9 ps,
hold +9.0 ps against +9.0 ps, wire length 684,512 um against 684,569 um, 1,212,693 vias against 1,213,150.

Hand-off views
--------------

Built by ``make views`` from run h's 6_final and loaded by ``make views-check`` (VIEWS CHECK PASS: the abstract and
both timing models read with no warning, 393 signal pins alike in all three, and each of the four constraint files
matches the netlist with no warning; the check's run on a file that names a missing pin failed as it must). Sizes in
bytes:

.. code-block:: text

   yawl_srsce.lef                   64,054
   yawl_srsce_SS.lib               325,863
   yawl_srsce_FF.lib               324,852
   yawl_srsce.gds              168,480,618
   yawl_srsce.v                 23,365,470
   yawl_srsce_physical.v        38,460,414
   yawl_srsce_SS.spef          182,725,227
   yawl_srsce_FF.spef          182,725,227
   yawl_srsce_func_SS.sdc          168,427
   yawl_srsce_func_FF.sdc          174,845
   yawl_srsce_shift_SS.sdc         160,306
   yawl_srsce_shift_FF.sdc         159,976

The LEF and the two timing models are committed in ``views/`` from this run. GDS, netlists, SPEF and constraints stay
in ``build/views``.

Not run
-------

- No SoC top has read the views, and the abstract was not compared with the GDS.
- The ECO stage was not used: nothing was left for it.
- The timing models give the latest clock-to-output for hold too; hold across the boundary was not timed flat in a
  top (doc/integration.rst, Sign-off status).
