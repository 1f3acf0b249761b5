Yawl-SRSCE interface
====================

This is what the block shows at its ports and registers. The arithmetic and the job sequence are in the
specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``fabric_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1882 ps, ``clk`` divided by two and edge-aligned with it
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least four ``clk`` cycles
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, at least four ``fabric_clk`` cycles
   * - ``srs_tvalid``, ``srs_tready``
     - in, out
     - 1, 1
     - ``clk``
     - SRS RE stream handshake
   * - ``srs_tdata``
     - in
     - 32
     - ``clk``
     - one RE: I in [15:0], Q in [31:16], two's complement
   * - ``srs_tuser``
     - in
     - 1
     - ``clk``
     - first RE of a symbol
   * - ``srs_tlast``
     - in
     - 1
     - ``clk``
     - last RE of an antenna
   * - ``st6_tvalid``, ``st6_tready``
     - in, out
     - 1, 1
     - ``clk``
     - section type 6 stream handshake
   * - ``st6_tdata``
     - in
     - 64
     - ``clk``
     - section type 6 payload beat
   * - ``st6_tkeep``
     - in
     - 8
     - ``clk``
     - byte qualifiers, not used by the block
   * - ``st6_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a section
   * - ``wgt_valid``, ``wgt_ready``
     - out, in
     - 1, 1
     - ``clk``
     - weight stream handshake
   * - ``wgt_data``
     - out
     - 128
     - ``clk``
     - weights of UEs 0 to 3 for one antenna and subband, UE u in [32u+31:32u], I in the low half
   * - ``wgt_exponent``
     - out
     - 4
     - ``clk``
     - subband exponent; a weight's value is ``w 2^-(20 + wgt_exponent)``
   * - ``wgt_subband``
     - out
     - 6
     - ``clk``
     - subband of the beat
   * - ``wgt_antenna``
     - out
     - 5
     - ``clk``
     - antenna of the beat
   * - ``wgt_last``
     - out
     - 1
     - ``clk``
     - last beat of the job
   * - ``axil_awaddr``, ``axil_araddr``
     - in
     - 12
     - ``fabric_clk``
     - AXI4-Lite byte addresses (bits 1:0 ignored)
   * - ``axil_awvalid``, ``axil_awready``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata`` (32), ``axil_wstrb`` (4),
       ``axil_bvalid``, ``axil_bready``, ``axil_bresp`` (2), ``axil_arvalid``, ``axil_arready``, ``axil_rvalid``,
       ``axil_rready``, ``axil_rdata`` (32), ``axil_rresp`` (2)
     -
     -
     - ``fabric_clk``
     - AXI4-Lite, 32-bit data, no ``axil_awprot`` or ``axil_arprot``
   * - ``irq``
     - out
     - 1
     - ``fabric_clk``
     - interrupt, high while any enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     -
     - scan chains

Every ready and valid output is low while the logic behind it is in reset. All ports are timed to their clock at the
budgets of the specification (SRS 376 ps, section type 6 470 ps, weights 424 ps, AXI4-Lite and ``irq`` 940 ps).

Output drivers
~~~~~~~~~~~~~~

Outputs are driven from registers, so that a top sees one clock-to-output time per port and little spread between
its earliest and latest arrival. The library's flops have only an inverted output, so a register reaches its port
through one inverter, and the flow adds buffers. Where a port is the AND of a register and the inverted
synchronized reset of its domain, the gate stays: the reset's next value would come from the synchronizer's first
stage, which must feed only its second stage, and folding the reset into the register would lower the port one cycle
after the reset instead of with it. ``scripts/port_drivers.py`` lists every output with its driver from a database.

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - reason for any gate
   * - ``wgt_data``, ``wgt_exponent``, ``wgt_subband``, ``wgt_antenna``, ``wgt_last``
     - the head register of the weight output
     -
   * - ``wgt_valid``
     - valid register AND NOT core reset
     - reset
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``
     - state register AND NOT fabric reset
     - reset
   * - ``axil_bresp``, ``axil_rdata``, ``axil_rresp``, ``irq``
     - register
     -
   * - ``srs_tready``
     - input unit's ready register AND the power controller's root enable register AND NOT core reset
     - reset, and the input unit is behind the root clock gate: its ready register holds while the root clock is
       stopped, and the root enable register on the ungated clock lowers the port then
   * - ``st6_tready``
     - section type 6 unit's ready register AND its phase registers AND NOT unit reset
     - reset, and the unit is behind its own clock gate, so its ready register holds while that gate is closed and
       the phase registers lower the port then
   * - ``scan_out``
     - last flop of each scan chain
     -

