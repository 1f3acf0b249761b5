Integration notes
=================

``yawl_srsce`` is the SRS channel estimator and MMSE uplink-weight engine of the RU SoC, and the SoC carries two
instances, one per 100 MHz carrier. Each instance takes SRS resource elements from the uplink FFT symbol buffer and
section type 6 payloads from the fronthaul block, and gives the uplink beamformer one 16+16-bit combining weight per
antenna, UE and 4-PRB subband. Software programs and arms it over AXI4-Lite. The block is hardened flat on ASAP7 with
eight 256x128 estimate banks and two 64x28 delay-domain buffers. Its core runs on ``clk`` at 1.0625 GHz, its register
interface on ``fabric_clk`` at 531.25 MHz, and it stops its own core clock tree between SRS symbols. What the block
does at its ports and registers is in the interface specification (*Yawl-SRSCE interface*).

Every measured figure in these notes comes from run h, the release run of release 1.0 (*Release 1.0: run h*), unless a
row says otherwise. Each figure stands in one table, so
that a later run replaces it there. The timing models committed in ``views/`` are now run k's, after its ECO stage
(runs/rebuild_k.rst); the LEF abstract is the same as release 1.0's, and release 1.0's timing models are in its commit.
Run l, one ``make signoff`` of the current flow from a clean checkout, rebuilt the committed LEF and timing models
byte for byte and ended SIGNOFF PASS (runs/rebuild_k.rst, Run l).

