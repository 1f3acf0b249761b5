Run q: the release 1.2 candidate, from an empty folder to sign-off
==================================================================

Run q is the first build of the release 1.2 candidate with the fixed scan order (950ba32) and hold mending at both
corners (43a1661). It began as ``make signoff JOBS=8 SIGNOFF_JOBS=8 RECORD=--record`` in a clean checkout of
da6e35d with an empty build folder. Run p2 (runs/run_p.rst) then showed the input ports short of hold at FF, and the
run was stopped during the tree stage, before its database was written; the checkout was brought to 3715560 (input
ports at 29 ps at FF in ``HOLD_CLASS_MARGINS``, the only change to a flow input) and the same command went on from the
saved placement. Sign-off and the own checks ran at eca2ede, which changed only tb/pending and runs/.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL yawl_srsce (not signed off): 27 passed; failed: slack; open: rebuilt; not applicable: frozen, antenna, levels, faults, record
   fail hold/func/FF: -0.004782 ns (at least 0), st6_tdata[14] to u_st6/beat_data[14]$_DFF_P_/D; 3 of 30535 endpoints miss
   fail hold/shift/FF: the same

``rebuilt`` was open because the committed views were release 1.1's, and ``record`` renewed runs/signoff.csv. Every
other check passed: equiv, rtl, gatesim, power and ir among them. The own checks had 0 errors; ``size_goals`` missed
(104,434 placed cells against 100,000) and every other own check passed.

Hold at the section type 6 inputs
---------------------------------

The larger margin did not reach the cause. ``flow/scripts/hold_correlate.tcl`` at FF against run q's sign-off timing
gives, for the three endpoints that missed, the flow's slack on the tree's estimate after mending, on the global-route
estimate, routed with the flow's extraction, and sign-off's:

.. code-block:: text

   endpoint                      tree     global route   routed   sign-off
   u_st6/beat_data[14]/D         +30.6    +15.6          +0.3     -4.8 ps
   u_st6/beat_data[9]/D          +37.3    +21.2          +4.6     -0.5 ps
   u_st6/beat_data[12]/D         +31.1    +15.2          +4.8     -0.3 ps

The estimate before routing was 31 to 38 ps optimistic at these inputs: each runs from the west edge through a
long-wire buffer (``wire*``, ``BUFx6f``) and the port buffer, and routing made those wires faster than placement's
estimate. At 30.6 ps this endpoint already lay outside the window near the margin from which run p2's figure (25.1 ps)
was taken, so no margin derived that way covers it. Routed and extracted, the flow is within 5.6 ps of sign-off near
zero on every class except the scan inputs and crossings (run p2 and run q). Hold at SS was +3.6 ps and at TT
+0.3 ps, at the same inputs.

The ECO stage now mends hold on the routed database (fc1a877): an endpoint under 9 ps (5.6 plus 3, rounded up) of
routed hold slack at SS or FF, outside the scan inputs, crossings and SE pins, has the cells of its worst path swapped
for the same cell at a higher threshold voltage, which moves no cell and no wire, while the setup through each cell
keeps 30 ps. On run q's routed database it made 11 swaps, all on the section type 6 inputs and one bank input:

.. code-block:: text

   swapped input131: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_st6/beat_data[14]$_DFF_P_/D (input), endpoint hold now 3.0 ps, worst setup through it 237.2 ps
   swapped wire12074: BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R for u_st6/beat_data[14]$_DFF_P_/D (input), endpoint hold now 6.7 ps, worst setup through it 224.7 ps
   ...
   after: 11 cells swapped, 7 endpoints under the bar
   still under the bar: u_st6/beat_data[14]$_DFF_P_/D 6.7 ps (input), five u_weight_engine/u_control.round_shift
   endpoints from 5.6 to 8.6 ps (no cell on their paths could be swapped within the bars; sign-off had them above
   zero), and u_sequencer/u_shadow.q[231]/SI at 7.4 ps

Run q2: run q with the new ECO stage
------------------------------------

The ECO and final stages were run again on a copy of run q's build folder, in a checkout of fc1a877 (``make final
JOBS=8``: only the ECO stage, whose script's checksum had changed, and the final stage ran; 8 min 52 s), and the views
were written (``make views JOBS=8``). The ECO's report equals the one above swap for swap. Sign-off on it
(``signoff run signoff/yawl_srsce.toml -j 8 --only slack,equiv,electrical,clocks --record``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   hold, both modes: +19.3 ps SS, +10.9 ps TT, +1.6 ps FF (st6_tdata[14]); setup as run q's

The views of run q2 (``yawl_srsce.lef``, ``yawl_srsce_SS.lib``, ``yawl_srsce_FF.lib``) are the committed views of
release 1.2, and runs/signoff.csv holds run q's figures with run q2's slack. Run q2 is not a build from an empty folder:
its stages ran at three commits whose flow inputs differ only in the stages that ran again. The release run builds the
same commit from an empty folder, and its ``rebuilt`` check compares its views with these.

Figures
-------

Run q (sign-off ``report.json`` and the own checks; run q2 differs only by the 11 swaps):

.. code-block:: text

   placed cells 104,434, logic cells 96,345, registers 14,634, cell area 14,373 um2, die 47,074 um2, utilisation 57.5%
   hold buffers 2,509: functional between two gates 1,443, input ports 556 (+65 to scan pins), shift between two
     leaves of one gate 218, functional between two leaves 169, functional in one leaf 46, shift between two gates 7,
     bank inputs 5
   setup, functional mode: +11.5 ps SS, +153.3 ps TT, +219.6 ps FF; shift mode: +838.5, +872.5, +889.9 ps
   hold, both modes: +3.6 ps SS, +0.3 ps TT, -4.8 ps FF
   wire 585,657 um, 1,009,578 vias, 0 router violations, 0 DRC violations; IR drop 1.65% (11.5 mV, estimate)
   power at TT, own check: full load 25.126 mW (standard cells 22.865 mW, clock 6.020 mW, macros 2.261 mW),
     partial 20.4% and idle 2.3% of full load (estimates: typical-only SRAM views)
   port registers from the mean 46.6 ps at worst (limit 47.05 ps); clock slew at TT 46.5 ps (limit 60 ps)
   coverage 94.97% lines, 94.73% branches; mutants 26 of 30, control mutants 18 of 20

Steps (``scripts/stage_times.py``): synthesis 1:58, floorplan 0:56, global placement 7:07, resizing and detailed
placement 2:04, tree 10:28, global routing 13:14, detailed routing 59:28 at 36.9 GiB peak (12 threads), fill and GDS
0:42, final report 5:13.