The payload of the weight stream (``wgt_data``, ``wgt_exponent``, ``wgt_subband``, ``wgt_antenna`` and ``wgt_last``)
is defined only while ``wgt_valid`` is high.

SRS stream
----------

A symbol is the job's antennas in order, each of M = 3 x PRBs REs in ascending subcarrier order. ``srs_tuser`` marks
the first RE of the symbol and ``srs_tlast`` the last RE of each antenna. The block accepts one RE per cycle at most,
and holds ``srs_tready`` low while the transform pipeline is busy with earlier segments. Which beats are accepted and
dropped outside the estimate phase is given by the SRS input states of the specification.

Section type 6 stream
---------------------

The block takes the payload of an O-RAN section type 6 message (channel information, O-RAN Control, User and
Synchronization Plane Specification, C-plane section type 6) with the fields that it needs, re-aligned by the fronthaul
block to 64-bit beats and 16-bit sample containers. ``st6_tkeep`` is ignored. A section is these beats, the last with
``st6_tlast``:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [7:0], [11:8], [17:12], [21:18]
     - ``frameId``, ``subframeId``, ``slotId``, ``startSymbolId``
   * - 0
     - [27:24]
     - ``sectionType``, must be 6
   * - 0
     - [43:32], [53:44], [61:54]
     - ``sectionId`` (ignored), ``startPrbc``, ``numPrbc`` (1 to 255)
   * - 1
     - [14:0]
     - ``ueId``
   * - 1
     - [19:16], [23:20]
     - ``iqWidth`` (0 means 16), ``compMeth`` (0 none, 1 block floating point)
   * - 1
     - [63:32]
     - ``regularizationFactor`` and reserved bits, ignored
   * - for each PRB: first beat
     - [3:0]
     - ``ciCompParam`` exponent of the PRB
   * - for each PRB: then ceil(N/2) beats
     - [31:0], [63:32]
     - antennas 2i and 2i+1, each with ``ciIsample`` in the low 16 bits and ``ciQsample`` in the high 16

N is the job's antenna count, and a section has 2 + numPrbc x (1 + ceil(N/2)) beats. For odd N the upper half of a
PRB's last beat is ignored.

A section is matched on its identifiers. The key ``frameId x 2^14 + subframeId x 2^10 + slotId x 2^4 +
startSymbolId`` is compared with the job's, modulo 2^22: equal is a match, a difference of 1 to 2^21-1 is a later
symbol, and any other is a stale one.

.. list-table::
   :header-rows: 1

   * - section
     - outcome
   * - matching, ``ueId`` of an active UE, well formed
     - taken: samples written, counts toward ``ST6_SECTIONS``, counted in ``ST6_COUNTS.TAKEN``
   * - stale, or ``ueId`` not among the job's active UEs, or ``sectionType`` not 6, or ``compMeth`` above 1
     - accepted and dropped, counted in ``ST6_COUNTS.DROPPED``, does not count toward ``ST6_SECTIONS``
   * - later symbol, whatever its other fields hold
     - not accepted: the override phase ends, and the section stays on the stream for its own job
   * - ``st6_tlast`` before the section's length, or missing at its end
     - counted in ``ERRORS.ST6_LENGTH``; beats up to ``st6_tlast`` are consumed, samples already written stay, and the
       section counts toward ``ST6_SECTIONS`` and in ``ST6_COUNTS.TAKEN``
   * - rest of a section that the timeout or an ``ABORT`` cut in an earlier job
     - accepted at once by the next override phase and dropped up to its ``st6_tlast``, counted nowhere

