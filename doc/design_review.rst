Design review
=============

The plan was reviewed twice by reading, against the requirements, the ASAP7 macro and cell views and the sign-off
tool's help, before and after the first specification. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. A row whose test or run does not exist yet says so in its last
column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Synchronous resets behind closed clock gates: gated flops get no edge at power-up, ``wgt_valid`` stays high
       through a reset with ``wgt_ready`` low, and a beat offered as ``rst_n`` falls completes in reset.
     - high
     - Every gate enable is ORed with its domain's synchronized reset, every ready and valid output is ANDed with the
       inverted synchronized reset, and a reset lasts at least four cycles.
     - bench runs ``test=core_reset`` and ``test=fabric_reset``; four-state Icarus run from power-up
       (``tests/fourstate``); sign-off ``gatesim`` on run h (release 1.0), in which every bench run, both resets among
       them, passes on the synthesized and the final netlist from all ones and from three random starts
   * - R2
     - The root gate closed only after a job's last weight, so an armed block waited most of the 5 ms period with the
       whole tree running.
     - high
     - The root gate closes whenever the sequencer is idle, or armed and waiting, with nothing pending.
     - bench run ``test=partial`` holds the block armed and waiting; idle power at TT from it on run h's routed
       database with extracted parasitics: standard cells 2.9% of full load (limit 12%), the clock 0.295 mW of the
       2.066 mW idle total
   * - R3
     - A core reset cut a symbol, the tail shifted the antennas of every later job, and section type 6 sections of the
       cut job were taken by the next one.
     - high
     - After a core reset or abort the SRS input drops beats until ``srs_tuser``. Sections carry the job's frame, slot
       and symbol, and stale ones are dropped and counted.
     - bench runs ``test=core_reset`` (tail of the cut symbol offered) and ``test=odd`` (stale section)
   * - R4
     - UEs on cyclic shifts 3, 6 and 9 kept their phase ramp, so their 12-RE subband averages were zero.
     - high
     - Each inverse output is derotated by the UE's cyclic shift from a 12-entry table before averaging.
     - model self test of a known channel for every UE; bench run ``test=workload`` bit-exact with shifts 0, 3, 6, 9
   * - R5
     - Four 64-RE segments at a step of 48 reached 16 REs into the next antenna.
     - high
     - Segment k covers REs 48k-8 to 48k+55, slots outside the antenna are zero, and the overlap buffer is cleared at
       every antenna.
     - bench runs at 64, 256 and 52 PRBs, back to back, bit-exact
   * - R6
     - With contiguous antenna shares two lanes needed one single-port bank in the same cycle.
     - medium
     - Antenna a is stored in bank a mod 8, and lane k reads only banks b with b mod ``MAC_LANES`` = k.
     - bench runs at 4, 8 and 32 antennas (``test=odd``, ``test=partial``, ``test=workload``); the weight engine's unit
       bench at ``MAC_LANES`` 1, 2 and 3
   * - R7
     - The override phase waited for a last-section flag that the stream does not carry.
     - medium
     - A job register gives the number of sections to take, and 0 skips the phase.
     - bench run ``test=workload`` (16 sections of 4 PRBs for one UE) and ``test=partial`` (count 0)
   * - R8
     - Jobs of 4 and 8 PRBs need tabulated low-PAPR sequences that the Zadoff-Chu recursion cannot produce.
     - medium
     - Such a job is rejected at arm with a configuration error, as the interface specification states.
     - bench run ``test=axil`` with the ``config_error`` case (8 PRBs)
   * - R9
     - An arm in the first fabric cycle after a core reset was lost although it answered OKAY, and a job that completed
       during a fabric reset never raised ``irq``.
     - medium
     - Command writes answer SLVERR while the core is in reset, and the arm is answered only after the core copied
       the job. Completion and errors are core levels from which the interrupt is rebuilt.
     - bench runs ``test=core_reset`` and ``test=fabric_reset``
   * - R10
     - The SRAM Liberty charges every clock edge, so a bank clocked through the whole job drew twice its 1.5 mW budget.
     - high
     - Each macro has its own clock gate, enabled only in the cycles that access it. Feed points are spread across
       each bump's pad.
     - per-instance macro power at TT on run h, from the typical-only SRAM views (an estimate): 0.145 mW per bank
       at full load, and 0.549 mW per delay-domain buffer, above the 0.4 mW budget; sign-off ``ir`` on run h adds
       the 1.5 and 0.4 mW budgets to each macro's Liberty power, so it draws 0.949 mW for a buffer: 1.67% on VSS and
       1.06% on VDD (limit 2%)
   * - R11
     - Hold buffers on 1,176 macro inputs and on scan paths took the block well past 50,000 cells.
     - medium
     - Macro clocks are placed early, and ``MAC_LANES`` is set from the placed cell count.
     - placed cell count by kind in runs/place_abc_mapping.rst (124,789 cells at one lane)
   * - R12
     - M6 and M8 both run horizontally, so an M5/M6 grid under an M8/M9 mesh had no crossing from M6 to M8.
     - medium
     - Sparse vertical M7 straps join M6 to M8.
     - sign-off ``grid`` (7 of 7 items) and ``ir`` (1.67% worst rail, limit 2%) pass on run h
   * - R13
     - Matched insertion delays were claimed to remove hold fixes on fabric-to-core paths, but both trees carry the
       full derate.
     - low
     - The claim is dropped, and hold repair covers the crossing paths at the fast corner.
     - sign-off timing of run h at FF: hold is met on every path, crossings among them (worst +9.0 ps, a bank's
       write data). Run f had missed on the SI pins of two core flops, mended in the flow since run g
   * - R14
     - The bank read budget was added up wrongly and left out clock derate and setup.
     - low
     - The budget is written out term by term in the specification.
     - bank read path reported at every placement (760 ps arrival, +123 ps, in run c)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One lost section type 6 packet hung the block, or made every later job take the next job's sections.
     - high
     - Only matching sections count. A section for a later symbol ends the phase and stays on the stream, and a
       programmed timeout ends the phase with ``ST6_TIMEOUT``.
     - bench runs ``test=odd`` (later symbol not accepted) and ``test=axil`` (``timeout`` case)
   * - S2
     - The root gate could close with ``srs_tready`` high in the drop state, so the next symbol's first beat was taken
       at the waking edge and lost.
     - high
     - ``srs_tready`` is a register ANDed with the registered root enable, so it is low whenever the gated logic is
       not clocked, and the beat with ``srs_tuser`` that ends the drop state is taken and held as the next job's
       first RE.
     - control unit bench (abort, pause, arm, next symbol); bench run ``test=core_reset``
   * - S3
     - The shadow copy was taken at the first SRS beat, so a fabric reset or a register write while armed changed the
       waiting job.
     - high
     - The core checks and copies the job registers when it accepts the arm, before the write is answered.
     - bench run ``test=fabric_reset``
   * - S4
     - The job registers could not map a section type 6 payload at carrier PRB 128 to a subband, nor tell UE 0x105 from
       0x201.
     - medium
     - ``START_PRB`` and four ``UE_ID`` registers join the shadow copy. The subband is taken relative to
       ``START_PRB``, and samples outside the allocation or for an unknown UE are dropped.
     - bench run ``test=odd`` (``START_PRB`` 24, UE IDs 0x105 and 0x201)
   * - S5
     - An asynchronous reset assertion reached running neighbours and the fabric's SLVERR decision untimed.
     - medium
     - Reset assertion is synchronized as well as release, with no asynchronous clear, so every reset path is timed.
     - sign-off on run h: ``crossings`` finds only the two reset synchronizers, and ``constrained`` no unconstrained
       endpoint in either mode; bench run ``test=core_reset``
   * - S6
     - With fewer than four UEs the absent UEs took most of the solver's common exponent.
     - medium
     - Only the active UEs' submatrix is inverted, and absent entries are zero and left out of the exponent.
     - weight engine unit bench with 1 to 3 UEs; bench runs ``test=partial`` and ``test=prb256``

