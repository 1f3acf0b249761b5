Runs i to l: a rebuild that repeats, and the ECO stage
======================================================

Run h, release 1.0, was built from a clean checkout, but its sign-off first failed on ``rebuilt``: the committed
timing models were run g's, and run g's routing differed from run h's by one global-route via. The cause had not
been found, so a later ``make signoff`` could not be expected to reproduce the committed views. This record gives
the cause, the fix, run j, the first clean build with it, which a machine stop ended in detailed routing, run k,
the clean build that followed and led to the ECO stage, and run l, one ``make signoff`` of the whole flow from a
clean checkout, which reproduced run k and ended SIGNOFF PASS.

Cause
-----

Run i was a clean ``make signoff`` of commit 90aa260 into an empty folder, started to repeat run h. Its synthesis and
placement gave run h's databases (the DEFs written from the synthesized and the placed database were equal), but its
tree did not. Run i was
stopped in global routing, and the tree stage was compared the tree stage in three builds of the same placement: run h, a second
tree stage run in another work folder from run h's saved placement, and run i.

- The step logs of the tree stage are equal line for line except one, the port balance of ``flow/scripts/post_cts.tcl``:

  .. code-block:: text

     run h, and the repeat:  port balance round 0: 4 moves undone, worst would be 38.3 ps (u_weight_engine/u_output.stored[0]$_SDFF_PP0_/CLK)
     run i:                  port balance round 0: 4 moves undone, worst would be 37.3 ps (u_weight_engine/u_output.stored[0]$_SDFF_PP0_/CLK)

- The repeat's saved tree differs from run h's only in the order of the pins on four leaf nets of the core tree
  that hold port registers (``clknet_4_11_0_root_clk_regs``, with ``u_sequencer/job_cycles[19]``, and three more). Run i's differs from run h's in 39,687 DEF lines: other hold buffers on other nets.

The port balance takes the port registers in the order of ``port_register_pins``, and that list came from
``lsort -unique`` over the cells' Tcl handles. A handle holds the object's memory address, so the order, and with it
the first register that each upper net takes, changed from run to run. A different trial move gives a slightly
different estimate, and an undone move reconnects its register at the head of the leaf net's pin list, which the
parasitic estimate and the global router both follow. After that the repair after the tree, hold mending and every
later stage diverge. This is the one difference that we found; the thread counts have been pinned since run g.

Fix
---

- ``port_register_pins`` takes the cells in name order.
- The mean arrivals that the tree stage balances against are summed in sorted order.
- ``flow/scripts/net_order.tcl`` puts every signal net's pins in name order, once right after the tree is built and
  again on the saved tree after hold mending, so that the estimate and global routing no longer depend on the order
  in which earlier edits reconnected pins. It checks each reordered net and stops the run if a net does not take the
  order. It takes about 10 seconds on the whole block.

Repeat of the tree and global routing
-------------------------------------

Run j is ``make signoff JOBS=8 SIGNOFF_JOBS=8 RECORD=--record`` from a clean checkout of commit 525c933 into an
empty folder. Beside it, the tree stage and global routing of the same commit ran a second time in another work
folder, from run h's saved placement:

.. list-table::
   :header-rows: 1

   * - database
     - run j against the second build
   * - ``4_1_cts.odb`` (tree with repair)
     - DEF equal
   * - ``4_cts.odb`` (after hold mending)
     - DEF equal
   * - ``5_1_grt.odb`` (global routing with repair)
     - DEF equal, route guides equal byte for byte, step logs equal except for paths

The saved databases themselves are not equal byte for byte. We did not find what differs inside them; every DEF
written from them is equal, and the guides that detailed routing reads are equal. Run j ended in the third iteration of detailed routing,
when the machine was stopped; its build folders were lost with the machine.