The first active UE whose ``UE_ID`` equals ``ueId`` is addressed. Dropped sections get no length check. A section cut
inside its header counts as taken, with a length error, when the beats that arrived would have been taken. When the
timeout ends the phase inside a section, the samples of the beats already accepted stay written, and the section is
not counted.

``STATUS.ST6_TIMEOUT`` is set when the timeout expires before the phase closes, which is two cycles after the last
beat of the last counted section is accepted, or three cycles after beat 0 of a later section is offered.

Override throughput is one beat per cycle inside a section, and each section start adds three cycles in which no
beat is accepted (beat 0 is examined before it is accepted). A read-modify-write never meets a pending write to the
same bank, because consecutive sample beats address different banks or are separated by an exponent beat.

Weight stream
-------------

Weights leave subband by subband, in increasing subband order, and within a subband one beat per antenna. The order
of antennas within a subband is free (the lanes interleave), and ``wgt_subband`` and ``wgt_antenna`` name each beat.
``wgt_exponent`` is the same for every beat of a subband. ``wgt_last`` marks the last beat of the job, which is the
job's S x N-th beat.

Registers
---------

The register file is on ``fabric_clk``. Registers are 32 bits, unused bits read 0, and ``axil_wstrb`` is ignored
(whole words are written). An address with no register answers DECERR on write and read. The job registers reset to 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5352_4345
   * - 0x004
     - ``COMMAND``
     - WO
     - [0] ``ARM``, [1] ``ABORT``, [2] ``CLEAR``; writing 1 issues the command. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``ARMED``, [1] ``BUSY``, [2] ``DONE``, [3] ``CONFIG_ERROR``, [4] ``ST6_TIMEOUT``, [5] ``CORE_RESET``,
       [10:8] ``PHASE`` (0 idle, 1 armed, 2 estimate, 3 override, 4 weights), [12] ``SRS_DROP`` (input in the drop
       state). ``ARMED`` is set in ``PHASE`` 1 and ``BUSY`` in ``PHASE`` 2 to 4.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - [0] ``DONE``, [1] ``CONFIG_ERROR``, [2] ``ST6_TIMEOUT``
   * - 0x010
     - ``ST6_COUNTS``
     - RO
     - [15:0] ``TAKEN``, [31:16] ``DROPPED`` (holds at 0xFFFF), for the current or last job
   * - 0x014
     - ``ERRORS``
     - RO
     - [15:0] ``SRS_LENGTH`` (antennas), [31:16] ``ST6_LENGTH`` (sections), for the current or last job
   * - 0x018
     - ``JOB_CYCLES``
     - RO
     - core cycles from the edge at which the job's first SRS beat is accepted (or the core accepts the arm, when
       the job starts from a held beat) to the edge at which its last weight beat is accepted
   * - 0x040
     - ``PRB``
     - RW
     - [8:0] ``PRB_COUNT``, [24:16] ``START_PRB``
   * - 0x044
     - ``LAYOUT``
     - RW
     - [5:0] ``ANTENNAS`` (1 to 32), [10:8] ``UES`` (1 to 4)
   * - 0x048
     - ``ZC``
     - RW
     - [9:0] ``ROOT`` q, [25:16] ``LENGTH`` N_zc
   * - 0x04C
     - ``ZC_RECIP``
     - RW
     - [24:0] round(2^24 / N_zc)
   * - 0x050 + 4u
     - ``UE_CFG`` u = 0 to 3
     - RW
     - [3:0] ``CYCLIC_SHIFT`` (0 to 11), [13:8] ``WINDOW_START``, [20:16] ``WINDOW_LENGTH`` (0 to 16)
   * - 0x060 + 4u
     - ``UE_ID`` u = 0 to 3
     - RW
     - [14:0] ``ueId`` of UE u, for section type 6
   * - 0x070
     - ``NOISE_VAR``
     - RW
     - [31:0] noise variance, unsigned, added to the Gram diagonal
   * - 0x074
     - ``JOB_ID``
     - RW
     - [7:0] frame, [11:8] subframe, [17:12] slot, [21:18] symbol
   * - 0x078
     - ``ST6_SECTIONS``
     - RW
     - [7:0] matching sections to take; 0 skips the override phase
   * - 0x07C
     - ``ST6_TIMEOUT``
     - RW
     - [31:0] core cycles that the override phase may last; 0 means no limit