Review of the registered weight outputs
---------------------------------------

The change that drives the weight stream's ports from registers (a head and a tail register in place of the
two-entry ring and its read multiplexer, and a valid register loaded from the next count and the next phase) was
reviewed before its RTL against the requirements, the interface specification and the plan. The review worked every
case by hand and ran a cycle model of the ring and of the change side by side over 3,000 random runs of 4,000 cycles
with resets, aborts, clock stops and random ``wgt_ready``, in which ``wgt_valid`` matched in every cycle and the
payload in every cycle with ``wgt_valid`` high. It also placed small sketches of both at SS to compare their paths.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - As first drawn, ``wgt_ready`` reached the load enables of both registers through the accept decode, three
       144-load selects in all. In the sketch this input path became the weight stream's worst, 78 ps worse than the
       multiplexer's output path, which has only +11.3 ps in the block (run l).
     - high
     - Every beat taken is also written to the tail, and the head's source is chosen by the count register alone,
       so ``wgt_ready`` reaches only the head's load enable.
     - run m's sign-off (runs/run_m.rst): ``wgt_ready`` to the head register is the worst setup path at TT,
       +165.2 ps; at SS the worst path, +14.1 ps, is a reset path, so it has at least that; the worst output path at
       SS is ``st6_tready`` at +88.3 ps, where run l's was ``wgt_data[82]`` at +11.3 ps
   * - W2
     - The change text placed the sequencer on the ungated clock. It is on the root clock, as are the count and the
       valid register, so the valid register cannot go stale while the root clock is stopped.
     - low
     - The valid register stays on the weight output's clock, whose gate enable holds the phase while a beat is
       stored or offered.
     - bench (unchanged) passes on the changed RTL, all 15 runs, ``test=core_reset`` and the abort runs among them
   * - W3
     - The specification did not say what the payload ports show while ``wgt_valid`` is low, and the change alters
       it (after the last beat the head keeps that beat).
     - low
     - The interface specification defines the payload only while ``wgt_valid`` is high.
     - the bench compares the payload only on accepted beats; the review's cycle model


