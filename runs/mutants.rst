Mutants
=======

``signoff run signoff/yawl_srsce.toml --only mutants`` draws 30 mutants over all modules and 20 in control logic.
On RTL e0fcb97 the benches caught 24 of 30 (bar 26) and 16 of 20 (bar 14). We then added the ``scale`` run (a weak
channel with weight shifts 14 and 15, and full-scale section type 6 estimates on 32 antennas with shifts 22 to 24),
a STATUS read in the fabric cycle after every ARM response, a second ARM refused while armed with the clock stopped,
and a CLEAR as the first access after a fabric reset. The figures became 24 of 30 and 17 of 20 (one control mutant
was set aside by the tool and its replacement is caught).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 441 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The survivors of the draw over all modules, and why no legal input reaches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason it survives
   * - 0
     - ``lanes_busy`` stuck at 1 (lane clock-gate enable)
     - the lane's registers load only when an operation is in flight, so the extra clock edges change power and no
       output; the tool's proof did not finish on a design of this size
   * - 5
     - weight rounding compare ``i + 1 == round_shift``, bit 4 of the constant
     - needs a subband exponent E of 19 or 35. With 16-bit estimates on 32 antennas the largest matrix entry is below
       2^36 + 2^32, so eA is at most 14, nmin at most 23 and s2 at least 17, and E = nmin + eA - s2 - 3 is at most 17
       (the ``strong`` case reaches 17)
   * - 9
     - 40-bit saturation of G + NOISE_VAR
     - the diagonal is a sum of squares below 2^36 + 2^32, so bits 42:39 of the sum are never 1111
   * - 10
     - positive saturation of the first butterfly of transform stage 1
     - correlator outputs are at most 92,680 per part and the stage-1 difference halves to at most 92,682, against
       131,072 for saturation; inverse inputs are 14-bit and reach at most 92,682 there too
   * - 11
     - ``command_answered`` stuck at 1 in the logic of ``bresp_q``
     - only changes ``axil_bresp`` while ``axil_bvalid`` is low, which the AXI4-Lite protocol does not define
   * - 16
     - low saturation of the derotation
     - the derotation inputs are at most 2^17 per part, so the rounded product stays above -179,043 against -2^20

The specification asks for saturation at every store, so these limits stay in the design.

Mutant 11 showed that ``axil_bresp`` could change while no response was offered. The interface specification now
states that the response outputs keep the last response between responses, and the bench checks it, with a CLEAR
that waits for the core right after an error response. On RTL 8bcf5fa with that bench the figures are 26 of 30
(bar 26) and 16 of 20 (bar 14), and the check passes:

.. code-block:: text

   signoff run signoff/yawl_srsce.toml -j 4 --only mutants
   survivors (all): 1 lanes_busy stuck at 1, 7 round_shift constant, 10 stage-1 saturation, 16 derotation saturation
   survivors (control): 96 st6 flush_next, 97 front_tail_q reset value, 103 solver hazard compare

The four survivors over all modules are the unreachable ones above. Of the control survivors, 96 is equivalent
(``flush_error`` is already set in the sample state), 97 keeps one clock gate open for one extra cycle after reset,
and 103 only adds stall cycles to the solver, which the 75,000-cycle bound does not see.

Release run
-----------

The release run of release 1.0 (run h, ``--release``, runs/release_1.0.rst) drew the same survivors over all modules
(1, 7, 10, 16) and, in control logic, 96, 103 and 111; 97 was set aside by the tool and redrawn. The mutants check
passed (26 of 30, 17 of 20). Survivor 111 is new: ``control[2:0] == KIND_EXPO`` stuck at 1 in ``writes_slot`` of
``rtl/srsce_solver.v``. By reading the interlock, it marks every instruction in flight as a writer of ``SLOT_S2`` or
``SLOT_EA``, so the hazard term can only be true more often: the solver stalls more but computes the same weights,
as with 103. No test catches it yet. A bench assertion on the solver's exact cycles per subband, against the
schedule that the reference model implies, would catch both 103 and 111; it has not been written, and both stay
listed here as open.

Solver pace check
-----------------

We first wrote the check as a monitor of the solver's issue signal, compiled under a define in a second bench. The
mutants check cannot build it, because it simulates a flattened netlist in which the solver's internal names are
gone:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 130 s
           error run: the bench does not build: %Error: tb/yawl_srsce_tb.sv:1445:24: Can't find definition of 'u_weight_engine' in dotted scope/variable: 'dut.u_weight_engine'

