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
