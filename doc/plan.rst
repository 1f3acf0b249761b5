Yawl-SRSCE specification
========================

Yawl-SRSCE turns one uplink SRS symbol into MMSE combining weights for the uplink beamformer. It correlates the
received SRS resource elements (REs) with the Zadoff-Chu base sequence, takes overlapping 64-RE segments to the delay
domain, windows out each UE's cyclic shift and transforms back, giving one channel estimate per antenna, UE and 4-PRB
subband. Section type 6 channel information from the fronthaul can replace a UE's local estimates. For every subband
the MAC array then forms the regularized 4x4 Gram matrix, the LDL solver inverts it, and the MAC array applies the
inverse to the estimates to give the weights.

The block is hardened flat on ASAP7 as one level, ``yawl_srsce``, with eight ``fakeram_256x128`` estimate banks and two
``fakeram7_64x28`` delay-domain buffers. The core clock ``clk`` runs at 1.0625 GHz (941 ps) and the AXI4-Lite side on
``fabric_clk`` at 531.25 MHz, from the same source and edge-aligned. The RU SoC carries two instances, one per 100 MHz
carrier. Ports, registers and stream formats are in the interface specification (``doc/interface.rst``).

Capacity
--------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - receive antennas
     - 1 to 32
   * - UEs, cyclic-shift multiplexed on one comb-4 SRS
     - 1 to 4
   * - PRBs
     - 12 to 256, a multiple of 4
   * - REs per antenna, M
     - 3 x PRBs (comb 4)
   * - subbands, S
     - PRBs / 4, at most 64
   * - estimates
     - one per antenna, UE and subband, 16+16 bits

Jobs of 4 and 8 PRBs would need the tabulated low-PAPR sequences of NR below 36 REs, which the block does not hold.
Such a job is rejected at arm with a configuration error.

Job sequence
------------

A job is one SRS symbol. Software writes the job registers and then the arm command. The idle core checks the job
registers and copies them into its own shadow registers when it accepts the arm, before the write is answered, so
later register writes and a fabric reset never change an armed or running job. A job that fails the check sets the
configuration error and is not armed.

An armed job waits, with the core clock tree stopped, for the first SRS beat. A beat with ``srs_tuser`` set starts the
job. Beats offered while armed without ``srs_tuser`` are accepted and dropped. The job then runs three phases, and the
estimate banks see only one kind of access in each.

1. Estimate. REs arrive antenna by antenna, each antenna in ascending subcarrier order and closed by ``srs_tlast``.
   Each antenna is cut into segments, each segment goes through the transform pipeline once forward and once back per
   UE, and each segment writes its four subbands as whole 128-bit words (all four UEs).
2. Override. Section type 6 payloads are accepted, decompressed from block floating point and written into the
   addressed UE's field of each word by read-modify-write. The phase ends after the programmed number of matching
   sections, when a section for a later symbol is offered (it is left on the stream for its own job), or at the
   programmed timeout. A count of 0 skips the phase.
3. Weights. For each subband the lanes form the Gram matrix, the solver factors and inverts it, and the lanes apply the
   inverse. While the solver works on subband s, the lanes form the Gram matrix of subband s+1.

``srs_tready`` is low from the end of the estimate phase until the last weight of the job is accepted, and ``st6_tready``
is low outside the override phase. Jobs never overlap. The job ends with the done status when the last weight beat is
accepted.

SRS input states
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - entered
     - ``srs_tready``
     - beats
   * - drop
     - after a core reset or an abort
     - high while the core clock runs
     - accepted and dropped until one with ``srs_tuser``, which is accepted and held for the next job; then hold
   * - hold
     - drop saw ``srs_tuser``, or a job ended
     - low
     - wait
   * - armed
     - arm accepted
     - high while the core clock runs, low while a held beat is pending
     - a held beat starts the job at once; otherwise beats without ``srs_tuser`` are dropped and the beat with
       ``srs_tuser`` starts the job
   * - estimate
     - job started
     - high when the correlator takes REs
     - REs of the job

``srs_tready`` is the AND of its register and the registered root-gate enable, so it is never high in a cycle in which
the gated logic is not clocked, and it has no path from the stream's own inputs. The beat with ``srs_tuser`` that ends
the drop state is therefore taken into a holding register rather than refused, and it is the first RE of the next job.
A core reset discards a held beat. An abort never meets one, because a held beat exists only in idle and an arm uses it at once. An arm accepted in the drop state moves the input to armed.

Segments
~~~~~~~~

Segment k of an antenna covers REs 48k-8 to 48k+55 (64 slots). An antenna of S subbands takes ceil(S/4) segments.
Slots outside 0 to M-1 are zero, and the last 16 REs of a segment are kept as the first 16 slots of the next (the
overlap buffer, cleared at every antenna start). No segment reaches past ``srs_tlast``. Outputs 8 to 55 of the
inverse transform give the four subbands 4k to 4k+3. Subbands at or beyond S are not written.

A ``srs_tlast`` before RE M-1 ends the antenna early, and the missing REs are zero. REs after RE M-1 and before
``srs_tlast`` are accepted and dropped. Both count as an SRS length error. ``srs_tuser`` is ignored during the estimate
phase.

Arithmetic
----------

All arithmetic is fixed point and bit-exact against the reference model (``model/srsce_model.py``). Two operations
are used at every narrowing and store:

- ``rhe(x, s)``: x divided by 2^s, rounded to the nearest integer with ties to even (``rhe(x, 0) = x``).
- ``satN(x)``: x clamped to the signed N-bit range -2^(N-1) to 2^(N-1)-1.

Complex products are formed exactly, ``(ar*br - ai*bi, ar*bi + ai*br)``, and each part is rounded and saturated on its
own. Sums are exact unless a narrowing is named.

Correlator and base sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For RE n of an antenna (0 to M-1) the base-sequence index is m = n mod N_zc, and the phase index is
p(m) = (q m (m+1) / 2) mod N_zc, for root q and length N_zc. The hardware forms it by recursion: p(0) = 0 and
p(m+1) = (p(m) + q (m+1)) mod N_zc, with the increment itself kept mod N_zc. The phase in 1/1024 of a turn is

``phase = ((p * ZC_RECIP) >> 14) mod 1024``, with ``ZC_RECIP = round(2^24 / N_zc)`` programmed by software.

The conjugate base sequence is ``c = (cos, sin)`` of 2 pi phase / 1024, read from a quarter-wave table
``T[i] = round(32767 sin(2 pi i / 1024))`` for i = 0 to 256. With quadrant ``h = phase >> 8`` and ``r = phase & 255``,
sin is ``T[r]``, ``T[256-r]``, ``-T[r]``, ``-T[256-r]`` for h = 0 to 3, and cos(phase) = sin((phase + 256) mod 1024).
The correlator output is ``y = sat18(rhe(x * c, 14))`` per part, where x is the RE (16+16 bits).