Review of the delay lines of alternate polarity
-----------------------------------------------

Release 1.2 changes one unit's microarchitecture: every step of each butterfly's delay line stores its sample
inverted, and the feedback tap is inverted back when the line has an odd number of steps (``srsce_sdf_butterfly``).
The review had the specification and the change only. It compared the old and new butterfly cycle by cycle in Icarus
at every line length (1 to 32), 200,000 cycles each with random samples biased to saturation and rounding ties,
random clear pulses, framed and random combine, and found no difference in data or tag. A bounded proof from any
starting state (Yosys ``sat``) showed equal outputs from step DELAY + 3 on for lengths 1, 2 and 32, and the same proof
one step earlier failed as it should.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A copy between two lines' registers is now a direct wire from ``QN`` to ``D``. At FF with zero skew, 8 ps
       uncertainty and 5% derate it has 14.3 to 19.6 ps of hold slack, where the copy through an inverter had 19.4 to
       22.9 ps. Under the former flat 20 ps repair margin each of the 2,166 copies would take a buffer, and the saving
       would be lost after the tree.
     - medium
     - The flow repairs hold to a margin for each path class, derived from the difference between the flow's and
       sign-off's slack (doc/plan.rst, Hold margins). Register copies inside one leaf take 8 ps.
     - run p (runs/run_p.rst): hold buffers by path class after the tree and after routing, and sign-off ``slack``
       at FF in both modes
   * - D2
     - The data line has no clear. Started from the same raw bits (all zeros in a two-state simulator), the old and
       the new line differ at the output for the first DELAY + 2 cycles, with tag ``00``.
     - low
     - None needed: the tag line is cleared as before, and a sample tagged ``00`` is a filler that no later stage
       uses. Registers power up unknown in both designs.
     - four-state Icarus run from power-up (``tests/fourstate``); bench runs from reset (``make test``)
   * - D3
     - The cell saving might come from a buffer-removal step rather than from the change: mapped with the stock
       script, ABC builds a direct ``QN`` to ``D`` copy as a buffer.
     - low
     - The saving is counted in the placed netlist, after synthesis buffers are removed at the floorplan.
     - runs/synth_mapping.rst (2,027 fewer synthesized cells); inverters that feed only register D pins, counted by
       scripts/cell_breakdown.py on run p's placed database

The review did not examine scan shift on a real netlist or sign-off's equivalence check on it, which the release run
covers (``gatesim``, ``equiv``, ``rtl`` and the own ``scan_shift`` check).