Outline and views
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (the block's outline)
     - 265.572 x 192.24 um, 51,054 um2, fixed at RTL freeze
   * - core
     - 261.252 x 187.92 um, inset 2.16 um on every side
   * - macros
     - eight ``fakeram_256x128`` in a row along the north edge, two ``fakeram7_64x28`` in the north-west corner
   * - signal routing
     - M1 to M7
   * - power grid
     - M1 and M2 rails, straps on M5 to M9, with M8 and M9 carrying power only

Coordinates below are in um from the lower-left corner of the die, with the block unrotated (R0).

``make views`` builds the views from a routed results folder (``VIEWS_RESULTS``, by default the flow's own) into
``build/views`` (``VIEWS_OUT``). ``make views-check`` loads them in OpenROAD and reads each mode's constraints against
the netlist, and ``make views-update`` copies the abstract and the two timing models into ``views/`` for commit.
``make signoff`` builds the views ahead of sign-off, which compares the committed three with the built ones (Liberty
figures within 1%).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner, mode or contents
   * - abstract
     - ``views/yawl_srsce.lef`` (committed), ``build/views/yawl_srsce.lef``
     -
   * - timing model
     - ``views/yawl_srsce_SS.lib``, ``views/yawl_srsce_FF.lib`` (committed), and the same names in ``build/views``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional mode
   * - netlist
     - ``build/views/yawl_srsce.v``
     - without taps, fill and decaps (tie cells stay)
   * - netlist with physical cells
     - ``build/views/yawl_srsce_physical.v``
     - every cell, with supply connections
   * - parasitics
     - ``build/views/yawl_srsce_SS.spef``, ``build/views/yawl_srsce_FF.spef``
     - SS and FF
   * - constraints
     - ``build/views/yawl_srsce_func_SS.sdc``, ``yawl_srsce_func_FF.sdc``, ``yawl_srsce_shift_SS.sdc``,
       ``yawl_srsce_shift_FF.sdc``
     - functional and shift mode, at SS and FF
   * - layout
     - ``build/views/yawl_srsce.gds``
     - the routed GDS

Notes on the views:

- The abstract obstructs every layer from M1 to M9 over the whole block, so the SoC routes nothing across it. The
  signal pins are on M4 and M5, and the supply pins are the block's M9 straps.
- The SRAM macros have typical views only, so every arc of the timing models that passes through an SRAM is an
  estimate. The timing models cover the functional mode. The shift mode is timed flat, from the netlist, the SPEF and
  the shift-mode constraints.
- Timing-model arcs count from the clock pins, so they include the block's clock insertion delay.
- Each timing model is written in an OpenROAD session of its own, with only its corner's cell libraries loaded. With
  both corners in one session, the FF model would take the SS clock-to-output times and hide hold misses at the top.
- The ASAP7 extraction rules hold one process corner, so the SS and FF SPEF files are the same extraction.
- The standalone constraints are written back from the timer at each corner. Their port budgets name the reference pin
  that the block's constraints chose at that corner, and every value is a number in ps or fF.

Pins
----

The flow places the pins within regions set by ``flow/scripts/pin_place.tcl``, so a later run can reorder them
inside a region but never move them out of it. Spans are pin centres along the edge. West and east pins lie on M4
and south pins on M5. Each pin is 0.084 x 0.024 um, at least 0.192 um from the next and 4 um from a corner.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge, layer
     - region
     - run h, pin centres
   * - ``srs_*``
     - 36
     - west, M4
     - y 4.0 to 94.12
     - y 87.372 to 94.092
   * - ``st6_tvalid``, ``st6_tready``, ``st6_tdata``, ``st6_tlast``
     - 67
     - west, M4
     - y 98.12 to 172.24
     - y 98.124 to 110.796
   * - ``st6_tkeep``
     - 8
     - west, M4
     - y 98.12 to 172.24
     - y 170.892 to 172.236
   * - ``wgt_*``
     - 146
     - east, M4
     - y 4.0 to 188.24
     - y 82.188 to 110.028
   * - ``clk``, ``fabric_clk``
     - 2
     - south, M5
     - x 131.786 to 133.786
     - x 132.684 and 132.876
   * - ``rst_n``, ``fabric_rst_n``
     - 2
     - south, M5
     - x 92.786 to 172.786
     - x 134.604 and 135.180
   * - ``axil_*``, ``irq``
     - 107
     - south, M5
     - x 92.786 to 172.786
     - x 92.940 to 150.924
   * - ``scan_in``, ``scan_en``
     - 13
     - south, M5
     - x 70.786 to 90.786
     - x 70.860 to 72.972 (``scan_in``), 90.636 (``scan_en``)
   * - ``scan_out``
     - 12
     - south, M5
     - x 174.786 to 194.786
     - x 174.924 to 177.036

The block never reads ``st6_tkeep``, ``axil_wstrb``, ``axil_awaddr[1:0]`` or ``axil_araddr[1:0]``, and it has no
``axil_awprot`` or ``axil_arprot``. The unread inputs are still placed and constrained, and may be tied.

The supply pins are the M9 straps of the grid. The two rails alternate 5 um apart.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - width
     - strap centres
     - extent
   * - ``VDD``
     - 26 on M9
     - 1.6 um
     - x 9.66 to 259.66, every 10 um
     - y 2.151 to 190.460
   * - ``VSS``
     - 26 on M9
     - 1.6 um
     - x 4.66 to 254.66, every 10 um
     - y 2.151 to 190.089

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - frequency
     - in shift
   * - ``clk``
     - 941 ps
     - 1.0625 GHz
     - 10 ns
   * - ``fabric_clk``
     - 1882 ps
     - 531.25 MHz
     - 10 ns, in phase with ``clk``

``fabric_clk`` is ``clk`` divided by two outside the block, from the same source, and each of its rising edges falls
on a rising edge of ``clk`` at the pins. The AXI4-Lite port is timed against ``fabric_clk`` at its own pin, and the
block does not divide ``clk`` itself. In shift both pins take the same 100 MHz clock, undivided and in phase.

No clock is asynchronous. The constraints create both clocks at their pins with no offset and set no clock groups or
false paths between them, so every path between the domains is a timed synchronous path with one ``clk`` period to
settle. Commands from the register file reach the core as toggles that the core acknowledges, and the core's status
reaches the register file as levels. Inside, the fabric tree is delayed at its pin until both trees reach the
crossing registers together (specification, section Clock tree).

The block was therefore timed with the two clock pins edge-aligned. The timing models hold no crossing path, so a skew
between the pins will not show in SoC timing with the models. Such a skew takes away from every crossing path, and no
run has measured how much of it the block tolerates. The SoC must deliver both clocks from one divider with their
rising edges together at the pins of each instance.

The registers see each clock well after its pin. The port budgets count from the mean arrival over all registers of
the clock, taken midway between early and late arrival, as sign-off measures it.

.. list-table::
   :header-rows: 1

   * - mean register clock arrival after the pin (run h sign-off)
     - SS
     - TT
     - FF
   * - ``clk``
     - 492.0 ps
     - 369.0 ps
     - 299.7 ps
   * - ``fabric_clk``
     - 524.9 ps
     - 387.7 ps
     - 307.1 ps

Port timing
-----------

Each budget is a maximum input or output delay of the constraints, counted from the reference edge, which is the mean
arrival above. An input budget is the time the SoC may take from that edge to the block's pin, and an output budget
is the time the SoC needs from the pin to its own capturing register. A SoC register on a port path that sees its
edge together with the reference edge gets the whole budget, so the SoC's tree must reach the block's clock pins
earlier than those registers by about the mean arrival. The constraints take the reference from sign-off's SDC
procedure ``at_mean_arrival``, which gives a reference pin whose arrival is that mean at each corner once the tree is
built.

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output with a 4 fF load. The block is timed
with 28 ps of setup and 8 ps of hold uncertainty, 5% early and late derates, and 10% each way on the SRAMs' own
delays.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - budget, maximum and minimum
   * - SRS stream
     - ``srs_tvalid``, ``srs_tdata``, ``srs_tuser``, ``srs_tlast``
     - ``srs_tready``
     - ``clk``
     - 376 ps and 0
   * - section type 6 stream
     - ``st6_tvalid``, ``st6_tdata``, ``st6_tkeep``, ``st6_tlast``
     - ``st6_tready``
     - ``clk``
     - 470 ps and 0
   * - weight stream
     - ``wgt_ready``
     - ``wgt_valid``, ``wgt_data``, ``wgt_exponent``, ``wgt_subband``, ``wgt_antenna``, ``wgt_last``
     - ``clk``
     - 424 ps and 0
   * - AXI4-Lite
     - ``axil_*`` inputs
     - ``axil_*`` outputs and ``irq``
     - ``fabric_clk``
     - 940 ps and 0
   * - scan
     - ``scan_en``, ``scan_in``
     - ``scan_out``
     - ``clk``
     - 30% of the ``clk`` period and 0, in both modes
   * - functional ports in shift
     - every stream and AXI4-Lite input
     - every stream and AXI4-Lite output
     - their own clock at 10 ns
     - 2,000 ps and 0
   * - resets
     - ``rst_n``, ``fabric_rst_n``
     -
     -
     - 941 ps from the pin to the synchronizer, no hold check

No output has a path from an input. Every ready and valid output is the AND of registers, and the data outputs leave
registers or a register-selected multiplexer.

Resets
------

Each reset pin is sampled by its own two-stage synchronizer on its own clock, for assertion and release alike. No
flop has an asynchronous clear, so the clocks must run while a reset is asserted. A reset takes effect at the second
edge of its clock after the pin falls, and ends at the second edge after the pin rises. It must be held low for at
least four cycles of its clock. The pins are otherwise asynchronous, and the SoC can drive them from any clock.

At power-up both clocks are started, both resets are asserted, and each is released after at least four cycles of
its clock, in either order. Until a reset has passed its synchronizer the outputs of its domain are unknown. The
four-state run of the testbench holds both resets for eight ``fabric_clk`` cycles and then finds no control output
unknown. While the core is in reset, ``STATUS.CORE_RESET`` reads 1 and a write to ``COMMAND`` answers SLVERR, so
software waits for that bit to clear before it arms the block.

Either reset may be asserted alone, at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - inside the block
     - seen by the SoC
   * - ``rst_n`` alone
     - The job is aborted, the sequencer returns to idle, the SRS input goes to the drop state, and the status levels
       (done and errors) are cleared. The register file keeps its contents.
     - ``srs_tready``, ``st6_tready`` and ``wgt_valid`` fall at the second ``clk`` edge, pending weights are lost,
       and a transfer that completed before is taken or given. After the reset, the SRS input accepts and drops beats
       until one with ``srs_tuser``, which it holds for the next job.
   * - ``fabric_rst_n`` alone
     - The AXI4-Lite interface and the register file return to 0, ``IRQ_ENABLE`` included. An armed or running job
       goes on with its own copy of the job registers.
     - A transaction in progress is lost and gets no response, so the SoC must reset the master's side with it or
       assert it only with no transaction outstanding. ``irq`` stays low until software enables it again, and
       ``STATUS`` shows the core's levels as before the reset.

Supply and IR drop
------------------

The SoC joins its supply to the M9 straps of ``VDD`` and ``VSS``. Sign-off's static IR check feeds the block from
bumps on a 50 um grid on each rail, with the ``VSS`` grid offset by half a pitch in both directions. Each bump feeds
every M9 strap of its rail whose centre lies within 8 um of the bump's centre (the straps under its 16 um pad), at the
bump's y and 6 um either side, with an ideal supply at each feed point. ``flow/scripts/bump_sources.tcl`` writes the
feed points into ``signoff/yawl_srsce.bumps.toml``.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres
     - bumps
     - feed points
   * - ``VDD``
     - x 25, 75, 125, 175, 225 and y 25, 75, 125, 175
     - 20
     - 120
   * - ``VSS``
     - x 50, 100, 150, 200, 250 and y 50, 100, 150
     - 15
     - 90

The drop below holds only for bumps at these positions over an unrotated block. Any other bump grid, offset or
orientation of an instance needs the check to be run again with its own feed points.

The limit is 2% per rail, and in the SoC the drops of the two levels add, so the SoC's own grid, from its bumps to the
block's M9 straps, may use only what the block leaves. The check draws sign-off's full-load power at TT (0.7 V),
which is 41.6 mW in run h: 28.8 mW of cells and SRAMs from activity and Liberty, and 12.8 mW more for the SRAMs at
1.5 mW per 256x128 and 0.4 mW per 64x28 macro, the specification's SRAM budgets, added to each instance on top of its
Liberty power. A delay-domain buffer thus draws 0.949 mW in the check, its 0.549 mW from Liberty at full load (table
below) and the 0.4 mW budget. The SRAM part rests on the typical-only views, so the drop is an estimate.

.. list-table::
   :header-rows: 1

   * - rail (run h sign-off, TT)
     - static drop
     - worst at
     - left for the SoC's grid
   * - ``VSS``
     - 1.67%, 11.7 mV
     - ``u_front/u_buffer0.u_macro`` (19.475, 186.816)
     - 0.33 points, 2.3 mV
   * - ``VDD``
     - 1.06%, 7.41 mV
     - ``u_front/u_buffer1.u_macro`` (19.475, 177.168)
     - 0.94 points, 6.6 mV

Both worst points lie at the delay-domain buffers in the north-west corner, and the ``VSS`` one lies 37 um beyond the
last row of ``VSS`` bumps.

Power
-----

The root clock gate stops the core tree whenever the block is idle, or armed and waiting for the first beat of its
SRS symbol, and no SRS beat or command is pending. For most of every 5 ms SRS period an instance therefore draws only
leakage, the fabric domain and the clock up to the root gate. An SRS beat or an AXI4-Lite command starts the tree
again, and the interface specification gives the wake time.

Our own power check (``tests/power/run.sh``) runs the testbench on the routed database with its extracted parasitics
and reports power at TT (0.7 V, 25 C). Full load is two 64-PRB symbols back to back (32 antennas, four UEs, section
type 6 for one UE). Partial load is 8 antennas, one UE and no section type 6, averaged over a full-load symbol's time
(55,823 cycles). Idle is the block idle and then armed and waiting. The activity comes from a simulation without cell
delays, so glitch power is left out. SRAM power rests on the typical-only views and is an estimate. Figures are per
instance.

.. list-table::
   :header-rows: 1

   * - run h, TT, mW
     - window
     - total
     - standard cells
     - clock
     - SRAMs
     - leakage
     - against full load
   * - full load
     - 105,017 ns
     - 28.80
     - 26.54
     - 6.02
     - 2.26
     - 1.64
     -
   * - partial load
     - 52,529 ns
     - 5.78
     - 4.34
     - 1.23
     - 1.44
     - 1.74
     - 20.0% of the total (limit 40%)
   * - idle
     - 23,694 ns
     - 2.07
     - 0.78
     - 0.30
     - 1.29
     - 1.76
     - 2.9% of the standard-cell power (limit 12%)

Standard cells include the clock, and leakage covers cells and SRAMs. The power of each SRAM instance, from the
same runs, is an estimate as above:

.. list-table::
   :header-rows: 1

   * - instance, each (run h, TT, mW)
     - macro
     - full load
     - partial load
     - idle
   * - ``u_bank_array/u_bank0.u_macro`` to ``u_bank7.u_macro``
     - ``fakeram_256x128``
     - 0.145
     - 0.131
     - 0.129
   * - ``u_front/u_buffer0.u_macro``, ``u_buffer1.u_macro``
     - ``fakeram7_64x28``
     - 0.549
     - 0.194
     - 0.129

Scan
----

Full scan uses 12 chains from ``scan_in[i]`` to ``scan_out[i]``. In shift, ``scan_en`` is 1, which makes every clock
gate transparent and selects the scan input of every scan flop, and both clocks run at 100 MHz in phase. The resets
may stay released during shift, because the scan flops take their scan input whatever their synchronous resets do.
The reset synchronizers are not on the chains.

In functional operation ``scan_en`` must be held at 0 by the SoC's test controller, and the functional-mode
constraints hold it there. Only the functional and shift modes are constrained. Switching ``scan_en`` between shift and
capture is not timed at speed and needs dead cycles on the tester.

Chains are stitched after global placement, through the registers of one clock gate at a time and by location
within them. A chain that holds flops of both clocks shifts its
``fabric_clk`` flops first and passes into the ``clk`` flops through a ``DLLx1_ASAP7_75t_R`` lockup latch
(``scan_lockup_<chain>``). The latch opens while ``fabric_clk`` is low, holds the last fabric bit for half a shift
cycle and adds no cycle to the chain.

The ASAP7 scan flop (``SDFHx*``) has only an inverting output, so every flop inverts the chain. A bit shifted into a
chain leaves it after exactly as many shift cycles as the chain has flops, and comes out inverted when that number is
odd. Our shift check (``tests/gates/run.sh``) traces the chains in the routed netlist, shifts a pattern through all
twelve for twice the longest chain plus 64 cycles with each chain's expected polarity, and passes on run h. A copy
with one broken link fails it.

.. list-table::
   :header-rows: 1

   * - chain (run h)
     - flops
     - ``fabric_clk`` flops, shifted first
     - lockup latch
     - output against input
   * - 0, 1
     - 1,220 each
     - 0
     - none
     - upright
   * - 2 to 5
     - 1,219 each
     - 0
     - none
     - inverted
   * - 6
     - 1,219
     - 113
     - ``scan_lockup_6``
     - inverted
   * - 7
     - 1,219
     - 265
     - ``scan_lockup_7``
     - inverted
   * - 8 to 11
     - 1,219 each
     - 0
     - none
     - inverted

Chains, their lengths and the lockup latches follow placement, so a later run can change this table.

Sign-off status
---------------

Release 1.0 (run h, built by ``make release`` from a clean checkout) ends SIGNOFF PASS with sign-off's release bars
(*Release 1.0: run h*). Setup and hold are met at every corner in both modes, the port registers lie within 31.6 ps
of the mean arrival at SS (limit 47.05 ps), 25.2 ps at TT and 21.7 ps at FF, and the worst clock edge at TT is
23.8 ps (limit 60 ps). DRC and LVS pass, and the own checks pass beside sign-off.

Run l, the last full run, is one ``make signoff`` from a clean checkout of the current flow, whose views are the
committed ones; it ends SIGNOFF PASS with every own check passing. Its worst slack is +11.3 ps setup at SS
(functional mode, output path to ``wgt_data[82]``) and +9.7 ps hold at FF; its port registers lie within 29.8 ps of
the mean arrival at SS, 24.0 ps at TT and 21.0 ps at FF, and its worst clock edge at TT is 24.1 ps. The table below
stays run h's.

.. list-table::
   :header-rows: 1

   * - worst slack (run h sign-off), register and port paths
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +12.4 ps
     - +125.8 ps
     - +181.9 ps
   * - setup, shift mode
     - +892.7 ps
     - +909.1 ps
     - +917.5 ps
   * - hold, both modes
     - +43.1 ps
     - +24.8 ps
     - +9.0 ps

The functional setup slack at TT and FF is that of an output path (``wgt_data`` from ``u_output.read_entry``), and the
register and input paths have +172.3 ps at TT and +245.2 ps at FF.

Open items: the pending list is empty. What no run has covered, and what the views leave out, is listed below.

- No SoC top has read the views, and the abstract was not compared with the GDS.
- The timing models give one arc an output, from its latest path, with no OCV derate, so a top that reads them sees
  the latest clock-to-output for hold too (258 ps later than the earliest flat arrival for ``wgt_data[0]`` at SS).
  Hold across the boundary must be timed flat, from the netlist, the SPEF and the constraints.
- The shift-mode constraints written by ``make views`` take their reference pins from the ungated registers only,
  since the kit's clock gate passes no edge in the timer with ``scan_en`` at 1; sign-off's shift mode takes others.
  Shift-mode port timing read with these files can therefore differ from sign-off's by the difference between the
  two references' arrivals, which was not measured.
- The obstructions of the abstract end at y = 191.831 um, 0.409 um short of the north edge, where the block has no
  shapes.
- Every SRAM figure (delays, power, the drop) rests on the typical-only macro views and is an estimate.