Transform
~~~~~~~~~

The 64-point transform is a radix-2^2 decimation-in-frequency flow of three stages, s = 0, 1, 2, with block length
L = 64, 16, 4. Within each block and for n3 = 0 to L/4-1, the four samples at offsets n3, n3+L/4, n3+L/2 and n3+3L/4
are a0 to a3, and

- first butterfly: ``t0 = a0 + a2``, ``t2 = a0 - a2``, ``t1 = a1 + a3``, ``t3 = a1 - a3``, each ``sat18(rhe(., shift))``;
- second butterfly, with ``u = -j t3 = (t3i, -t3r)``: the four offsets receive ``t0 + t1``, ``t0 - t1``, ``t2 + u`` and
  ``t2 - u``, each ``sat18(rhe(., shift))``;
- twiddle, after stages 0 and 1 only: the sample at offset ``g L/4 + n3`` (g = 0 to 3) is multiplied by
  ``W[e]`` with ``e = n3 * (0, 2, 1, 3)[g] * 64 / L``, as ``sat18(rhe(v * W[e], 15))``. The table is
  ``W[e] = (round(32767 cos(2 pi e / 64)), round(-32767 sin(2 pi e / 64)))``, and the multiply is applied for e = 0 too.

The forward transform uses shift 1 at all six butterflies (a scale of 1/64). The sample at position p leaves the
pipeline as bin ``bitrev6(p)``, which is the DFT with the e^(-j 2 pi k n / 64) kernel. The forward output is stored in a
delay-domain buffer as ``D[k] = sat14(rhe(X[k], 4))`` per part.

The inverse transform for UE u reads ``D[k]`` where ``(k - WINDOW_START_u) mod 64 < WINDOW_LENGTH_u`` and zero
elsewhere, conjugates it, runs the same flow with shift 0 at all six butterflies, and conjugates the result. The
conjugate is ``(re, sat18(-im))``. ``D[k]`` enters at position k, so inverse output j (slot j of the segment) leaves at
position ``bitrev6(j)``.

Derotation and averaging
~~~~~~~~~~~~~~~~~~~~~~~~

Inverse output j = 8 to 55 of segment k is RE 48k+j-8, and removes its cyclic-shift phase ramp as
``r = sat18(rhe(z * R[(n_cs (j-8)) mod 12], 15))``, with ``R[m] = (round(32767 cos(2 pi m / 12)), round(-32767 sin(2 pi m / 12)))``.
Every table is rounded from exact values. The parts of R that are exactly 32767/2 in magnitude (m not a multiple of 3)
become 16384 with their sign, which a floating-point evaluation can miss.
Subband t = (j-8) div 12 sums its 12 values exactly, and the estimate is ``sat16(rhe(sum * 2731, 15))`` per part
(2731 = round(2^15 / 12)). UEs at or above the job's UE count get zero estimates.

Section type 6 override
~~~~~~~~~~~~~~~~~~~~~~~

A sample with mantissa field m (the low ``iqWidth`` bits of its 16-bit container, sign-extended) and the PRB's exponent
e becomes the estimate ``sat16(m * 2^e)`` per part. With ``compMeth`` 0 the container is taken as a 16-bit value and
the exponent is ignored. The sample of PRB ``startPrbc + i`` is written for subband ``r / 4`` when
``r = startPrbc + i - START_PRB`` lies in 0 to PRBs-1 and r is a multiple of 4. Other PRBs are read and ignored.
A section cut short by ``st6_tlast`` writes only the samples whose beats arrived, and beats beyond the section's length
are ignored.

Gram matrix
~~~~~~~~~~~

With h(a, u) the estimate of antenna a and UE u in the subband, ``G(u, v) = sum over a of conj(h(a, u)) h(a, v)``,
exact in 40-bit accumulators (ten per lane: four diagonal and six above it). Lane partial sums are added exactly.
U is the job's UE count, and UEs 0 to U-1 are active. Only the active U x U submatrix is used below, and every entry of
an inactive row or column is zero.

LDL solver
~~~~~~~~~~

1. Regularize: ``A(j, j) = sat40(G(j, j) + NOISE_VAR)`` for active j, ``A(i, j) = G(i, j)`` otherwise.
2. Common exponent: with ``mx`` the largest of ``|Re A(i, j)|`` and ``|Im A(i, j)|`` over active entries and
   ``eA = bitlength(mx) - 23``, the mantissas are ``Am = sat24(rhe(A, eA))`` for eA >= 0 and ``A << -eA`` otherwise.
   ``mx = 0`` gives eA = 0.
3. Factor, for active columns j in order, with L in Q.20 (24 bits, 20 fraction bits):

   - ``E(i, k) = sat24(rhe(L(i, k) * d(k), 20))`` for k < j
   - ``d(j) = sat24(rhe(Am(j, j) * 2^20 - sum over k < j of Re(E(j, k) conj(L(j, k))), 20))``, and ``dp(j) = max(d(j), 1)``
   - ``v(i, j) = sat24(rhe(Am(i, j) * 2^20 - sum over k < j of E(i, k) conj(L(j, k)), 20))`` for active i > j
   - ``L(i, j) = sat24(rhe(v(i, j) * y(j), n(j) + 2))``, where y(j) and n(j) come from the reciprocal of dp(j)

4. Reciprocal of dp (1 to 2^23-1): ``n = bitlength(dp)``, ``f = dp << (23 - n)`` (Q.22, in [1, 2)), seed
   ``y = Y0[(f >> 16) & 63]`` with ``Y0[i] = round(2^23 / (1 + (i + 0.5) / 64))``, then two Newton steps
   ``u = rhe(2^46 - f y, 22)``, ``y = rhe(y u, 23)``. Then 1/dp = y 2^-(22+n).
5. Inverse of L, unit lower triangular, Q.20: ``X(j, j) = 2^20`` and
   ``X(i, j) = sat24(rhe(-sum over k = j to i-1 of L(i, k) X(k, j), 20))`` for active i > j, rows in increasing order.
6. Reciprocals to one exponent: ``nmin`` is the least n(j) over active j and ``q(j) = rhe(y(j), n(j) - nmin)``.
7. ``T(k, j) = sat24(rhe(q(k) X(k, j), 23))`` for k >= j, and ``S(i, j) = sum over k >= max(i, j) of conj(X(k, i)) T(k, j)``
   exactly, for every active i and j (the lower triangle is computed, not mirrored, so S need not be exactly
   Hermitian). Then A^-1 = S 2^-(39 + nmin + eA).