The tree of the new flow is close to run h's: the same tree report at TT (14,646 clock pins, worst slew 42.2 ps,
none over 55 ps), 761 hold mending buffers against 759, and the same worst slack after the tree (+3.93 ps setup,
+11.54 ps hold with the flow's margins).

Run k: the clean rebuild on a new machine
-----------------------------------------

Run k is ``make signoff JOBS=8 SIGNOFF_JOBS=8 RECORD=--record`` from a clean checkout of commit cd2d7c7 (the flow of
525c933; only documents changed between them) into an empty folder, on a replacement machine (15 cores, 47 GB).
Every figure that run j and its second build recorded came out the same:

.. list-table::
   :header-rows: 1

   * - figure
     - run j
     - run k
   * - tree report at TT
     - 14,646 clock pins, worst slew 42.2 ps, none over 55 ps
     - the same
   * - hold mending buffers
     - 761
     - 761
   * - worst slack after the tree (flow's margins)
     - +3.93 ps setup, +11.54 ps hold
     - the same
   * - detailed routing, violations after iterations 0, 1 and 2
     - 26,913, 3,188, 1,982
     - the same

Run k goes on to 77, 13, 12, 12 and 0 violations. Its stages took (from the step logs; elapsed time and peak
resident memory):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - threads
   * - synthesis
     - 3 min
     - 1.0 GB
     - 8
   * - floorplan, macros, taps, grid
     - 1 min 20 s
     - 1.3 GB
     - 8
   * - global placement, resizing, detailed placement
     - 14 min
     - 2.4 GB
     - 8
   * - placement check and report
     - 2 min 35 s
     -
     - 8
   * - clock tree with its repair
     - 11 min 39 s
     - 3.1 GB
     - 6
   * - hold mending and the TT clock report
     - 4 min 47 s
     -
     - 4, 8
   * - global routing with repair (480 hold buffers)
     - 19 min 50 s
     - 4.5 GB
     - 8
   * - detailed routing
     - 1 h 20 min 49 s
     - 44.4 GB
     - 12
   * - fill, extraction, reports, GDS
     - 9 min
     - 4.8 GB
     - 8

The flow from the empty folder to the GDS took about 2 h 28 min (by the times of the step logs), against 3 h 33 min for
run h on the earlier machine. Its sign-off (``signoff run`` with ``--record``, beside the own checks, which all
passed) ended:

.. code-block:: text

   SIGNOFF FAIL yawl_srsce (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record
   fail slew/func/SS: 2 pins over; worst u_weight_engine/_62561_/B 0.3413 ns (at most 0.32), u_weight_engine/_62557_/Y 0.3373 ns (at most 0.32)
   fail views/yawl_srsce_SS.lib: 787 entries differ from build/views/yawl_srsce_SS.lib
   fail views/yawl_srsce_FF.lib: 782 entries differ from build/views/yawl_srsce_FF.lib

``rebuilt`` failed as it had to: the committed timing models were run h's, from the flow before the fix, and run k's
tree differs from run h's. The LEF abstract was equal.

Slew at SS: cause and fix
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_weight_engine/_23253_`` is a two-pin net from an ``AOI22x1_ASAP7_75t_R`` at (114, 115) um to an ``AND5x1`` input
at (180, 105) um. Global routing gave it a detour down to y = 96.3 um on M5 and 66 um along M6, and detailed routing
followed the guide: about 92 um of wire, 20.6 fF. The repair after global routing holds slew 15% below the limit
(``SLEW_MARGIN``) on the flow's wire estimate, which put the net under that bar; the extraction of the routed
database gives 341.3 ps at the load pin. The same extraction made from the routed database before metal fill
(``extract_parasitics`` with the kit's rules, run here as a probe) gives the same 341.3 ps, so fill plays no part:
the estimate before routing is short on this net.

Run h passed with the same margin, since its placement of these cells differed. No margin before routing can be
sure to cover every net, so the fix is a scripted ECO stage on the routed database, ``flow/scripts/eco_swap.tcl``,
now part of ``make signoff`` (``ECO = 1`` by default in ``flow/Makefile``). It extracts the routed database as the
final stage does, lists every pin whose slew at SS lies within 5% of its limit, and swaps the driver of each for the
same cell at the next lower threshold voltage (``_R`` to ``_L``, ``_L`` to ``_SL``). The threshold-voltage
variants of one cell share their outline and pin shapes, so no cell moves and no wire changes. A swap is kept only
if setup and hold slack through the cell stay at least as good as before or above zero, and the stage stops the flow
if any pin is still over its limit. With ``ECO_FAIL_SCALE=0.8`` (the limit taken at 80%) on run k's database it
stopped as it should, with 168 pins over and no database written.

On run k's routed database it gave:

.. code-block:: text

   ECO SWAP: bar 5% below each pin's slew limit at the slow corner
   before: 2 pins over their limit, 3 over the bar
     over the bar: scan_out[5] 313.5 ps (limit 320.0 ps)
     over the bar: u_weight_engine/_62557_/Y 337.3 ps (limit 320.0 ps)
     over the bar: u_weight_engine/_62561_/B 341.3 ps (limit 320.0 ps)
     swapped u_weight_engine/_62557_: AOI22x1_ASAP7_75t_R to AOI22x1_ASAP7_75t_L, worst setup 231.1 to 281.6 ps, worst hold 243.3 to 232.3 ps
     swapped wire7881: BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL, worst setup 371.4 to 390.0 ps, worst hold 154.7 to 149.8 ps
   after: 2 drivers swapped, 0 pins over 100.0% of their limit, 1 over the bar
     still over the bar: scan_out[5] 307.6 ps (limit 320.0 ps)
   ECO SWAP PASS

``scan_out[5]`` is driven by a ``BUFx16f`` at its strongest threshold voltage, through the port's wire and the
output load of the constraints; it stays 12 ps under its limit.

LVS after the first ECO stage: cause and fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the stage (commit 5dc63ed) wrote the database it had extracted. ``make signoff`` given again in
run k's build folder ran it, the final stage, the views and sign-off; slew at SS then passed (``electrical`` 13 of
13), but LVS failed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 734 s
   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 16.785 um, on M2 at 200.634 30.195 um, on M2 at 98.616 38.835 um, on M2 at 94.614 42.705 um, on M2 at 70.674 52.497 um and 5 more

Each place lies on the pin of an ``SDFHx1_ASAP7_75t_L`` flop, none near the two swapped cells. In the GDS before the
ECO the M2 segment there starts at 128.811 um, after it at 128.817 um: a 6 nm line-end extension is gone. The DEF
written from the database that the stage wrote (91 MB) differs from the routed database's (155 MB) in 2,332,736 of
the latter's lines, against two lines (the swapped cells) for a run of the same script that read a saved extraction
instead of extracting: the extraction re-encodes the wires of the database it runs on. The stage now makes its swaps on a fresh copy of the
routed database, read in the same session and untouched by the extraction, and writes that copy (commit 6c46b76). Its
run on a saved extraction of run k's routed database wrote a database whose DEF differs from the routed one in the
two swapped cells only. The
stage's mark now holds the script's checksum, so that a changed script runs the stage again.

Run k after the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff JOBS=8 SIGNOFF_JOBS=8 RECORD=--record`` given again in run k's build folder at commit 6c46b76 ran the
ECO stage (17:40 to 17:44, the same two swaps), the final stage (7 min), the views and their check (4.5 min), and
then sign-off (about 39 min) beside the own checks (about 54 min, all passing):

.. code-block:: text

   SIGNOFF PASS yawl_srsce: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed against the committed views of run k (commit 80feed3); the views this run built are equal to them
byte for byte. ``record`` wrote runs/signoff.csv. Figures (sign-off, report of this run; own checks for insertion
and spread):

.. list-table::
   :header-rows: 1

   * - figure
     - run k
   * - worst setup, functional mode
     - +11.3 ps at SS, +109.1 ps at TT, +159.1 ps at FF
   * - worst setup, shift mode
     - +892.9 ps at SS, +909.2 ps at TT, +917.7 ps at FF
   * - worst hold, both modes
     - +42.6 ps at SS, +22.1 ps at TT, +9.7 ps at FF
   * - clock slew at TT (kit bar 60 ps)
     - 24.1 ps, 14,636 pins
   * - port registers from the mean arrival (bar 47.05 ps)
     - 29.8 ps at SS, 24.0 ps at TT, 21.0 ps at FF (577 registers)
   * - clk insertion, latest register (own bar 600 ps)
     - 571.4 ps at SS (mean 526.9 ps), 348.8 ps at FF
   * - hold buffers
     - 10,806 in the tree stage's repair, 761 in hold mending, 480 in global routing's repair
   * - slew at SS
     - every pin within its 320 ps limit (the ECO stage's two swaps)
   * - placed cells, cell area
     - 132,458, 16,784 um2; SLVT share 22.0%, flops behind gates 99.9%
   * - die
     - 51,054 um2 (265.572 x 192.24 um)
   * - power at TT (own check; SRAM part an estimate)
     - full load 28.80 mW; idle 2.9%, partial load 20.0% of it
   * - static IR drop (estimate)
     - 1.67% (11.7 mV)
   * - routing
     - 0 router violations, 1,213,312 vias, 684,581 um of wire; DRC and LVS pass

These are run k's databases built in two invocations of ``make signoff``: the first, from the empty folder, through
its sign-off; the second, after the ECO stage was added, from the routed database on. A single ``make signoff`` of
commit 6c46b76 or later from a clean checkout had not been run then; run l, below, is that run.

.. image:: route_k.png

Run l: one ``make signoff`` from a clean checkout
-------------------------------------------------

Run l is ``make signoff JOBS=8 SIGNOFF_JOBS=8`` from a clean checkout of commit 193e5ba into an empty build folder,
on the machine of run k (15 cores, 47 GB), with nothing else running beside it. It ran in one invocation: synthesis,
floorplan, placement with its check and report, the tree, hold mending and the TT clock report, global routing,
detailed routing, the ECO stage, fill, extraction and the GDS, then the own checks beside the views, their check and
``signoff run``. No step was repeated or done by hand. ``RECORD`` was not given, so the ``record`` check compared
every figure with runs/signoff.csv, which run k's sign-off after its ECO stage wrote.

.. code-block:: text

   SIGNOFF PASS yawl_srsce: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: 0 errors

Against run k, compared here from the two build folders:

.. list-table::
   :header-rows: 1

   * - what was compared
     - run l against run k
   * - step logs from synthesis through the final report (times, memory and paths left out)
     - equal
   * - synthesized netlist ``1_2_yosys.v``
     - equal except the source paths of the checkout in its attributes
   * - constraints after placement and after global routing
     - equal byte for byte; after the tree, two ``set_timing_derate`` lines of the 64x28 buffers stand in another
       order
   * - route guides for detailed routing
     - equal byte for byte
   * - detailed routing, violations after each iteration
     - 26,913, 3,188, 1,982, 77, 13, 12, 12, 0: the same
   * - ECO stage report
     - equal: the same two swaps, ``scan_out[5]`` at 307.6 ps after them
   * - LEF abstract, both timing models, both netlists, views check reports
     - equal byte for byte (and equal to the committed views, so ``rebuilt`` passed)
   * - GDS
     - the same 17,298,213 records; 190 differ, all of them the date stamps of the library and its structures
   * - SPEF at SS and FF; the views' constraints
     - equal except the date line of the SPEF and, in the FF constraints, the order of the same two derate lines
   * - sign-off report
     - every item and figure equal except paths, times and the ``record`` items, which run k did not have

So detailed routing, the ECO stage, the final stage and the views repeat as well, not only the stages up to the
third routing iteration that run k could show. Sign-off figures of run l (sign-off report; own checks for insertion):

.. list-table::
   :header-rows: 1

   * - figure
     - run l
   * - worst setup, functional mode
     - +11.3 ps at SS (output path to ``wgt_data[82]``; +13.2 ps register to register), +109.1 ps at TT, +159.1 ps
       at FF
   * - worst setup, shift mode
     - +892.9 ps at SS, +909.2 ps at TT, +917.7 ps at FF
   * - worst hold, both modes
     - +42.6 ps at SS, +22.1 ps at TT, +9.7 ps at FF (into the write data of bank 0)
   * - clock slew at TT (kit bar 60 ps)
     - 24.1 ps, 14,636 pins
   * - port registers from the mean arrival (bar 47.05 ps)
     - 29.8 ps at SS, 24.0 ps at TT, 21.0 ps at FF (577 registers of ``clk``); ``fabric_clk`` 11.4 ps at SS
   * - clk insertion, latest register (own bar 600 ps)
     - 571.4 ps at SS (mean 526.9 ps, earliest 358.4 ps), 348.8 ps at FF (mean 321.0 ps)
   * - hold buffers
     - 10,806 in the tree stage's repair, 761 in hold mending, 480 in global routing's repair (step logs equal to run
       k's)
   * - slew at SS
     - worst 297.1 ps (limit 320 ps), after the ECO stage's two swaps
   * - placed cells, cell area
     - 132,458, 16,784 um2 (115,279 logic cells); SLVT share 22.0%, flops behind gates 99.9%
   * - die
     - 51,054 um2 (265.572 x 192.24 um)
   * - power at TT (own check; SRAM part an estimate)
     - full load 28.80 mW; idle 2.9%, partial load 20.0% of it
   * - static IR drop (estimate)
     - 1.67% on VSS (11.7 mV), 1.06% on VDD
   * - routing
     - 0 router violations, 1,213,312 vias, 684,581 um of wire; DRC and LVS pass

Worst paths per mode and corner, and the clock items at the port registers, as run l's sign-off report gives them
(each line is a check item's name and text from the run's report.json):

.. code-block:: text

   slack setup/func/SS          0.013192 ns (at least 0), u_weight_engine/u_solver.ir[5]$_DFFE_PP_/QN to u_weight_engine/u_solver.u_program.word[14]$_DFF_P_/D
   slack output_setup/func/SS   0.011293 ns (at least 0), u_weight_engine/u_output.read_entry$_SDFF_PP0_/QN to wgt_data[82]
   slack hold/func/SS           0.042643 ns (at least 0), u_front/u_average.est_data[16]$_DFFE_PP_/QN to u_bank_array/u_bank0.u_macro/wd_in[16]
   slack output_hold/func/SS    0.091943 ns (at least 0), u_regs/u_read_response.q[26]$_SDFF_PP0_/QN to axil_rdata[26]
   slack setup/func/TT          0.17031 ns (at least 0), wgt_ready to u_weight_engine/u_output.stored[0]$_SDFF_PP0_/D
   slack output_setup/func/TT   0.10906 ns (at least 0), u_weight_engine/u_output.read_entry$_SDFF_PP0_/QN to wgt_data[82]
   slack hold/func/TT           0.022076 ns (at least 0), u_front/u_average.est_data[16]$_DFFE_PP_/QN to u_bank_array/u_bank0.u_macro/wd_in[16]
   slack output_hold/func/TT    0.061958 ns (at least 0), u_regs/u_read_response.q[26]$_SDFF_PP0_/QN to axil_rdata[26]
   slack setup/func/FF          0.24121 ns (at least 0), srs_tuser to u_srs_input/head_beat[11]$_DFFE_PP_/D
   slack output_setup/func/FF   0.15907 ns (at least 0), u_weight_engine/u_output.read_entry$_SDFF_PP0_/QN to wgt_data[21]
   slack hold/func/FF           0.009681 ns (at least 0), u_front/u_average.est_data[16]$_DFFE_PP_/QN to u_bank_array/u_bank0.u_macro/wd_in[16]
   slack output_hold/func/FF    0.043798 ns (at least 0), u_regs/u_read_response.q[26]$_SDFF_PP0_/QN to axil_rdata[26]
   slack setup/shift/SS         0.89286 ns (at least 0), rst_n to u_core_reset.sync_q1$_DFF_P_/D
   slack output_setup/shift/SS  6.6618 ns (at least 0), u_front/u_average.sums_real[34]$_SDFFE_PP0P_/QN to scan_out[4]
   slack hold/shift/SS          0.042643 ns (at least 0), u_front/u_average.est_data[16]$_DFFE_PP_/QN to u_bank_array/u_bank0.u_macro/wd_in[16]
   slack output_hold/shift/SS   0.091943 ns (at least 0), u_regs/u_read_response.q[26]$_SDFF_PP0_/QN to axil_rdata[26]
   slack setup/shift/TT         0.90918 ns (at least 0), rst_n to u_core_reset.sync_q1$_DFF_P_/D
   slack output_setup/shift/TT  6.7295 ns (at least 0), u_front/u_average.sums_real[34]$_SDFFE_PP0P_/QN to scan_out[4]
   slack hold/shift/TT          0.022076 ns (at least 0), u_front/u_average.est_data[16]$_DFFE_PP_/QN to u_bank_array/u_bank0.u_macro/wd_in[16]
   slack output_hold/shift/TT   0.061958 ns (at least 0), u_regs/u_read_response.q[26]$_SDFF_PP0_/QN to axil_rdata[26]
   slack setup/shift/FF         0.91768 ns (at least 0), rst_n to u_core_reset.sync_q1$_DFF_P_/D
   slack output_setup/shift/FF  6.7678 ns (at least 0), u_front/u_average.sums_real[34]$_SDFFE_PP0P_/QN to scan_out[4]
   slack hold/shift/FF          0.009681 ns (at least 0), u_front/u_average.est_data[16]$_DFFE_PP_/QN to u_bank_array/u_bank0.u_macro/wd_in[16]
   slack output_hold/shift/FF   0.043798 ns (at least 0), u_regs/u_read_response.q[26]$_SDFF_PP0_/QN to axil_rdata[26]
   clocks port_skew/func/SS/clk 0.029836 ns (at most 0.04705), u_weight_engine/u_output.stored[0]$_SDFF_PP0_/CLK at 0.5232, mean 0.4934; 0 of 577 port registers over
   clocks port_skew/func/SS/fabric_clk 0.011434 ns (at most 0.0941), u_regs/irq_q$_SDFF_PP0_/CLK at 0.5358, mean 0.5244; 0 of 85 port registers over
   clocks slew/func/TT          24.145 ps (at most 60), u_weight_engine/u_solver.slots[0].complex_slot.slot_im[17]$_DFF_P_/CLK; 0 of 14636 pins over
   clocks port_skew/func/TT/clk 0.02402 ns (at most 0.04705), u_weight_engine/u_output.stored[0]$_SDFF_PP0_/CLK at 0.3945, mean 0.3705; 0 of 577 port registers over
   clocks port_skew/func/TT/fabric_clk 0.0081921 ns (at most 0.0941), u_regs/irq_q$_SDFF_PP0_/CLK at 0.3956, mean 0.3874; 0 of 85 port registers over
   clocks port_skew/func/FF/clk 0.021002 ns (at most 0.04705), u_weight_engine/u_output.stored[0]$_SDFF_PP0_/CLK at 0.3221, mean 0.3011; 0 of 577 port registers over
   clocks port_skew/func/FF/fabric_clk 0.00625 ns (at most 0.0941), u_regs/irq_q$_SDFF_PP0_/CLK at 0.3131, mean 0.3068; 0 of 85 port registers over
   clocks port_skew/shift/SS/clk 0.029836 ns (at most 0.5), u_weight_engine/u_output.stored[0]$_SDFF_PP0_/CLK at 0.5232, mean 0.4934; 0 of 577 port registers over
   clocks port_skew/shift/SS/fabric_clk 0.011435 ns (at most 0.5), u_regs/irq_q$_SDFF_PP0_/CLK at 0.5358, mean 0.5244; 0 of 85 port registers over
   clocks slew/shift/TT         24.145 ps (at most 60), u_weight_engine/u_solver.slots[0].complex_slot.slot_im[17]$_DFF_P_/CLK; 0 of 14636 pins over
   clocks port_skew/shift/TT/clk 0.02402 ns (at most 0.5), u_weight_engine/u_output.stored[0]$_SDFF_PP0_/CLK at 0.3945, mean 0.3705; 0 of 577 port registers over
   clocks port_skew/shift/TT/fabric_clk 0.0081926 ns (at most 0.5), u_regs/irq_q$_SDFF_PP0_/CLK at 0.3956, mean 0.3874; 0 of 85 port registers over
   clocks port_skew/shift/FF/clk 0.021002 ns (at most 0.5), u_weight_engine/u_output.stored[0]$_SDFF_PP0_/CLK at 0.3221, mean 0.3011; 0 of 577 port registers over
   clocks port_skew/shift/FF/fabric_clk 0.0062503 ns (at most 0.5), u_regs/irq_q$_SDFF_PP0_/CLK at 0.3131, mean 0.3068; 0 of 85 port registers over

Its stages took (from the step logs and the times of the files each stage wrote; elapsed time and peak resident
memory):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - threads
   * - synthesis
     - 2 min 42 s
     - 1.0 GB
     - 8
   * - floorplan, macros, taps, grid
     - 1 min 33 s
     - 1.3 GB
     - 8
   * - global placement, resizing, detailed placement
     - 14 min 22 s
     - 2.4 GB
     - 8
   * - placement check and report
     - 3 min
     -
     - 8
   * - clock tree with its repair
     - 13 min 42 s
     - 3.1 GB
     - 6
   * - hold mending and the TT clock report
     - 6 min 5 s
     -
     - 4, 8
   * - global routing with repair
     - 20 min 44 s
     - 4.5 GB
     - 8
   * - detailed routing
     - 1 h 4 min 42 s
     - 44.2 GB
     - 12
   * - fill cells and the ECO stage
     - 2 min 50 s
     -
     - 8
   * - fill, extraction, reports, GDS
     - 5 min 27 s
     - 4.8 GB
     - 8
   * - hand-off views and their check
     - 3 min 13 s
     -
     - 3 sessions of 8
   * - sign-off run, beside the own checks
     - 30 min 31 s
     -
     - 8
   * - own checks, beside the views and sign-off
     - 42 min 23 s
     -
     - 8

The GDS came 2 h 15 min after the empty folder, and the whole ``make signoff`` took 2 h 57 min 42 s (19:05:04 to
22:02:46 by the machine's clock). Detailed routing took 16 minutes less than in run k with the same thread count and
the same result; what made run k's slower was not looked into. The layout is run k's (runs/route_k.png), since the GDS
differs only in its date stamps.
