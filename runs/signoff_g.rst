Sign-off on run g
=================

``signoff run signoff/yawl_srsce.toml -j 12 --record`` on run g's routed database and GDS (RTL 89283ce, flow as of
commit 9ed7ff4, views rebuilt from the same database by ``make views`` and copied into ``views/``), with the own
checks (``scripts/own_checks.sh``) beside it. The pending list at its start held no sign-off row: the three rows of
run f (hold on two scan inputs, clock slew on one leaf, port skew at SS) were removed before the run, since the
fixes of run g aim at them. The run took 41 minutes and ended:

.. code-block:: text

   SIGNOFF PASS yawl_srsce: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst slack of each mode and corner over register and input paths (``slack`` items ``setup/MODE/CORNER`` and
``hold/MODE/CORNER``). Output paths are worse for functional setup at TT and FF: ``output_setup/func/TT`` +123.8 ps and
``output_setup/func/FF`` +180.8 ps, both ``u_weight_engine/u_output.read_entry`` to ``wgt_data``, which are the figures
``setup_slack_func_TT_ns`` and ``setup_slack_func_FF_ns`` of ``report.json``. An earlier version of this record gave
the register paths' figures as the worst:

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
     - +7.9 ps
     - +172.7 ps
     - +243.2 ps
     - +42.5 ps
     - +24.7 ps
     - +9.0 ps
   * - shift
     - +892.7 ps
     - +909.1 ps
     - +917.5 ps
     - +42.5 ps
     - +24.7 ps
     - +9.0 ps

- Worst setup at SS: ``u_weight_engine/u_solver.ir[5]`` to ``u_solver.u_program.word[14]`` (run f: +11.6 ps). Worst
  hold at FF: ``u_front/u_average.est_data[99]`` into bank 0's write data (``wd_in[99]``).
- Clocks: port registers within 32.4 ps of the mean arrival at SS (577 registers; limit 47.05 ps; run f 58.7 ps),
  26.1 ps at TT and 22.7 ps at FF; fabric port registers within 11.1 ps. Clock slew at TT 24.3 ps (limit 60 ps; run
  f 77.4 ps). Mean clock latency 525 ps.
- Static IR drop 1.67% on VSS (11.7 mV) and 1.06% on VDD, an estimate, since sign-off's power includes SRAM power
  from the typical-only views.
- 132,497 placed cells (115,279 logic), cell area 16,787 um2, die 51,054 um2, 684,569 um of wire; power 41.6 mW on
  sign-off's workload at TT (15.1 mW of it in the macros, an estimate).
- DRC, LVS, routing, electrical, rtl, equiv, gatesim, power, mutants, crossings, constraints, exceptions and the
  rebuilt views all pass. N/A: frozen (nothing frozen), antenna (the kit has no antenna rules), levels (no hardened
  sub-block), faults (none listed), record (figures written, not compared).

The figures were written to runs/signoff.csv. The release run (``--release``) was not run.