8. Common exponent of the inverse: with ``ms`` the largest part of S over active entries and ``s2 = bitlength(ms) - 23``,
   ``Im = sat24(rhe(S, s2))`` (or ``S << -s2``) and ``eI = s2 - 39 - nmin - eA``.

Weights
~~~~~~~

For antenna a and UE u, ``P(a, u) = sum over active v of h(a, v) Im(v, u)``, exact. With ``E = -eI - 42``, the subband
exponent is ``wexp = clamp(E, 0, 15)``, the shift is ``sh = 22 + E - wexp``, and the weight is ``sat16(rhe(P, sh))``
per part (``sat16(P << -sh)`` when sh < 0). The weight's value is ``w 2^-(20 + wexp)``. Inactive UEs get zero weights.

Bank mapping
------------

Antenna a is stored in bank ``a mod 8`` at word ``(a div 8) x 64 + subband``. UE u takes bits 32u to 32u+31 of the
word, I in the low half. Lane k of ``MAC_LANES`` reads the banks b with ``b mod MAC_LANES = k``, so lanes never share
a bank at any antenna count, and a lane's read mux has 8, 4 or 3 inputs at one, two or three lanes. Each estimate read
crosses the bank mux into the lane's operand register in the cycle after the macro is clocked, 218 ps after the edge.

Clocks, gating and power
------------------------

Both clocks enter at the middle of the south edge. ``fabric_clk`` is ``clk`` divided by two outside the block, and the
two are timed together, so every crossing between them is a synchronous, timed path. Commands from the fabric are
toggles, so that the core sees each exactly once.

The root clock gate of the core sits beside the clock pin. Below it each unit has its own gate (correlator with
transform, section type 6, bank interface, each MAC lane, solver, weight output), and every SRAM macro has a leaf gate
enabled only in the cycles that access it. Every gate is an ``ICGx1_ASAP7_75t_R`` behind ``srsce_clock_gate``, with
``SE`` on ``scan_en`` so that it is transparent in scan shift, and every enable is ORed with its domain's synchronized
reset.

The power controller and the wake register run on the ungated core clock beside the root gate. The wake register
samples ``srs_tvalid`` (while the input is in the drop or armed state), the fabric's arm, abort and clear commands,
and the core reset. The root gate is enabled from it through at most two gates. Wake takes three cycles: the wake
register sets at the first edge after the beat is offered, the gated clock runs from the second, and the beat is
accepted at the third.

The controller closes the root gate when the sequencer is idle or armed, no wake source is pending, and
``srs_tready`` has been low for a full cycle. An armed block idles through most of the 5 ms SRS period with its tree
stopped.

The fabric domain is small and stays on, with its register groups behind leaf gates.

Clock tree
~~~~~~~~~~

The tree is built by the flow's tree builder from ``BUFx12_ASAP7_75t_L`` buffers, without its dummy loads, and with
clock wires estimated at M7's resistance and capacitance. Estimates at that layer came within 9 ps (mean over the
core registers, 4 ps standard deviation) of the arrivals that the routed and extracted tree of run e gave at the slow
corner; the platform's default and M5 overstated the wire-built branches against the buffer-built ones by 48 to 65
ps. The dummy loads of run e (130 on one gate's tree) were sized up by timing repair and stayed where they stood, up to
75 um from their leaf net's registers, which gave those registers a 92 ps edge at TT.

Steps of our own surround the tree (``flow/scripts/pre_cts.tcl`` before it, ``flow/scripts/post_cts.tcl`` after it).
Figures in the list are those of run g's tree, at the slow corner on estimated wires, unless another run is named.
Run h, the release run of release 1.0, rebuilt the same commit's flow from an empty folder, and its placement reports
and TT clock report after the tree equal run g's line for line, so the figures hold for run h too.

- Before the tree, every clock gate is upsized (the root to ``ICGx5``, the other 100 to ``ICGx4``, LVT). With the x1
  gate of the wrapper the root gate drove its first buffers with a 177 ps edge, and an SRAM's own gate took 208 ps
  into the macro's clock pin. The root gate is then placed on the second row at the clock pin (x = 132.68 um), with
  the wake register beside it (x = 133.97 um).
- After the tree, every register leaf net that spans more than 30 um (half perimeter) is split into groups of at most
  that span. Routed leaf nets lie on the lower layers, where the wire has about four times the estimate's resistance.
  The leaf buffer is cloned, one copy a group at the group's centre, driven from the buffer's own input net, so that
  the registers keep the depth of every other leaf. Run g split 23 nets with 35 copies. Run f inserted a buffer below
  the leaf instead, and its three latest port registers sat one buffer and a 19 um detour behind their neighbours,
  which sign-off measured 58.7 ps after the mean.
- A leaf buffer more than 10 um from the centre of its registers is moved there, because the tree builder leaves some
  leaf buffers where a branch point of its topology lay. Its input wire grows instead, and that wire drives only
  buffer inputs. Run g moved 23 leaf buffers by 10.1 to 79.1 um, seven of them on the section type 6 write gate. In
  run f a leaf buffer of that gate stood 68 um from its seven registers, which saw a 77 ps edge at TT once routed.
- The registers ahead of the root gate (the wake and enable registers of the power controller and the core reset
  synchronizer, all of them port registers) take the clock through the tree builder's chain of delay buffers, which
  overshot the port registers' mean by 78 ps in run e. The chain is shortened by whole buffers (24 ps each) until
  the mean arrival of these four registers is nearest the mean over all registers of ``clk``, the reference from
  which sign-off measures port skew. In run g 3 of the 22 buffers were removed, which put the four registers at
  526.8 ps against 527.1 ps.
- The fabric tree is delayed at its pin by a chain of ``BUFx4_ASAP7_75t_L`` buffers until its mean arrival at the
  crossing registers matches the core tree's. The core tree passes three gates, so without the chain the shadow copy
  missed hold by about 0.6 ns. The chain must be LVT like the tree. The first tree of run g used the RVT buffer,
  which slows more than the tree does from FF to SS, so the chain balanced at SS left the fabric registers 70 ps
  early at FF, and hold repair left crossing paths up to 34 ps short. That tree was replaced. With the LVT chain
  (14 buffers) the 388 core and 327 fabric crossing registers see the edge at 547.5 and 557.7 ps on average.
- Each SRAM's gate is placed beside the macro's clock pin, in the pin channel. Left to the placer, the gate of bank 6
  stood in the neighbouring channel, and its routed wire around the bank gave the macro's clock pin a 105 ps edge at
  TT. The gate's clock pin is then moved up the register tree, through buffers only and never past another gate,
  until the SRAM sees the edge 80 ps before the registers beside the gate, or the unit gate is reached. The SRAM
  inputs need 50 ps of hold, and 80 ps at the slow corner is about 45 ps at the fast one. Only the two delay buffers
  reach the full offset (92.2 and 94.8 ps, five and six levels up). The bank gates sit two buffer levels below the
  bank unit's gate, which gives the banks -10.6 to +9.6 ps, so their inputs take hold buffers.
- The bank unit's gate clocks nothing but the eight bank gates, and the tree builder balances its branch against the
  latest registers with a chain of delay buffers, so the bank clock pins were the latest clock pins of the tree. In
  run n they were 1.2 ps after the latest register on the placement estimate and 15.0 ps after it once routed
  (607.2 ps at SS against the insertion bar of 600 ps), and bank 6's write data missed hold at FF by 2.8 ps at
  sign-off. A gate whose every load is an SRAM's gate is therefore moved up the tree, through buffers only, until its
  latest SRAM clock pin sees the edge at least 30 ps before the latest register of the clock; the 30 ps cover the
  14 ps that routing added in run n. Buffers that the step before left driving nothing are removed first. The bank
  gates' enables lose the same time, and the repair that follows takes them up with the other setup paths.
- Every signal port whose net meets anything but buffers gets a buffer beside its pin. The flow buffers the ports
  before scan is stitched, so a scan port can meet a flop directly. Run g buffered 12 scan ports (8 inputs and 4
  outputs), run f 15.
- Last, the port registers are balanced against the mean over all registers. A port register more than 20 ps after
  that mean is hung one level up its own gate's tree, onto the input net of its leaf buffer, where that net passes
  within 25 um. A moved register loads the upper net and delays every register below it, so an upper net takes one
  register a round, and a round that widens the spread is undone. A port register more than 20 ps ahead of the mean
  gets a ``BUFx2_ASAP7_75t_L`` in front of its clock pin. In run g the 578 port registers as the flow counts them
  (576 as sign-off counts them) lay within 24.2 ps of the mean of 534.2 ps, the farthest being
  ``u_sequencer/srs_length_errors[2]``. The one round of moves would have widened that to 37.6 ps and was undone,
  and no register was delayed.

The constraints are then read again, so that the port budgets count from the new mean arrivals, and timing is
repaired with both corners loaded and a 20 ps hold margin. The repair stops with some endpoints still inside the
margin (RSZ-0064). In run g's first tree these were crossings into the shadow registers, register-interface inputs
and scan inputs, up to 40 ps short at FF with setup slack to spare. ``flow/scripts/hold_mend.tcl`` therefore runs
once on the saved tree and gives each endpoint inside the margin that has at least 100 ps of setup slack a
``BUFx2_ASAP7_75t_R`` of its own in front of the pin, round after round. We mend them here and not after routing,
because in the ECO trial on run f the router took up the whole die, not only the touched nets. After routing, the
ECO stage (``flow/scripts/eco_swap.tcl``) mends slew and hold, by threshold-voltage swaps that move no cell or wire.
The slew swaps were added after run k's routed database had one net over the slew limit at SS (runs/rebuild_k.rst).
The hold swaps were added after run q missed hold at FF by 4.8 ps at three section type 6 data inputs, where the
tree's estimate had been 35 ps optimistic (runs/run_q.rst): each endpoint under 9 ps of routed, extracted hold slack
at either corner, outside the scan inputs, crossings and SE pins, has the cells of its worst path swapped toward a
higher threshold voltage, from the endpoint back, while its slack rises and the setup through each cell keeps 30 ps.

Run g's tree and global route against run f's, at the slow corner with the flow's parasitics (estimated wires at the
tree, global-route wires after it):

