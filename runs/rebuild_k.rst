Run j: a rebuild that repeats
=============================

Run h, release 1.0, was built from a clean checkout, but its sign-off first failed on ``rebuilt``: the committed
timing models were run g's, and run g's routing differed from run h's by one global-route via. The cause had not
been found, so a later ``make signoff`` could not be expected to reproduce the committed views. This record gives
the cause, the fix, run j, the first clean build with it, which a machine stop ended in detailed routing, and run k,
the clean build that followed.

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
written from them is equal, and the guides that detailed routing reads are equal. Detailed routing, the final stage
and the views ran once, in run j only, so their repeat is not shown here.

The tree of the new flow is close to run h's: the same tree report at TT (14,646 clock pins, worst slew 42.2 ps,
none over 55 ps), 761 hold mending buffers against 759, and the same worst slack after the tree (+3.93 ps setup,
+11.54 ps hold with the flow's margins).
