Run e: clock tree, routing and the first full sign-off
=====================================================

Run e takes RTL 89283ce (``MAC_LANES`` = 1) from synthesis through the clock tree, global and detailed routing to
the GDS with the flow of commit 1fcd3d8 and later, at 8 threads to placement, 8 for the tree, 10 for global routing
and 14 for detailed routing. Synthesis, floorplan and placement repeat run c's settings, except that the flow's
constraints no longer time ``scan_en`` for setup.

Clock tree
----------

The first attempt on this placement used the wrapper's ``ICGx1`` gates. The root gate drove its first buffers with a
177 ps edge and each SRAM's gate took 208 ps into the macro's clock pin, so the core registers saw the edge at 836 ps
(mean at the crossing registers) and the four ungated registers, which the builder balances to the rest, at 971 ps.
The wake path into the root gate then missed by 407 ps.

.. code-block:: text

     2   25.5  177.3  234.4 ^ u_root_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     2   10.3  111.1  345.5 ^ clkbuf_0_root_clk/Y (BUFx12_ASAP7_75t_L)
     1   25.9  208.1  818.5 ^ u_bank_array/u_bank0.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

With every gate upsized before the tree (``flow/scripts/pre_cts.tcl``) the same builder gives:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - ``ICGx1`` gates
     - upsized gates
   * - mean arrival at the core crossing registers
     - 836 ps
     - 591 ps
   * - fabric tree at the crossing registers, before and after the chain
     - 229 to 828 ps (18 buffers)
     - 221 to 587 ps (11 buffers)
   * - SRAM clock ahead of the registers beside its gate
     - -216 to -99 ps
     - -36 to +10 ps (banks), 89 and 94 ps (delay buffers)
   * - worst setup / hold before repair
     - -406.6 / -594.9 ps
     - -125.4 / -97.7 ps
   * - worst setup / hold after repair
     - not run
     - +1.9 / +6.3 ps (7,414 hold buffers)

The bank gates reach the bank unit's gate two buffer levels up, and the script never passes a gate, so the banks get
no early clock and their inputs take hold buffers. Most of the 7,414 hold buffers sit on the bank inputs and the scan
shift paths.

Global routing
--------------

No overflow, 18.9% of the derated resources (M2 38.9%, M3 28.4%, M4 19.9%, M5 7.5%, M6 12.2%, M7 1.2%), 878,148 um
of wire. Repair with global-route parasitics ends at +0.9 ps setup and +10.0 ps hold, with 121 resized cells and 468
more hold buffers. The stage takes 20 minutes.

Detailed routing
----------------

The first detailed route (all iterations allowed, 12 threads) took 35 minutes and 37 GB for its first iteration,
which left 31,892 violations, most of them on M2 (9,594 end-of-line keep-out, 6,756 recheck, 3,000 shorts). Its
second iteration had reached 17,060 at 70% after 33 minutes and 42 GB. At that pace a clean route would not have
ended in time for a sign-off run in the same session, so the run was stopped, and the route was taken again with
``DETAILED_ROUTE_END_ITERATION = 1`` to reach a GDS and a full sign-off run on it. The router counts that setting
from zero, so the second route also ran two iterations. The routed database of run e therefore carries the
violations left after the second iteration, and the routing and deck checks fail on them.

The second iteration ended at 3,571 violations (1,490 end-of-line keep-out, 1,275 of them on M2, 788 recheck, 621
metal spacing, 328 end-of-line, 259 shorts and 85 cut spacing), after 47 minutes and 43 GB at its peak. Filling, extraction and
the GDS took 7 minutes.

Routed clock tree
-----------------

The routed tree is not balanced. Extracted at the slow corner, the core registers see the edge from 256 to 635 ps
(mean 408 ps), where the estimate at global route gave 425 to 667 ps, and the port registers spread 164 ps from their
mean (101 ps at the fast corner). The builder balanced the branches against the M5 wire estimate, so the branches
that it evened out with delay buffers stay late while the wire-heavy ones become faster once routed, and the four
ungated core registers, behind the longest chain of delay buffers, end last. This is the cause of the port-skew and
hold misses of the sign-off run (signoff_e.rst). The next run builds the tree against the layer that the clock nets
are routed on, keeps the ungated registers out of the balancing chain, and repairs timing once more on the routed
database.

Own checks on the routed database (``scripts/own_checks.sh`` with ``CHECK_STAGE=5_route``):

.. code-block:: text

   MISS   clock_targets_slow: clk insertion delay: mean 408.0 ps, 255.5 to 634.9 ps over 14264 registers, skew 379.3 ps (limit 400 ps);clk port registers: mean 471.0 ps, 424.8 to 634.9 ps over 556 registers, 163.9 ps from the mean (limit 30 ps);fabric_clk insertion delay: mean 527.4 ps, 515.6 to 543
   MISS   clock_targets_fast: clk port registers: mean 278.9 ps, 250.1 to 379.6 ps over 556 registers, 100.8 ps from the mean (limit 30 ps), run on build/flow/results/asap7/yawl_srsce/base/5_route.odb
   pass   clock_targets negative run: limits of zero fail
   pass   cell_targets: pass  SLVT share 23.0% (29725 of 128977 cells), at most 25%;pass  flops behind a clock gate 99.9% (14626 of 14647; sources {'gate': 14626, 'port': 21}), at least 92%
   pass   fourstate_reset: run without reset failed as it should
   pass   scan_shift: 12 chains, 1219 to 1220 flops, 2504 shift cycles
   ERROR  power: POWER FAIL power of the full run (see build/own_checks/power.log)

The power run on the routed database stopped in its report step (``invalid command name "ns"`` in
tests/power/power.tcl, line 83, after the extraction and the per-SRAM report), so the routed power ratios were not
measured. The ratios on the clock-tree database (estimated parasitics) were 3.1% idle and 20.2% partial.

The stop came from the script being edited while it ran, not from the script itself. The same script, run alone on
run e's 6_final.odb with extracted parasitics (``sh tests/power/run.sh``, 35 minutes), gives at TT:

.. code-block:: text

   run         window ns    length ns   total mW   cells mW   clock mW  macros mW    leak mW  coverage
   full       446-105463       105017     29.437     27.176      6.942      2.261      1.642    100.0%
   partial     445-52974        52529      5.941      4.501      1.430      1.440      1.746    100.0%
   idle      52974-76668        23694      2.129      0.840      0.356      1.289      1.774    100.0%
   idle standard-cell power      3.1% of full load (limit 12%)
   partial-load power           20.2% of full load (limit 40%)

Each bank draws 0.145, 0.131 and 0.129 mW (full, partial, idle) and each delay buffer 0.549, 0.194 and 0.129 mW. SRAM
power rests on the typical-only views and is an estimate, and activity from a zero-delay run leaves glitch power out.