.. list-table::
   :header-rows: 1

   * - figure
     - run f
     - run g
   * - port registers from the mean at the tree
     - 29.8 ps from their own mean
     - 24.2 ps from the mean of all registers
   * - hold buffers from the tree's repair
     - 12,083
     - 10,806
   * - hold mending
     - not run
     - 759 buffers in five rounds, worst hold from -40.5 to +11.5 ps, 8 min
   * - after the tree stage, setup and hold
     - +11.9 ps, -29.4 ps
     - +3.93 ps, +11.5 ps
   * - tree stage
     - 20 min
     - 24 min
   * - hold endpoints at the start of global-route repair
     - 2,385
     - 609
   * - hold buffers from global-route repair
     - 1,047
     - 468
   * - global route
     - 67 min, 51 of them in hold repair
     - 30.7 min, 12.9 of them in pin access and 11.8 in hold repair
   * - global-route overflow and usage
     - 0, 20.9%
     - 0, 20.84%
   * - after global route, setup and hold
     - +0.46 ps, +19.23 ps
     - +0.14 ps, +20.03 ps

Run g's tree stage leaves no hold endpoint below zero, and almost no shift path crosses between gates (see Scan).
Global routing then found a quarter of run f's hold endpoints and spent 11.8 min on them instead of 51.

Timed at TT on the mended tree (``make -C flow report-cts``), run g's 14,646 clock pins see edges of at most 42.2 ps,
at the bank clock pins. No register clock pin is above 22.1 ps, and no pin is over the report's bar of 55 ps
(sign-off holds the routed tree to 60 ps).

Run f's tree, routed and extracted with the metal fill, put the port registers at 529.3 to 585.5 ps (42.2 ps from
their mean of 543.2 ps), and setup closed at +11.55 ps at SS (runs/route_f.rst). Run g's routed figures are in its
run record.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times, each time on estimated wires: by the resizer and then by hold mending after the
tree, and by the resizer after global routing. Each path class takes the margin that its estimate needs against
sign-off, which extracts the routed layout afresh and times it with 8 ps of hold uncertainty and 5% OCV.

We measured that need on run o, whose routed database is release 1.1's, with ``flow/scripts/hold_correlate.tcl``:
the flow's hold slack at FF against sign-off's on the same endpoints, the worse of the two modes. Routed, with the
flow's own extraction read for each corner, the flow equals sign-off on every class near the margin, so the whole
margin covers the estimates before routing. Their optimism grows with slack, because an estimate that overstates
a net's capacitance also slows its driver, and only the endpoints that a margin decides count. A class's margin is
therefore its worst optimism among the endpoints within 10 ps of the former 20 ps margin, plus 3 ps, rounded up:

