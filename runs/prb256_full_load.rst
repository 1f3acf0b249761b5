256-PRB symbol at full load
===========================

The specification asks that a 256-PRB symbol at the 64-PRB full load (32 antennas, 4 UEs, section type 6 for one
UE) fit the 500 us slot. The bench's ``test=prb256`` has 32 antennas and 2 UEs without section type 6, so its
151,884 cycles do not show that target. We ran the full load on the RTL of commit 777fd28 and again on that of
commit 646b02d (a job ends at the edge of its last weight beat), with no new test. Both gave the figures below.

The case follows ``workload`` in ``model/gen_cases.py`` at 256 PRBs: 32 antennas, cyclic shifts 0, 3, 6 and 9, the
workload's ``ueId`` values, ``ROOT`` 413 as in ``prb256`` (N_zc 761), and UE 1's section type 6 in 64 sections of
4 PRBs (``ST6_SECTIONS`` 64, timeout 200,000). It is written into a scratch folder as ``tests/cases/prb256``. The
bench reads its cases relative to its working folder, so ``test=prb256`` started there runs the full load, and it
checks every weight beat, the counts and ``JOB_CYCLES`` against the model as usual.

From the repository root:

.. code-block:: sh

   mkdir -p build/prb256_full
   cat > build/prb256_full/make_case.py << 'EOF'
   import sys
   sys.path.insert(0, "model")
   import numpy as np
   import gen_cases as g

   rng = np.random.default_rng(1)
   job_id = g.job_identifier(9, 1, 0, 3)
   config = g.make_config(256, 32, [0, 3, 6, 9], g.UE_IDS, job_id, root=413, st6_sections=64, st6_timeout=200000)
   taps = g.random_channel(rng, 32, 4, [1.0, 0.8, 1.2, 0.6])
   elements, scale = g.srs_symbol(config, taps, rng)
   config["noise_var"] = g.noise_variance(config, taps, scale)
   st6 = []
   for section in range(64):
       start = 4 * section
       st6 += g.section_beats(config, job_id, g.UE_IDS[1], start, 4,
                              g.st6_values(config, taps, scale, 1, start, 4), section_id=section)
   g.CASES_DIRECTORY = sys.argv[1]
   g.report("prb256", g.write_case(g.Case("prb256", config, g.srs_beats(elements), st6, taps, scale)))
   EOF
   python3 build/prb256_full/make_case.py build/prb256_full/tests/cases

   # one lane: the bench as sign-off builds it
   signoff run signoff/yawl_srsce.toml -j 4 --only bench --out build/signoff/bench
   (cd build/prb256_full && prlimit --stack=1000000000 ../signoff/bench/bench/obj/bench \
     +verilator+seed+1 +test=prb256 +period_ns=0.941)

The bench overrides no parameter, so for other lane counts we built it with Verilator from a copy of
``rtl/yawl_srsce.v`` whose ``MAC_LANES`` default is changed. That build takes a latch and AND model of
``ICGx1_ASAP7_75t_R``, because the kit's Verilog model carries timing checks that Verilator does not simulate. At one
lane it gives the sign-off bench's figures (55,823 cycles for ``test=workload``, 151,884 for ``test=prb256``, and
222,097 for the full load), so both builds count the same cycles.

.. code-block:: sh

   lanes=3
   out=build/prb256_full/lanes$lanes
   mkdir -p $out
   printf '%s\n' 'module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
     '  reg state;' '  always_latch if (!CLK) state = ENA | SE;' '  assign GCLK = CLK & state;' 'endmodule' \
     > $out/icg_model.v
   sed "s/parameter MAC_LANES = 1/parameter MAC_LANES = $lanes/" rtl/yawl_srsce.v > $out/yawl_srsce.v
   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $out/obj --top-module yawl_srsce_tb -o bench -Itb \
     $out/icg_model.v rtl/models/fakeram7_64x28.v rtl/models/fakeram_256x128.v \
     $(grep '^rtl/' rtl/files.f | grep -v yawl_srsce.v) $out/yawl_srsce.v tb/yawl_srsce_tb.sv
   (cd build/prb256_full && lanes$lanes/obj/bench +test=prb256 +period_ns=0.941)

The bench's lines at one lane:

.. code-block:: text

   job 0 (prb256): 24576 SRS beats, 4480 section beats, 2048 weight beats checked, 222097 cycles, JOB_CYCLES 222094
   FIGURE symbol256_cycles 222097
   BENCH PASS

and at three lanes:

.. code-block:: text

   job 0 (prb256): 24576 SRS beats, 4480 section beats, 2048 weight beats checked, 193990 cycles, JOB_CYCLES 193987
   FIGURE symbol256_cycles 193990
   BENCH PASS

Cycles are counted from the first SRS beat offered to the last weight beat accepted, at 941 ps.

.. list-table::
   :header-rows: 1

   * - load
     - ``MAC_LANES``
     - build
     - cycles
     - time
   * - ``test=prb256``: 32 antennas, 2 UEs, no section type 6
     - 1
     - sign-off's
     - 151,884
     - 142.9 us
   * - full load: 32 antennas, 4 UEs, section type 6 for UE 1
     - 1
     - sign-off's, and the Verilator copy
     - 222,097
     - 209.0 us
   * - full load
     - 2
     - Verilator copy
     - 195,714
     - 184.2 us
   * - full load
     - 3
     - Verilator copy
     - 193,990
     - 182.5 us

Every run passes, and the full load fits the slot with 58% to spare at one lane. The section split moves the figure
a little, because each section start adds three cycles and two header beats. With the same UE sent as two sections
of 255 and 1 PRBs, the figures are 221,787 cycles at one lane and 193,680 at three, 310 fewer.

Not checked: these are RTL runs only. No netlist ran the full load, and only one lane is hardened.
