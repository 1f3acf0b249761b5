Sign-off on run e
=================

``signoff run signoff/yawl_srsce.toml -j 10 --record`` on run e's routed database and GDS (RTL 89283ce, flow as of
commit c289ecf), started at the end of the flow. The session ended before the run did: the lines below are every
check that had finished, copied from the run's log (long lines cut at 260 characters). drc, routing, rtl, mutants,
goals, record, levels and faults had not finished, so the run has no verdict and runs/signoff.csv was not written.
Every failing item is listed in signoff/pending.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 86 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  bench        15 of 15 items passed, 119 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  grid         7 of 7 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  crossings    3 of 3 items passed, 621 s
   PASS  macros       11 of 11 items passed, 739 s
   FAIL  electrical   6 of 13 items passed, 793 s
           fail slew/func/SS: 14 pins over; worst u_front/_092247_/A 0.3234 ns (at most 0.32), u_front/_092913_/B 0.3232 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst u_front/_092247_/A 0.3204 ns (at most 0.32), u_front/_092913_/B 0.3202 ns (at most 0.32)
           fail slew/func/FF: 58 pins over; worst u_weight_engine/_66920_/A 0.3369 ns (at most 0.32), u_weight_engine/_66921_/A1 0.3368 ns (at most 0.32)
           fail slew/shift/SS: 14 pins over; worst u_front/_092247_/A 0.3234 ns (at most 0.32), u_front/_092913_/B 0.3232 ns (at most 0.32)
           fail slew/shift/TT: 2 pins over; worst u_front/_092247_/A 0.3204 ns (at most 0.32), u_front/_092913_/B 0.3202 ns (at most 0.32)
           fail slew/shift/FF: 58 pins over; worst u_weight_engine/_66920_/A 0.3369 ns (at most 0.32), u_weight_engine/_66921_/A1 0.3368 ns (at most 0.32)
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[4], scan_out[10], scan_out[11], scan_out[6], scan_out[7] and 2 more
   PASS  parasitics   3 of 3 items passed, 797 s
   FAIL  slack        27 of 36 items passed, 802 s
           fail setup/func/SS: -2.5558 ns (at least 0), scan_en to u_weight_engine/lanes[0].u_lane.gram_entries[4].pair_entry.value_im[32]$_DFF_P_/SE; 14128 of 45273 endpoints miss, by 1.379e+04 ns in all
           fail hold/func/SS: -0.02861 ns (at least 0), u_sequencer/u_shadow.q[277]$_DFF_P_/QN to u_power/wake_q$_DFF_P_/SI; 7 of 45271 endpoints miss, by 0.1127 ns in all
           fail setup/func/TT: -1.6444 ns (at least 0), scan_en to u_weight_engine/lanes[0].u_lane.gram_entries[4].pair_entry.value_im[32]$_DFF_P_/SE; 12931 of 45273 endpoints miss, by 8059 ns in all
           fail hold/func/TT: -0.020656 ns (at least 0), u_sequencer/u_shadow.q[277]$_DFF_P_/QN to u_power/wake_q$_DFF_P_/SI; 17 of 45271 endpoints miss, by 0.06876 ns in all
           fail setup/func/FF: -1.239 ns (at least 0), scan_en to u_weight_engine/lanes[0].u_lane.gram_entries[6].pair_entry.value_im[28]$_DFF_P_/SE; 11632 of 45273 endpoints miss, by 5414 ns in all
           fail hold/func/FF: -0.024873 ns (at least 0), srs_tvalid to u_power/wake_q$_DFF_P_/D; 51 of 45271 endpoints miss, by 0.3021 ns in all
           fail hold/shift/SS: -0.02861 ns (at least 0), u_sequencer/u_shadow.q[277]$_DFF_P_/QN to u_power/wake_q$_DFF_P_/SI; 7 of 30540 endpoints miss, by 0.1127 ns in all
           fail hold/shift/TT: -0.020656 ns (at least 0), u_sequencer/u_shadow.q[277]$_DFF_P_/QN to u_power/wake_q$_DFF_P_/SI; 17 of 30540 endpoints miss, by 0.06876 ns in all
           fail hold/shift/FF: -0.024873 ns (at least 0), srs_tvalid to u_power/wake_q$_DFF_P_/D; 51 of 30540 endpoints miss, by 0.3021 ns in all
   PASS  corners      11 of 11 items passed, 802 s
   FAIL  lvs          6 of 7 items passed, 891 s
           fail shorts: 144 shorts: VSS to clknet_0_u_weight_engine/u_solver.slots[9].slot_clk to net7747 to net8468, VDD to bank_read_data[10] to bank_read_data[546] to clknet_0_u_st6/timer_clk, clknet_leaf_62_u_front/u_correlator.pipe_clk to u_front/_036194_
   PASS  power        4 of 4 items passed, 1315 s
   PASS  gatesim      22 of 22 items passed, 1466 s
   PASS  ir           2 of 2 items passed, 1852 s
   PASS  exceptions   3 of 3 items passed, 1853 s
   PASS  constrained  19 of 19 items passed, 1854 s
   FAIL  clocks       11 of 16 items passed, 1854 s
           fail port_skew/func/SS/clk: 0.11494 ns (at most 0.04705), u_power/enable_q$_DFF_P_/CLK at 0.6216, mean 0.5067; 1100 of 14253 port registers over
           fail slew/func/TT: 92.223 ps (at most 60), u_st6/write_sample[61]$_DFF_P_/CLK; 17 of 14637 pins over
           fail port_skew/func/TT/clk: 0.083676 ns (at most 0.04705), u_power/enable_q$_DFF_P_/CLK at 0.4638, mean 0.3801; 21 of 14253 port registers over
           fail port_skew/func/FF/clk: 0.066344 ns (at most 0.04705), u_power/enable_q$_DFF_P_/CLK at 0.3751, mean 0.3088; 3 of 14253 port registers over
           fail slew/shift/TT: 92.223 ps (at most 60), u_st6/write_sample[61]$_DFF_P_/CLK; 17 of 14637 pins over
   PASS  sdc          21 of 21 items passed, 1855 s

Worst slack by mode and corner (``slack`` check):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - -2.556 ns (scan_en into SE pins, 14,128 endpoints)
     - -28.6 ps (7 endpoints)
   * - func, TT
     - -1.644 ns (scan_en)
     - -20.7 ps (17 endpoints)
   * - func, FF
     - -1.239 ns (scan_en)
     - -24.9 ps (51 endpoints)
   * - shift, SS, TT, FF
     - met
     - as in func

The functional setup misses all start at ``scan_en``, which the functional mode left free. The worst functional
setup path that does not start there was not read from this run, because its reports list only the worst paths.
constraints/func_mode.sdc now holds ``scan_en`` at 0 in the functional mode for the next run.

The static drop was 1.06% on VDD and 1.68% on VSS against 2% (``ir``), with the workload's power; the ``power``
check passed on the full-load window of ``test=workload``.