.. list-table::
   :header-rows: 1

   * - class
     - optimism near the margin, tree estimate
     - margin after the tree
   * - shift, one leaf
     - 5.5 ps
     - 9 ps
   * - shift, two leaves of one gate
     - 9.1 ps
     - 13 ps
   * - shift, two gates
     - 5.7 ps
     - 9 ps
   * - functional, one leaf
     - 1.8 ps
     - 8 ps
   * - functional, one gate or two gates
     - 7.8 and 7.9 ps
     - 11 ps
   * - SRAM inputs
     - 15.1 ps
     - 19 ps
   * - input ports
     - 15.2 ps, 39.9 ps at SS (run p), 25.1 ps at FF (run p2)
     - 29 ps, and 43 ps at SS
   * - scan inputs, crossings
     - -13.8 and -4.2 ps
     - 8 ps
   * - gate enables, output ports
     - none within 30 ps
     - 20 ps

The resizer repairs every path to 8 ps (``HOLD_SLACK_MARGIN``) after the tree and after global routing, and hold
mending then takes each class to its own margin (``HOLD_CLASS_MARGINS``). The 8 ps are what global routing's
estimate needs on the shift paths inside one leaf (4.9 ps, plus 3). A class whose global-route estimate needs
more (SRAM inputs 17.0 ps, functional paths between two gates 10.1 ps) is held by its margin after the tree, which
was measured against sign-off directly and so covers what global routing, detailed routing and the ECO stage
change. The crossings and scan inputs carry 15 and 40 ps of their own in the flow's constraints, which leave them
pessimistic near the margin. Hold mending keeps 100 ps of setup slack at SS for each buffer it adds, so SRS input
registers with less stay between 8 ps and their margin; the SRS inputs were at most 5.2 ps optimistic near it.

The margins were first measured at FF only, and run p then missed hold by 14.5 ps at SS at the section type 6 data
inputs. Input-port hold is worst at the slow corner, where the capture clock's insertion delay is largest, and there
run p's tree estimate was 39.9 ps optimistic near the margin (12 endpoints). Hold mending therefore times both
corners, and a class may carry a margin of its own at one corner: the input ports take 43 ps at SS. No other class had
an endpoint within 30 ps of its margin at SS in run p. On the tree of run p's placement run again with these
margins (run p2, runs/run_p.rst), the routed layout then met hold at SS (+10.2 ps at worst) and missed it at FF by 3.2 ps at
five section type 6 data inputs, where the tree estimate had been 25.1 ps optimistic near the margin against 15.2 on
run o. The input ports therefore take 29 ps at FF (25.1 plus 3, rounded up); their setup slack at SS is 190 ps.

Clock targets
~~~~~~~~~~~~~

The routed database is held to two clock figures of our own by ``flow/scripts/final_check.tcl``, at the slow and the
fast corner. The insertion delay is the late arrival at the latest register of each clock. The port-register spread
is measured as sign-off measures port skew: every register of the clock is taken midway between its early and late
arrival, the reference is their mean, and the figure is the port register farthest from it. The bars come from the
wake path, the derate, the port budgets and clock power. Unless marked, the figures below are at SS on run f's routed
database with its filled extraction, from our own timing of it.

Wake path. The wake and enable registers and the core reset synchronizer run on the ungated clock, and their paths
into the root gate's enable must settle within one cycle, so with the late arrival L at those registers, the path D
to the gate's ``ENA`` pin, the gate's setup time S and the early arrival G at the gate's clock pin, L + D + S must
not exceed 941 - 28 + G. The two clock branches part at the clock pin, so the 5% derate applies to the whole of both
with no common path to credit back. It takes about 28 ps of this path's budget in run f (5% of the 515 ps nominal
launch latency and of the 51 ps capture latency).

- G is 48.8 ps.
- The worst of the three paths starts at the reset synchronizer and passes a hold buffer, a buffer with a fanout of
  21 and the OR gate, so D + S = 295.3 + 57.4 = 352.7 ps. From ``wake_q`` it is 315 ps.
- L may therefore reach 941 - 28 + 48.8 - 352.7 = 609 ps. Run f has these registers at 541 ps, and the path closes with
  68 ps of slack (106 ps from ``wake_q``).

Any register can end up the latest of the tree, the ungated ones included, so the check holds the latest register
of each clock to 600 ps, which keeps 9 ps of that bound for changes in D. At FF the same path has 423 ps of slack, so
the slow corner sets the bar.

Derate on register paths. Every register-to-register path is charged 5% of its launch branch late and 5% of its
capture branch early below the point where the branches part, which is about 10% of the unshared latency. The worst
register path of run f (``u_sequencer/u_shadow.q[281]`` to ``u_weight_engine/u_control.round_shift[2]``) launches
at 554.2 ps and captures at 475.2 ps. Of the 51.4 ps that the derate takes, 19.5 ps comes back as credit for the
common path through the root gate and its first buffer, and the path closes at +17.5 ps. A tree 14 ps longer
throughout, which would take the latest register from 586 ps to the 600 ps bar, costs such a path about 1.4 ps, so
the derate sets no tighter bar than the wake path.

Port budgets. The budgets count from the mean arrival, so the insertion delay itself is not charged to them. Sign-off
holds every register on a port path within 5% of the period from that mean at every corner (47.05 ps for ``clk``,
94.1 ps for ``fabric_clk``). The check counts the registers on paths from the ports with budgets and to the outputs
in the functional mode, and takes the mean from sign-off's own SDC procedure ``mean_clock_arrival``. The reset pins
are left out, because they are bounded by ``set_max_delay`` alone. On run f it agrees with sign-off to 0.05 ps:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - port registers
     - check, ps
     - sign-off, ps
   * - ``clk``, SS
     - 576
     - 58.70 (``entry_1[130]`` at 549.78, mean 491.08)
     - 58.70 (549.8, mean 491.1)
   * - ``clk``, FF
     - 576
     - 39.96
     - 39.96
   * - ``fabric_clk``, SS
     - 85
     - 12.86
     - 12.86
   * - ``fabric_clk``, FF
     - 85
     - 8.07
     - 8.07

The routed check therefore needs no margin of its own, and its bar is sign-off's, rounded down to 47.0 ps. The fabric
port registers are held to the same figure, half of what sign-off allows them. The spread grows with cell delay, so
the slow corner binds, and sign-off's TT figure (46.76 ps) lies between the two that the check measures. The tree
stage works on estimated wires. In run f its port registers lay 29.8 ps from their own mean at the tree and 42.2 ps
once routed and extracted with fill, 12.4 ps more, so the tree stage needs about 47 - 12 = 35 ps on its estimate.
That figure is a target for the tree stage, not a bar of the routed check.