The testbench now checks the schedule at the ports instead, in every run. With at most eight antennas and
``wgt_ready`` held high, the lanes finish their share of a subband while the solver runs, so each subband's first
weight beat follows the previous one's by exactly one solver run. A run takes two cycles from the pending Gram matrix
to the first issue, END's issue cycle, seven cycles to the publish of Im and one more before the next run starts.
``scripts/gen_solver_program.py --schedule tb/yawl_srsce_solver_schedule.svh`` replays the ROM's program under the
interlock's rules and writes END's issue cycle (380), so the bench expects 390 cycles. The ROM it writes stays
byte-identical. Seven of the eleven runs check 181 subband intervals between them (3 to 45 each), and the ``odd``
run fails if it checks none.

The replay differs from ``schedule()`` in one rule. The running maximum is not interlocked, because EXPO takes it at
its own write-back, after every older FIN_MAX instruction has written back. ``schedule()`` still holds an EXPO until
8 cycles after the last of them. At both EXPO instructions (10 and 165) that is 7 cycles more than the hardware
waits, so the plan that the generator prints ends at cycle 394 ("about 395 cycles") and the hardware's at 380. In a
scratch build of the bench, a monitor of the issue signal saw every instruction of all 388 program runs of the
eleven runs issue at the replayed cycle, once the cycles spent waiting for Im were taken into account. The list
scheduler with the hardware's rule gives the same ROM, and we left it unchanged.

We made three changes by hand, each in a copy of the RTL, and ran the bench on them:

.. list-table::
   :header-rows: 1

   * - change in ``rtl/srsce_solver.v``
     - subband interval
     - runs failed
   * - mutant 111, ``control[2:0] == KIND_EXPO`` stuck at 1 in ``writes_slot``
     - 492 cycles
     - all 5 tried (odd, scale, partial, malformed, axil)
   * - ``control[16:12] == slot`` stuck at 1 in the shift-amount source, which adds stalls
     - 469 cycles
     - 7 of 11
   * - mutant 103, ``control[6:5] == FIN_RF`` inverted at the ac stage in the shift-amount source
     - 390 cycles
     - 0 of 11

On RTL 90aa260 with this bench, ``signoff run signoff/yawl_srsce.toml -j 4 --only design,bench,coverage,mutants``
passed design, bench and coverage and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 502 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survivors
   * - all modules
     - 26 of 30
     - 1, 7, 10, 16 (the unreachable ones above)
   * - control logic
     - 18 of 20
     - 96, 103

Mutant 111 is caught, first by the ``scale`` run. Mutant 103 adds no stall, contrary to the reading above. Its term
compares a destination field with the source of a shift amount (slots 22 to 24), and no ROM word has a destination
above 21, so the term is 0 with and without the mutant and no signal changes. The tool's proof did not finish, so it
stays a survivor. The eleven runs took 6.2 s together. The gate-level runs also run the pace check. With this bench,
``signoff run signoff/yawl_srsce.toml -j 4 --only gatesim`` on run g's synthesis and final netlists passed 22 of 22
items (every run from three random starts and from all ones, 626 s).

Registered weight outputs
-------------------------

On the RTL with the head and tail registers of the weight output (commit 98e4131), ``make test JOBS=6`` passed the
bench (15 of 15), coverage and mutants. The draw caught 26 of 30 over all modules and 18 of 20 in control logic (one
more proved equivalent, one set aside by rule). The survivors are the same as before: 1, 7, 10 and 16 over all
modules, 96 and 103 in control logic. No survivor lies in the changed modules (weight output, sequencer, top). The
first version of the change, in which ``wgt_ready`` also reached the tail's load enable (commit d2245de, stopped during
synthesis), drew a different sample and caught 25 of 30 over all modules, below the bar of 26; its fifth survivor was not
recorded before the folder was reused, and that version was replaced after the review for timing, not for the
mutants.

Collision mends
---------------

On the RTL that mends the section type 6 rest, the abort against the last weight beat and the withdrawn AXI4-Lite
requests, with the collision tests (commit 4557d15), ``make test JOBS=4`` passed: bench 16 of 16, coverage, and
mutants 26 of 30 over all modules and 18 of 20 in control logic (one more proved equivalent, one set aside by rule).
The survivors are the same mutations as before under new numbers, since the changed code moves the draw: 1, 7, 10
and 16 over all modules, and in control logic 97 (``PARSE_SAMPLE`` case match stuck at 0 in ``flush_next`` of
``srsce_st6``, the former 96) and 105 (the solver hazard compare, the former 103). No new survivor lies in the changed
code.
