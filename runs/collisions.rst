Collision tests
===============

Three faults of the RTL of 777fd28 were found at the ports of the block, each at ``MAC_LANES`` = 1 and 3:

- The rest of a section type 6 section that the timeout or an ``ABORT`` cut was read by the next job's override
  phase as section starts. About half of the cuts blocked the stream until a job's key passed the key that the body
  beats happened to hold, and the others dropped the rest as a stale section, counted in ``DROPPED``.
- An ``ABORT`` that reached the core in the edge of the last weight beat, or in the edge after it, gave all weights
  and then ``SRS_DROP``, with or without ``DONE``. An ``ARM`` in the edge after the last beat was refused.
- A ``COMMAND`` write whose valids a fabric reset withdrew before the handshake was carried out, and a read so
  withdrawn was answered.

Causes and mends
----------------

- ``srsce_st6`` kept no record that a section was open when its phase ended. A flag of the open section now survives
  the next start and the abort's unit clear, and is cleared by the core reset. The next override phase opens
  ``st6_tready`` at once and drops the rest up to ``st6_tlast`` in a parser state that counts nothing.
- ``srsce_weight_out`` gave ``done`` one edge after the last beat, and the sequencer ended the weights phase on it,
  so an abort still saw a busy core. ``done`` now comes with the last beat's handshake, the weights phase and the
  ``DONE`` level follow it in that edge, and the unit clear and the SRS input's abort are withheld when the abort
  meets it. A first version let ``wgt_ready`` reach the abort decision, and through the SRS input's job start every
  phase and job counter register, which missed setup by 144.3 ps at SS at placement. The phases now take the abort
  command from registers alone, which ends them the same way in that edge, and the SRS input takes the abort from a
  register one edge later.
- ``srsce_axil_regs`` executed a write, and answered a read, one edge after raising its readies without looking at
  the valids. Both now need the valids high at the edge of the handshake.

The bench's ``axil_hold_response`` lowered the valids in the same time step as the handshake edge, which the slave
now samples, so the existing ``fabric_reset`` run failed (``no AXI4-Lite response to hold``). It lowers them at the
next falling ``clk`` edge, as ``axil_transfer`` does. Its checks are unchanged.

Tests
-----

Three tests were added to the top-level bench and run in sign-off's bench as one run, ``test=collisions``, since the
bench allows twelve runs. Each can also be started by name.

- ``st6_cut`` cuts a 26-beat section eight times, by the timeout and by an ``ABORT``, at fixed and random beats with
  random body data, and the first body beats looking like beat 0 of a later section. The next job must take its own
  section alone, with no length error, and leave no beat on the stream.
- ``abort_last`` sweeps an ``ABORT`` cycle by cycle from 10 cycles before to 6 after the last weight beat, and an
  ``ARM`` from 7 before to 4 after. Every outcome must be one order of the two requests, and the order may change only
  once along the sweep.
- ``fabric_withdrawn`` offers a ``CLEAR``, an ``ARM`` and a ``STATUS`` read, and withdraws each by a fabric reset
  before the handshake. Nothing may change and no response may come.

On the RTL of 777fd28 with these tests (sign-off's build, ``MAC_LANES`` = 1):

.. code-block:: text

   st6_cut: BENCH FAIL section cut by the timeout after 13 of 26 beats: the next job took 0 sections, dropped 0 and
     counted 0 length errors, expected its own section alone, and 27 beats stay on the section type 6 stream
   abort_last: BENCH FAIL ABORT with its W handshake 3 cycles before the last weight beat: all 24 beats given with
     wgt_last, but STATUS 0x00001000 and srs_tready high, expected 0x00000004 (DONE, idle, the input in hold)
   fabric_withdrawn: BENCH FAIL CLEAR withdrawn by the fabric reset before its handshake was carried out:
     STATUS 0x00000000, expected 0x00000004 with DONE kept
   OPEN  bench        15 of 16 items passed, 24 s

On 5cface4, with the same bench:

.. code-block:: text

   st6_cut: BENCH PASS
   abort_last: BENCH PASS
   fabric_withdrawn: BENCH PASS
   PASS  bench        16 of 16 items passed, 27 s

``make test`` on 4557d15 passed (bench 16 of 16, coverage 94.97% of lines and 94.87% of branches, mutants 26 of 30
and 18 of 20). At ``MAC_LANES`` = 3 the bench cannot be built by sign-off, which allows no parameter override, so we
built it with Verilator from a copy of ``rtl/yawl_srsce.v`` with the parameter changed (the recipe of
runs/prb256_full_load.rst). All twelve runs passed there on 5cface4, and the three tests failed there on 777fd28 as
at one lane.

Not covered
-----------

- The sweeps use one job size (6 antennas, 2 UEs) and one seed. A fabric reset is tried at one phase against the
  withdrawn request only.
- The cut sections lie outside the job's PRBs, so a misread rest would show in the counts, not in the weights.
- An ``ARM`` and an ``ABORT`` are taken to reach the core equally fast, since both are writes to ``COMMAND``.
- A core reset inside a section is not covered. The integration notes ask the SoC to reset the section type 6 source
  with the core, or to assert the core reset only between sections.