Clock power. The root gate stops the tree in idle, so insertion delay costs idle power only on the branches that
always run and track the core insertion: the ungated registers' chain (20 ``BUFx12``, 23.4 ps each) and the fabric
tree's balance chain (10 ``BUFx4``, 33.5 ps each). In run f's idle window (TT, own power run) the whole clock drew
0.297 mW, and idle standard-cell power was 2.9% of full load against 12%. Clock power therefore sets no bar at these
delays. It only argues against insertion beyond what timing needs, since every 24 ps adds an always-on buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - set by
     - run f, routed (check)
   * - insertion delay, latest register
     - 600 ps
     - wake path into the root gate (609 ps)
     - 586.3 ps ``clk`` (mean 524.5 ps, 353.9 to 586.3 ps over 14,264 registers), 553.5 ps ``fabric_clk``
   * - port registers from the mean
     - 47.0 ps
     - sign-off's port skew bar, 5% of the ``clk`` period
     - 58.70 ps ``clk`` (3 of 576 over), 12.86 ps ``fabric_clk``
   * - port registers from the mean, tree estimate
     - about 35 ps
     - the bar above less the 12.4 ps that routing added in run f
     - 29.8 ps (port registers' own mean, late arrivals). Run g: 24.2 ps from the mean of all registers, 578
       registers

The bars of 400 ps and 30 ps used before had no derivation. The insertion bar failed run f although its wake path
closes with 68 ps to spare, and the spread bar held the routed database tighter than even the tree estimate needs
to be.

Reset
-----

Each reset pin is synchronized, assertion and release, by a two-stage synchronizer behind ``srsce_reset_sync``, and
every other flop uses the synchronized reset as a synchronous reset. There is no asynchronous clear, so every path
from a reset is timed. A reset must be held for at least four cycles of its clock. Every ready and valid output is the
AND of its register and the inverted synchronized reset, so it falls at the second edge after the reset pin falls,
together with the logic behind it.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - the job is aborted, the sequencer returns to idle and the SRS input to the drop state, and the status levels
       (done, errors) are cleared. The register file is kept. Command writes answer SLVERR while the core is in reset.
       The rest of a section cut by a core reset would be read as section starts, so the SoC resets the section type 6
       source with the core, or asserts the core reset only between sections.
   * - ``fabric_rst_n`` alone
     - the AXI4-Lite interface and the register file return to their reset values. An armed or running job goes on
       with its shadow copy, and the interrupt status is rebuilt from the core's levels when the fabric leaves reset.

Floorplan
---------

The outline is about 1.4 wide to 1 tall at 53% starting utilization (standard cells of the first synthesis plus
macros, over the core), fixed at RTL freeze. The synthesis of the release 1.2 RTL gives 12,542 um2 of standard cells
(102,448 cells), and the macros take 8 x 16.72 x 84 + 2 x 14.63 x 6 = 11,411 um2, so the core is
(12,542 + 11,411) / 0.53 = 45,196 um2. At 1.4 to 1 that is 251.5 x 179.7 um. We snap it to 252.072 x 179.28 um
(1.41 to 1, 53.0%): the height is a whole number of 2.16 um row pairs, so banks flush with the north edge sit on the
M4 pitch, and the width is a whole number of 0.054 um sites. The die adds a 2.16 um margin on every side
(256.392 x 183.6 um, 47,074 um2). Releases 1.0 and 1.1 had a core of 261.252 x 187.92 um from the first synthesis
(14,607 um2 of standard cells).

- The eight banks stand in a row along the north edge, flush with the north-east corner, in face-to-face pairs (MY on
  the left, R0 on the right) around a 10 um pin channel, with the pairs back to back. The row is
  4 x (2 x 16.72 + 10) = 173.76 um wide and leaves a 78.3 um pocket in the north-west.
- Each pin channel has a partial blockage of 50% density, so that the bank's clock gate and some hold buffers can
  stand by the pins while half the area stays free.
- The two 64x28 buffers stand in that pocket beside the transform pipeline, 10 um in from the west edge of the core
  and one above the other with a 4 um gap. They are mirrored, so their pins face east into the pocket.
- The macros' y origins sit on the 48 nm M4 pitch, so every horizontal M4 pin of a macro lies on a track.
- Every macro has a 1 um hard halo, and rows stop 1.08 um short of it.
- The SRS inputs are on the lower half of the west edge, section type 6 on its upper half (the top 20 um beside the
  buffers stay free), the weights on the east edge, and AXI4-Lite, ``irq``, the resets and the clocks within 40 um of
  the middle of the south edge (the clocks within 1 um). The scan inputs and ``scan_en`` sit 42 to 62 um west of the
  middle and the scan outputs 42 to 62 um east of it.
- Signals use M1 to M7, and M8 and M9 carry power only.

Macros and pins are placed by ``flow/scripts/macro_place.tcl`` and ``flow/scripts/pin_place.tcl``, which find them
by query. Neither script nor the outline has changed since the core was fixed, so runs e to h share the macro
positions and pin regions below, and run h's pins stand where run g's do. The figures are those of run g, which built its floorplan from an empty build
folder. Its placement check (``make -C flow check-place``) passed. The constraints read without a warning, every
macro is fixed, inside the core and clear of the others, the placement is legal, every supply pin is on a net and
both supply grids are connected.

.. list-table::
   :header-rows: 1

   * - macros
     - origin x, um
     - origin y, um
     - orientation
   * - ``u_bank_array/u_bank0``, 2, 4, 6 (``fakeram_256x128``)
     - 89.652, 133.092, 176.532, 219.972
     - 106.08
     - MY
   * - ``u_bank_array/u_bank1``, 3, 5, 7 (``fakeram_256x128``)
     - 116.372, 159.812, 203.252, 246.692
     - 106.08
     - R0
   * - ``u_front/u_buffer0`` (``fakeram7_64x28``)
     - 12.16
     - 184.08
     - MY
   * - ``u_front/u_buffer1`` (``fakeram7_64x28``)
     - 12.16
     - 174.048
     - MY

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layer
     - span along the edge, um
   * - ``srs_*``
     - west, M4
     - 4.00 to 94.12
   * - ``st6_*``
     - west, M4
     - 98.12 to 172.24
   * - ``wgt_*``
     - east, M4
     - 4.00 to 188.24
   * - ``clk``, ``fabric_clk``
     - south, M5
     - 131.79 to 133.79
   * - ``axil_*``, ``irq``, ``rst_n``, ``fabric_rst_n``
     - south, M5
     - 92.79 to 172.79
   * - ``scan_en``, ``scan_in[*]``
     - south, M5
     - 70.79 to 90.79
   * - ``scan_out[*]``
     - south, M5
     - 174.79 to 194.79

.. list-table::
   :header-rows: 1

   * - figure
     - run g
   * - rows
     - 696 rows of 4,838 sites
   * - utilization at the floorplan
     - 53.0% (26,025 um2 of synthesized cells and macros over 49,094 um2)
   * - utilization after placement
     - 55.2% (15,667 um2 of standard cells, with 6,397 taps, 14,630 scan flops and 2,984 repair buffers, and
       11,411 um2 of macros)
   * - ports
     - 393
   * - global-route usage of the derated resources, M2 to M7
     - 45.9%, 33.1%, 25.5%, 9.5%, 13.6%, 1.8%

Power grid
----------

The grid is drawn at the floorplan by ``flow/scripts/pdn.tcl``. It runs from the M1 and M2 rails through M5 and M6
straps and sparse M7 straps to an M8 and M9 mesh, and the M9 straps are the block's supply pins. M3 and M4 carry no
straps and are left to signals, and the rails reach M5 through via stacks. Each SRAM has a grid of its own, with M5
straps at a tighter pitch across its M4 supply pins and a 1 um halo.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - joined to
   * - M1, M2
     - horizontal
     - 0.018 um rails on every row
     - each other, and M2 to M5
   * - M5
     - vertical
     - 0.12 um at 5.4 um pitch, and 2.7 um pitch over the SRAMs on their M4 supply pins
     - M6
   * - M6
     - horizontal
     - 0.288 um at 5.4 um pitch
     - M7
   * - M7
     - vertical
     - 0.544 um at 21.6 um pitch, about 6% of the M7 tracks
     - M8
   * - M8
     - horizontal
     - 1.6 um at 10 um pitch
     - M9
   * - M9
     - vertical
     - 1.6 um at 10 um pitch, the supply pins
     - bumps

The vias from M6 to M7 and from M8 to M9 get an explicit cut pitch (0.078 and 0.114 um). The default V6 arrays stand
34 nm apart where the rule deck wants 45 nm, and the default V8 arrays break the wire rules.

The supply enters at the SoC's bumps, 50 um apart on each rail with VSS offset by 25 um in both directions. Each bump
is modelled as three feed points on the M9 straps under its 16 um pad (120 for VDD and 90 for VSS). The feed points
are written from the floorplan database by ``make -C flow bumps`` into the sign-off configuration. Neither the grid
script nor the outline has changed since then, so they hold for run g.

Run g's floorplan drew the core grid and the ten SRAM grids, and its placement check found both nets connected.
Sign-off on run f, with the same grid, passed its grid check and put the static drop at 1.67% (11.7 mV) against the
2% limit. That figure is an estimate, since sign-off's power adds 1.5 and 0.4 mW per macro to the SRAM power of the
typical-only views. Run g's drop is in its run record.

Scan
----

Full scan uses 12 chains. After the floorplan every plain flop is swapped to the scan flop of the same drive and
threshold voltage, with ``SE`` on ``scan_en`` (``flow/scripts/scan_swap.tcl``). Run g's synthesis mapped every flop
to ``DFFHQNx1_ASAP7_75t_L``, so every scan flop is an ``SDFHx1_ASAP7_75t_L``. The flops are stitched by location
after global placement (``flow/scripts/scan_insert.tcl``). The reset synchronizers stay off the chains.

The stitch order starts from a snake through 12 columns of the die, up one column and down the next. A shift path
between the registers of two clock gates spans two branches of the tree and needs hold buffers for their skew, so
each chain passes through all registers of one gate, in snake order, before it moves on to the next gate. The gates
follow each other in the snake order of their registers' median. The order is then cut into 12 chains whose lengths
differ by one flop at most. A chain that takes flops of both clocks shifts the fabric flops first.

Run g stitched 14,630 flops in 92 gate groups:

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - ``fabric_clk`` flops
     - ``clk`` flops
     - lockup latches
   * - 0, 1
     - 1,220
     - 0
     - 1,220
     - 0
   * - 2 to 5, 8 to 11
     - 1,219
     - 0
     - 1,219
     - 0
   * - 6
     - 1,219
     - 113
     - 1,106
     - 1
   * - 7
     - 1,219
     - 265
     - 954
     - 1

A chain that passes from ``fabric_clk`` flops to ``clk`` flops does so through a ``DLLx1`` lockup latch. The
latch opens on the falling edge of ``fabric_clk``, which at the functional ratio is a rising edge of ``clk``, so its
hold check into the next flop's SI pin compares the two sides of one edge. With ``scan_en`` at 0 no SI pin is
selected, so the functional mode and the flow's constraints drop only that hold check (``constraints/func_mode.sdc``,
``flow/yawl_srsce.sdc``); the setup check stays. In shift both clocks share one period and phase, the latch opens half
a period from the capturing edge, and its hold is timed as usual. Run f's hold repair after global routing stalled on
these endpoints before the exception (-22.8 ps, about 1,900 buffers added without gain).