``ST6_COUNTS``, ``ERRORS`` and ``JOB_CYCLES`` are cleared when a job starts and by a core reset, and a rejected arm
leaves them.

Between responses, ``axil_bresp`` keeps the last write response, and ``axil_rresp`` and ``axil_rdata`` the last read
response, until the next response or a fabric reset, which sets them to 0.

The interrupt is ``irq = |(STATUS[4:2] & IRQ_ENABLE[2:0])``. ``DONE``, ``CONFIG_ERROR`` and ``ST6_TIMEOUT`` are levels
held in the core until the next accepted arm, a ``CLEAR`` command or a core reset, so they survive a fabric reset.

Arm check
~~~~~~~~~

The arm is accepted only in idle. The job is rejected with ``CONFIG_ERROR`` unless ``PRB_COUNT`` is a multiple of 4
from 12 to 256, ``ANTENNAS`` is 1 to 32, ``UES`` is 1 to 4, ``LENGTH`` is 2 to 3 x ``PRB_COUNT``, ``ROOT`` is 1 to
``LENGTH`` - 1, and every active UE has ``CYCLIC_SHIFT`` at most 11 and ``WINDOW_LENGTH`` at most 16. A rejected
job's SRS is not accepted, except that an input still in the drop state takes the first beat with ``srs_tuser`` and
holds it for the next job.

Responses and collisions
------------------------

A ``STATUS`` read after the response of a ``COMMAND`` write shows its outcome.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to ``COMMAND`` while the core is in reset
     - SLVERR, no effect
   * - ``ARM`` while armed or busy
     - SLVERR, no effect on the job
   * - ``ARM`` in idle
     - OKAY once the core has checked and copied the job registers (or set ``CONFIG_ERROR``)
   * - ``ABORT`` while armed or busy
     - OKAY; the job ends without ``DONE``, pending weights are discarded, and the SRS input goes to the drop state
   * - ``ABORT`` in idle, or in the cycle in which the last weight beat is accepted
     - OKAY, no effect
   * - ``ARM`` and ``ABORT`` in one write
     - ``ABORT`` alone is carried out
   * - ``CLEAR`` with ``ARM`` or ``ABORT`` in one write
     - both are carried out, the ``CLEAR`` first, with the other command's response
   * - ``CLEAR``
     - OKAY; clears ``DONE``, ``CONFIG_ERROR`` and ``ST6_TIMEOUT``
   * - write to a job register while armed or busy
     - OKAY; the register changes, the job keeps its copy, and the next arm takes the new value
   * - write to a read-only register
     - SLVERR
   * - write and read offered in the same cycle
     - the read is served first and returns the value before the write
   * - section type 6 against local estimates
     - the section's samples replace the local estimates of its UE in the subbands it covers, for every antenna
   * - two sections for the same UE and subband
     - the later section's samples stay
   * - two lanes against one bank
     - cannot happen: lane k only reads the banks b with b mod ``MAC_LANES`` = k
   * - core reset during a transfer on ``srs``, ``st6`` or ``wgt``
     - the ready or valid output falls at the second ``clk`` edge after ``rst_n`` falls; a beat that completed before
       is taken or given, and none completes after until the reset ends
   * - fabric reset during an AXI4-Lite transaction
     - the transaction is lost, and no response is given; the job goes on
   * - command in the first fabric cycle after the core reset ends
     - carried out, because the command waits for the core's answer

Throughput
----------

A 64-PRB symbol at full load (32 antennas, 4 UEs, section type 6 for one UE) becomes weights in at most 75,000 cycles
of ``clk`` from its first SRS beat offered to its last weight beat accepted (82,000 at one lane). Wake, from the first
SRS beat offered to an armed block with its clock stopped to that beat's acceptance, takes at most 4 cycles.
