Sign-off on run f
=================

``signoff run signoff/yawl_srsce.toml -j 12 --record`` on run f's routed database and GDS (RTL 89283ce, flow as of
commit 8deec66), with the own checks (``scripts/own_checks.sh``) beside it. The pending list at its start held the
hold and clock-slew misses that the probes on the final extraction had shown (runs/route_f.rst), but not the port
skew at SS, which the probes, on a narrower set of port registers (556 against sign-off's 576, and a different
mean), had put inside the limit. The first run therefore failed ``clocks`` on an item that was not pending; that row
was then added, and the run was repeated from the same databases and the same commit.

Figures of the first run (``report.json``), in ns unless marked:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +0.0116
     - +0.1144
     - +0.1696
     - -0.0171
     - -0.0102
     - -0.0133
   * - shift
     - +0.8934
     - +0.9095
     - +0.9186
     - -0.0171
     - -0.0102
     - -0.0133

Port skew 58.7 ps at SS (limit 47.05 ps, 3 of 576 port registers over), clock slew 77.4 ps at TT (limit 60 ps, 7 of
14,637 pins), clock latency 508 ps (mean), 136,083 placed cells (115,279 logic), cell area 17,049 um2, 691,846 um of
wire, static IR drop 1.67% (11.7 mV), power 41.8 mW on sign-off's workload (SRAM power from typical-only views and
``power.macro_mw``: an estimate). DRC (108 of 540 windows, as the check draws them), LVS and routing pass.

First run
---------