The flow repairs hold against scan inputs that arrive 40 ps earlier than the scan constraints state. The first flop
of a chain can stand anywhere in the tree, and in run f two of them drifted by up to 37 ps against the mean arrival
between global routing and the filled extraction, so that sign-off found hold missed by up to 17 ps.

The hold buffers after the tree are counted by path class with ``flow/scripts/hold_classes.tcl`` on the saved tree
database, so the totals differ from the counts that the repair reports. Run f's chains followed the snake alone.

.. list-table::
   :header-rows: 1

   * - path class
     - run f
     - run g
   * - shift, between two gates
     - 4,769
     - 37
   * - shift, two leaves of one gate
     - 4,413
     - 6,176
   * - shift, within one leaf
     - 1,701
     - 3,439
   * - functional, between two gates
     - 458
     - 830
   * - input ports
     - 325
     - 595 (54 on scan inputs)
   * - macro inputs
     - not listed
     - 9
   * - all classes
     - 11,670
     - 11,090

Grouping by gate removed the shift paths between gates, but it cut the shift buffers only from 10,883 to 9,652,
because the chains now run inside one gate's tree, where the same kind of path still takes buffers.

A shift path inside one leaf has 14.8 to 27 ps of hold at FF without a buffer: the SDFHx1's clock-to-QN (28 to
32 ps, derated early) and about 0.1 ps of wire, against 4.9 to 5.4 ps of SI hold time and 8 ps of uncertainty,
with the leaf's common clock credited back. Under a common 20 ps margin most of them took a buffer. Between two
leaves of one gate the leaves' skew adds to this, by up to 26 ps. Once the tree is built, each run of a chain
through one gate is therefore stitched again, leaf net after leaf net, the leaves and the flops of each leaf in
nearest-neighbour order (``flow/scripts/scan_order.tcl``). Every chain keeps its flops, its length and the order
of its gates, and the last flop of each run keeps its place, so that only SI pins are moved: the chain can
continue through a buffer that also drives logic, whose input must not move (run p). On run o's tree the links between two leaves fell from 8,778 to 1,376, and the scan wires from
77,178 to 37,064 um.

