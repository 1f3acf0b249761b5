Run r: the collision mends, from an empty folder to sign-off
=============================================================

Run r builds the RTL with the collision mends (runs/collisions.rst) at commit 5cface4. It is ``make signoff JOBS=8
SIGNOFF_JOBS=8`` in a clean checkout of 5cface4 with an empty build folder. During the tree stage the checkout was
brought to 305afa7, which adds the collision tests, documents and run records and changes no input of the flow
(``rtl/``, ``flow/``, ``constraints/``, ``signoff/`` and ``scripts/`` are equal), so that the own checks and sign-off
ran with the new tests. Its views were then committed (5d2250f), and ``signoff run signoff/yawl_srsce.toml -j 8
--release`` ran again on the same build folder at 5d2250f.

A first run of the mends (run r1, at 646b02d) was stopped after placement: the first version of the abort against the
last weight beat let ``wgt_ready`` reach the abort decision, and through the SRS input's job start every phase and
job counter register, which missed setup by 144.3 ps at SS at placement::

   Startpoint: wgt_ready (input port clocked by clk)
   Endpoint: u_sequencer/job_cycles[26]$_SDFFE_PP0P_
   ... u_weight_engine/_82021_/Y (AND3x1) ... u_sequencer/_1252_/Y (AND4x1) ... u_srs_input/_1006_/Y (AND2x2) ...
   -144.3   slack (VIOLATED)

5cface4 takes the abort command into the phases from registers alone (runs/collisions.rst). Run r's placement then
read -15.7 ps at SS with ideal clocks, on a path inside the transform's segment feed, which the tree stage's repair
closes as in earlier runs.

Sign-off
--------

The release sign-off on run r's build at 5d2250f (``signoff run signoff/yawl_srsce.toml -j 8 --release``, 32 min
17 s):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS yawl_srsce: 30 passed; not applicable: frozen, antenna, levels, faults

The first sign-off, in ``make signoff``, passed every check but ``rebuilt`` (29 passed), whose committed views were
release 1.2's. ``record`` passed there and in the release run against runs/signoff.csv of release 1.2 (24 of 24
figures within 2%). The own checks had 0 errors. ``size_goals`` missed (104,675 placed cells against 100,000) and
every other own check passed.

Figures
-------

Run r (sign-off ``report.json`` of the release sign-off, the own checks and ``scripts/cell_breakdown.py``; release
1.2's in brackets):

.. code-block:: text

   placed cells 104,675 (104,434), logic cells 96,360 (96,345), registers 14,634, synthesized cells 102,457
     (102,438), cell area 14,388 um2 (14,373), die 47,074 um2, utilisation 57.5%
   hold buffers 2,839 (2,509): functional between two gates through logic 1,754, input ports 514 (+66 to scan
     pins), shift between two leaves of one gate 239, functional between two leaves 178 (+8 through logic),
     functional in one leaf 55, bank inputs 14, shift between two gates 11
   setup, functional mode: +15.7 ps SS (+11.5), +167.7 ps TT, +228.0 ps FF; outputs +63.6 ps at SS (st6_tready);
     shift mode +828.8, +866.8, +885.4 ps
   hold, both modes: +13.6 ps SS (+19.3), +9.0 ps TT (+10.9), +3.5 ps FF (+1.6), at st6_tdata[8] and [9]
   port registers from the mean: 38.2 ps SS (46.6), 26.0 ps TT, 20.8 ps FF (limit 47.05 ps, 432 registers)
   insertion, latest clk register (own check): 553.2 ps SS (550.2), 335.3 ps FF (334.0); clock slew at TT 44.8 ps
   wire 585,034 um (585,657), 1,013,446 vias, 0 router violations as sign-off counts them, 0 DRC violations
   IR drop 1.63% on VSS (11.4 mV), 0.99% on VDD (6.91 mV) (estimates: typical-only SRAM views)
   power at TT, own check: full load 25.189 mW (25.126), standard cells 22.928 mW (22.865), clock 6.049 mW,
     macros 2.261 mW; partial 20.4% and idle 2.3% of full load (estimates: typical-only SRAM views)
   SLVT share 9.4%, flops behind a clock gate 99.9%
   bench: 64-PRB symbol 55,819 cycles (55,823), wake 3 cycles, test=prb256 151,884 cycles
   coverage 94.97% lines, 94.87% branches; mutants 26 of 30, control mutants 18 of 20

The 4 cycles fewer of the 64-PRB figure come from the second job of ``test=workload``, which is armed after the
first job's ``DONE``, now set one edge earlier. Run r has 241 placed cells more than release 1.2 and 330 hold buffers
more. In run r the global-route stage's hold repair added 554 buffers, mostly on the paths from the register file
into the sequencer's shadow copy (its 5_1_grt log), and 1,475 of the 2,839 hold buffers lie in the axil unit.
Release 1.2's split by unit was not recorded, so where the 330 came from is not known.

Stage times (``scripts/stage_times.py``): synthesis 2:29, floorplan 1:09, global placement 7:58, resizing and
detailed placement 2:41, tree 13:12, global routing 14:04, detailed routing 68:23 at 36.9 GiB peak (12 threads),
fill 0:18, final report 4:21. ``make signoff`` took 2 h 43 min 30 s, peak 36.9 GiB. Detailed routing ran 17 minutes
longer than release 1.2's (51:09), most of it in iterations that left one violation (below).

Router report
-------------

Detailed routing ended with one violation in its own report, which its last iterations did not remove::

   violation type: Metal Spacing
     srcs: net:VSS net:u_sequencer/u_shadow.group_clk
     bbox = (120.0990, 59.4090) - (120.1250, 59.4360) on Layer M2

Sign-off's ``drc`` (the flow's KLayout deck) and ``routing`` passed, but ``drc`` checks a fifth of the die's windows,
drawn by its seed. We clipped the final GDS to 10 x 10 um around the marker (115 to 125 um by 54.5 to 64.5 um) and
ran the flow's deck on the clip: its M2 markers all lie on the clip's cut edges, and none lies at the router's marker.
The router's rule is therefore not one of the kit deck's, as far as this probe shows. A routing stage that routes the
named nets again was tried on a copy of the routed database and stopped by the machine's memory limit, while
sign-off ran beside it, after two minutes of its first iteration; it was not kept.

Hold at the ECO stage
---------------------

The ECO stage found 12 endpoints under its 9 ps bar and swapped one cell (``input188`` to RVT, for
``u_st6/peek_key[10]``, 6.8 to 9.6 ps). Eleven stayed under the bar, from 4.5 to 9.0 ps, where no cell of their
paths could be swapped within the bars. Sign-off's hold passed at every corner (above).