.. code-block:: text

   signoff 1.6d: yawl_srsce (block, asap7); logs in [build path cut]
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 82 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  bench        15 of 15 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 502 s
   PASS  crossings    3 of 3 items passed, 519 s
   PASS  equiv        6 of 6 items passed, 528 s
   PASS  grid         7 of 7 items passed, 535 s
   PASS  electrical   13 of 13 items passed, 678 s
   PASS  parasitics   3 of 3 items passed, 685 s
   OPEN  slack        30 of 36 items passed, 689 s
           fail hold/func/SS: -0.017081 ns (at least 0), scan_in[8] to u_regs/g_ue[3].u_ue_id.q[14]$_SDFF_PP0_/SI; 2 of 30537 endpoints miss, by 0.02353 ns in all [open: hold misses on a few scan SI pins in the functional mode, run f before sign-off wit
           fail hold/func/TT: -0.010183 ns (at least 0), scan_in[10] to u_weight_engine/u_output.beat_antennas[3]$_DFFE_PP_/SI; 1 of 30537 endpoints miss, by 0.01018 ns in all [open: hold misses on a few scan SI pins in the functional mode, run f before
           fail hold/func/FF: -0.013305 ns (at least 0), scan_in[10] to u_weight_engine/u_output.beat_antennas[3]$_DFFE_PP_/SI; 2 of 30537 endpoints miss, by 0.01436 ns in all [open: hold misses on a few scan SI pins in the functional mode, run f before
           fail hold/shift/SS: -0.017081 ns (at least 0), scan_in[8] to u_regs/g_ue[3].u_ue_id.q[14]$_SDFF_PP0_/SI; 2 of 30540 endpoints miss, by 0.02353 ns in all [open: hold misses on a few scan SI pins in the functional mode, run f before sign-off wi
           fail hold/shift/TT: -0.010183 ns (at least 0), scan_in[10] to u_weight_engine/u_output.beat_antennas[3]$_DFFE_PP_/SI; 1 of 30540 endpoints miss, by 0.01018 ns in all [open: hold misses on a few scan SI pins in the functional mode, run f befor
           fail hold/shift/FF: -0.013305 ns (at least 0), scan_in[10] to u_weight_engine/u_output.beat_antennas[3]$_DFFE_PP_/SI; 2 of 30540 endpoints miss, by 0.01436 ns in all [open: hold misses on a few scan SI pins in the functional mode, run f befor
   PASS  corners      11 of 11 items passed, 689 s
   PASS  lvs          7 of 7 items passed, 741 s
   PASS  macros       11 of 11 items passed, 963 s
   PASS  gatesim      22 of 22 items passed, 1091 s
   PASS  power        4 of 4 items passed, 1393 s
   PASS  exceptions   3 of 3 items passed, 1493 s
   PASS  constrained  19 of 19 items passed, 1494 s
   FAIL  clocks       13 of 16 items passed, 1494 s
           fail port_skew/func/SS/clk: 0.058698 ns (at most 0.04705), u_weight_engine/u_output.entry_1[130]$_DFFE_PP_/CLK at 0.5498, mean 0.4911; 3 of 576 port registers over
           fail slew/func/TT: 77.353 ps (at most 60), u_st6/write_sample[43]$_DFF_P_/CLK; 7 of 14637 pins over [open: the seven section type 6 write registers on one split leaf of the write gate see a 77 ps clock edge at TT (limit 60 ps), run f before s
           fail slew/shift/TT: 77.353 ps (at most 60), u_st6/write_sample[43]$_DFF_P_/CLK; 7 of 14637 pins over [open: the seven section type 6 write registers on one split leaf of the write gate see a 77 ps clock edge at TT (limit 60 ps), run f before 
   PASS  sdc          21 of 21 items passed, 1495 s
   PASS  routing      6 of 6 items passed, 1706 s
   PASS  drc          3 of 3 items passed, 1728 s
   PASS  ir           2 of 2 items passed, 1733 s
   PASS  rtl          6 of 6 items passed, 2798 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_start_ns=446 bench_workload_end_ns=1.0546e+05 bench_symbol_cycles=55823 bench_wake_cycles=3 bench_partial_start_ns=445 bench_partial_end_ns=47495 bench_idle_start_ns=47495 bench_idle_end_ns=71189 bench_symbol256_cycles=1.5188e
   SIGNOFF FAIL yawl_srsce (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Second run
----------

The same command after the port-skew row was added to signoff/pending (``--out`` to a folder of its own, run beside
the end of the first). It wrote runs/signoff.csv.

.. code-block:: text

   signoff 1.6d: yawl_srsce (block, asap7); logs in [build path cut]
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 85 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  crossings    3 of 3 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 541 s
   PASS  grid         7 of 7 items passed, 583 s
   PASS  lvs          7 of 7 items passed, 798 s
   PASS  electrical   13 of 13 items passed, 822 s
   PASS  parasitics   3 of 3 items passed, 832 s
   OPEN  slack        30 of 36 items passed, 837 s
           fail hold/func/SS: -0.017081 ns (at least 0), scan_in[8] to u_regs/g_ue[3].u_ue_id.q[14]$_SDFF_PP0_/SI; 2 of 30537 endpoints miss, by 0.02353 ns in all [open: two scan inputs miss hold into the first flop of their chain, in both modes, run f:
           fail hold/func/TT: -0.010183 ns (at least 0), scan_in[10] to u_weight_engine/u_output.beat_antennas[3]$_DFFE_PP_/SI; 1 of 30537 endpoints miss, by 0.01018 ns in all [open: two scan inputs miss hold into the first flop of their chain, in both 
           fail hold/func/FF: -0.013305 ns (at least 0), scan_in[10] to u_weight_engine/u_output.beat_antennas[3]$_DFFE_PP_/SI; 2 of 30537 endpoints miss, by 0.01436 ns in all [open: two scan inputs miss hold into the first flop of their chain, in both 
           fail hold/shift/SS: -0.017081 ns (at least 0), scan_in[8] to u_regs/g_ue[3].u_ue_id.q[14]$_SDFF_PP0_/SI; 2 of 30540 endpoints miss, by 0.02353 ns in all [open: two scan inputs miss hold into the first flop of their chain, in both modes, run f
           fail hold/shift/TT: -0.010183 ns (at least 0), scan_in[10] to u_weight_engine/u_output.beat_antennas[3]$_DFFE_PP_/SI; 1 of 30540 endpoints miss, by 0.01018 ns in all [open: two scan inputs miss hold into the first flop of their chain, in both
           fail hold/shift/FF: -0.013305 ns (at least 0), scan_in[10] to u_weight_engine/u_output.beat_antennas[3]$_DFFE_PP_/SI; 2 of 30540 endpoints miss, by 0.01436 ns in all [open: two scan inputs miss hold into the first flop of their chain, in both
   PASS  corners      11 of 11 items passed, 837 s
   PASS  gatesim      22 of 22 items passed, 1206 s
   PASS  macros       11 of 11 items passed, 1337 s
   PASS  power        4 of 4 items passed, 1348 s
   PASS  exceptions   3 of 3 items passed, 1596 s
   PASS  constrained  19 of 19 items passed, 1597 s
   OPEN  clocks       13 of 16 items passed, 1597 s
           fail port_skew/func/SS/clk: 0.058698 ns (at most 0.04705), u_weight_engine/u_output.entry_1[130]$_DFFE_PP_/CLK at 0.5498, mean 0.4911; 3 of 576 port registers over [open: three weight output registers (u_weight_engine/u_output.entry_0[130], e
           fail slew/func/TT: 77.353 ps (at most 60), u_st6/write_sample[43]$_DFF_P_/CLK; 7 of 14637 pins over [open: the seven section type 6 write registers on one split leaf of the write gate see a 77 ps clock edge at TT (limit 60 ps), run f before s
           fail slew/shift/TT: 77.353 ps (at most 60), u_st6/write_sample[43]$_DFF_P_/CLK; 7 of 14637 pins over [open: the seven section type 6 write registers on one split leaf of the write gate see a 77 ps clock edge at TT (limit 60 ps), run f before 
   PASS  sdc          21 of 21 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  routing      6 of 6 items passed, 1779 s
   PASS  drc          3 of 3 items passed, 1836 s
   PASS  rtl          6 of 6 items passed, 2687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_start_ns=446 bench_workload_end_ns=1.0546e+05 bench_symbol_cycles=55823 bench_wake_cycles=3 bench_partial_start_ns=445 bench_partial_end_ns=47495 bench_idle_start_ns=47495 bench_idle_end_ns=71189 bench_symbol256_cycles=1.5188e
   SIGNOFF OPEN yawl_srsce (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