The own check ``scan_shift`` shifted a pattern through every chain of run f's routed netlist in simulation
(12 chains, 1,219 to 1,220 flops, 2,504 shift cycles). Run g's result is in its run record.

Goals of release 1.2
--------------------

Release 1.1 is signed off but far from the plan's size. Its routed database holds 131,805 placed cells (taps, end
caps, fill and macros left out), 12,242 of them hold buffers. We set four goals of our own for release 1.2 against it.
The own checks judge the first three on the routed database and write a miss to tb/pending as ``size_goals`` or
``power_full_goal``.

- Placed cells at most 100,000, about a quarter under release 1.1. Release 1.1 had 117,552 placed cells after
  placement and gained 14,253 by the routed database, mostly its 12,242 hold buffers and 1,710 clock-tree buffers.
- Hold buffers at most 6,121, half of release 1.1's. Shift paths account for 9,271 of them (6,052 between two leaves
  of one gate, 3,219 within one leaf), so the hold margins by path class must carry most of the cut.
- Standard-cell power at full load at TT at most 23.845 mW, 10% under release 1.1's 26.495 mW from the same
  workload. The figure is the full-load run's total less the SRAMs, clock tree included (6.019 mW in release 1.1),
  on the routed database with extracted parasitics. The SRAMs enter it only through their pin loads and output
  slews, which rest on their typical-only views.
- CI within 20 minutes, as CI prints its own time. The flow through placement sets the length of CI. The CI run of
  commit d4b47fb took 912 s.
- The die at most 47,074 um2, the outline of release 1.2 (Floorplan), held by sign-off's ``goals`` check.

Release 1.2 (runs/release_1.2.rst) meets four of them: 2,509 hold buffers, 22.865 mW of standard-cell power at full
load (clock 6.020 mW), the die of 47,074 um2, and CI at 855 s. It misses the placed-cell goal with 104,434 cells
after three attempts (mapping against the clock, delay lines of alternate polarity, hold margins by class with the
scan order by leaf), and the row stays in tb/pending. What remains is arithmetic: the MAC lane and the solver, with
their multipliers on 4-bit slices, hold 16,997 and 24,059 cells against the plan's 7,000 and 6,000 (run p2).
Release 1.3 (runs/run_r.rst), which mends three collisions at the ports, keeps the three goals that a layout shows:
2,839 hold buffers, 22.928 mW of standard-cell power at full load (clock 6.049 mW) and the die of 47,074 um2. It has
104,675 placed cells.

Size
----

The unit estimates of the plan add up to 50,500 cells. The first synthesis at two lanes gave 115,660 cells and the
first placement 137,451 (with 22,690 repair buffers and 6,397 taps), so ``MAC_LANES`` is set to 1, the setting that
comes nearest the estimate. The multipliers dominate: every 16x16 and 24x24 product is split over three registered
stages on 4-bit slices, and each lane and the solver hold their own. A lane adds about 14,000 cells.

Release 1.1 placed 131,805 cells. For release 1.2 we cut at the causes that its breakdown showed
(runs/cells_1.1.rst): the stock ABC script mapped every cone for least delay, the copies in the transform's delay
lines each took an inverter, and a 20 ps hold margin on every path took 12,242 hold buffers, 9,306 of them on shift
paths. Mapping against a 600 ps target, delay lines of alternate polarity, and hold margins by path class with the
scan order by leaf brought run p to 104,339 placed cells and 2,413 hold buffers (runs/run_p.rst). The units against
the plan, counted by ``scripts/cell_breakdown.py`` on the routed databases (logic is registers, their output
inverters and synthesized logic, without hold, repair and clock buffers):

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - release 1.1
     - run p
   * - SRS input and correlator
     - 4,000
     - 14,077
     - 11,431
   * - transform pipeline, derotation and averaging
     - 13,500
     - 47,299
     - 35,395
   * - section type 6
     - 2,500
     - 3,853
     - 3,542
   * - bank interface
     - 5,000
     - 1,419
     - 1,265
   * - MAC array, one lane
     - 7,000
     - 17,483
     - 16,317
   * - LDL solver
     - 6,000
     - 24,593
     - 22,911
   * - weight output
     - 1,500
     - 2,170
     - 2,169
   * - sequencer, power controller, gates
     - 1,500
     - 2,146
     - 1,959
   * - AXI4-Lite and register file
     - 2,500
     - 1,433
     - 1,259
   * - total
     - 43,500
     - 114,473
     - 96,248

The gap that stays is in the multipliers and the solver. The twiddle, lane, solver and correlator multipliers still
hold three register stages on 4-bit slices, about 43,000 cells in all, and a lane multiplier of two 8-bit slices at
the same latency saved only 3% of its cells in synthesis (runs/synth_mapping.rst). The solver's register file and its
two operand selects of 22 complex entries, and its 52-bit accumulate and normalize, are most of the rest. The
estimate-phase multipliers (correlator, transform) and the weights-phase ones (lane, solver) never run at the same
time, which is the next saving to examine.

Budgets
-------

Cycles for a 64-PRB symbol at full load (32 antennas, 4 UEs, one UE of section type 6), with the counts measured by
the bench (run ``test=workload``) and the units' own benches:

.. list-table::
   :header-rows: 1

   * - phase
     - plan
     - measured at one lane
   * - estimate: 32 antennas x 4 segments x 5 transforms x 64
     - 40,960
     - 41,136
   * - override: 64 PRBs x 17 beats, plus headers
     - about 1,100
     - 1,172
   * - weights: 16 subbands x 26 complex MACs x 32 antennas at one lane
     - 13,312
     - 13,465
   * - total, first SRS beat offered to last weight accepted
     - about 56,000, against 75,000 (82,000 at one lane)
     - 55,819

At the same load, with the section type 6 UE in 64 sections of 4 PRBs, a 256-PRB symbol takes 222,097 cycles
(209.0 us) at one lane and 193,990 at three (runs/prb256_full_load.rst), within the 500 us slot. Run
``test=prb256``, with 32 antennas and 2 UEs and no section type 6, takes 151,884 cycles (143 us).

The bank read into a lane operand register has 941 - 28 = 913 ps, less 240 ps of access (218 ps with a 10% derate),
1.05 x 250 ps of mux and wire, about 27 ps of clock derate on the unshared branches and 30 ps of setup, which leaves
about 350 ps before the early macro clock is counted. The first placement measured the arrival at 528 ps, +356 ps of
slack. The wake path into the root gate has 941 - 28 ps less the insertion delay below the root gate, because the
root gate sees the clock that much earlier than the wake register. We planned on 300 ps. The built tree gives about
540 ps (run e), and the path closes with little to spare.
