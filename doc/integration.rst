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
that a later run replaces it there. The abstract and timing models committed in ``views/`` are now run n's, with the
registered weight outputs and the fanout limit before global routing (runs/run_n.rst), and release 1.0's views are in
its commit. Run n's own clock check missed its insertion bar at SS (607.2 ps against 600 ps), so these views are not
yet those of a signed-off database. Run l, one
``make signoff`` from a clean checkout of the RTL before that change, rebuilt its committed views byte for byte and
ended SIGNOFF PASS (runs/rebuild_k.rst, Run l).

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
the netlist, holds the timing models to flat timing at a top with two instances, and compares the abstract with the
GDS (both below). ``make views-update`` copies the abstract and the two timing models into ``views/`` for commit.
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

- The abstract obstructs every layer from M1 to M9 over the whole outline, so the SoC routes nothing across it. The
  signal pins are on M4 and M5, and the supply pins are the block's M9 straps.
- The SRAM macros have typical views only, so every arc of the timing models that passes through an SRAM is an
  estimate. The timing models cover the functional mode. The shift mode is timed flat, from the netlist, the SPEF and
  the shift-mode constraints.
- Timing-model arcs count from the clock pins, so they include the block's clock insertion delay. They carry
  sign-off's derates, and each output has its latest and its earliest clock-to-output time (below).
- Each timing model is written in an OpenROAD session of its own, with only its corner's cell libraries loaded. With
  both corners in one session, the FF model would take the SS clock-to-output times and hide hold misses at the top.
- The ASAP7 extraction rules hold one process corner, so the SS and FF SPEF files are the same extraction.
- The standalone constraints are written back from the timer at each corner. Their port budgets name the reference pin
  that the block's constraints chose at that corner, and every value is a number in ps or fF.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` builds a top with two instances of the block, ``carrier0`` and ``carrier1``, on the same ``clk``
and ``fabric_clk`` ports, with every other block port on a top port of its own, and times it at each corner twice:
with the instances as the Liberty model, and flat from ``yawl_srsce.v`` and the corner's SPEF
(``flow/scripts/views_correlate.tcl``, in OpenSTA). Both sides read one constraint file for the top, with the block's
sign-off boundary conditions: the clocks with their periods and uncertainties, propagated, ``BUFx4_ASAP7_75t_R``
driving every input, 4 fF on every output, and each port budget counted from the mean register arrival of its clock on
the flat top. Only the flat side takes sign-off's derates, since the model must carry its own. The slacks are compared
port by port, for setup and hold, at both instances. The difference is the model's slack less the flat slack, so a
positive difference is optimism of the model, and the check fails when it exceeds the bar anywhere, when a figure is
missing, or when a compared port has no path. A copy of the SS model with the setup constraints of ``wgt_ready`` made
100 ps smaller must fail, and does. The edit was 30 ps until run o, whose model was 24.8 ps pessimistic at
``wgt_ready`` (model +41.3 ps, flat +66.1 ps at SS): that copy was only 5.2 ps optimistic, inside the bar, and passed,
so the negative run no longer showed the check failing. An edit larger than any pessimism the model shows anywhere
makes the copy optimistic whatever the run.

``rst_n`` and ``fabric_rst_n`` are compared for setup only, since their synchronizers take them at any time.
``scan_en`` is held at 0 and starts no path. The unread inputs must have no path on either side. ``scan_in`` and
``scan_out`` are compared in the functional mode only, and the shift mode is timed flat.

The timer looks up a net's parasitics on its highest net, which for a port net of an instance is the top net, so
``read_spef -path`` alone left every port net of the block without its wire (92 ps to ``scan_out[5]`` at SS in run l).
The flat side therefore reads the port nets once more as top nets, and the clock nets of both instances as the one top
net that they form.

The bar is 6 ps, the sum of what the models still leave out:

.. list-table::
   :header-rows: 1

   * - left out of the model
     - bound at SS
   * - the arcs count from the clock pin at the edge that one ``BUFx4_ASAP7_75t_R`` gives one instance, while at
       the top one driver carries both instances (their root buffers arrive 6.2 ps later flat, part of which the
       driver's delay into the model's pin gives back)
     - 4.5 ps
   * - the model side sets no derates, so the top's own driver delays into the model's pins (about 8 ps) are not
       derated
     - 0.5 ps
   * - an output's table is the driver's own, moved to the measured arrival at 4 fF, so a load away from 4 fF is
       interpolated without derate
     - 0.5 ps
   * - printed figures are rounded to 0.1 ps
     - 0.5 ps

An SoC clock that gives the block's clock pins a slower edge than this driver moves every arc by the change of the
root buffers' delay, which the models do not carry.

The models as ``write_timing_model`` writes them were optimistic at every compared port of run l. The writer sets the
derates aside, up to 56 ps of setup at SS (``axil_araddr[10]``), and gives each output one clock-to-output arc, its
latest path, which a hold check at the top takes too; behind run l's weight output multiplexer that was 351 ps of
hold at ``wgt_data[62]`` at SS. ``flow/scripts/views_timing.tcl`` therefore keeps the writer's pins and table axes and
sets every figure from the block's own timing in the same session, with sign-off's derates:

- An input's setup constraint is the period less its setup slack from a delay of 0 on its own clock. Its hold
  constraint is the negative of its hold slack. The driving cells' delays, which the top adds itself, are taken out.
- An output's table is moved to the measured latest arrival at 4 fF, counted from the clock pin. Each output also
  gets its latest and its earliest arrival as two arcs under ``when : "!scan_en"``, so with ``scan_en`` at 0 a late
  check takes the later and an early check the earlier. OpenSTA keeps one arc for each condition and SDF condition,
  so the two arcs differ in the form of their ``sdf_cond``. The unconditioned arc is left for a top that holds
  ``scan_en`` at 1, where only the latest time remains.

.. list-table::
   :header-rows: 1

   * - worst difference, model less flat
     - run l, models as written before
     - run l, models as written now
     - run m, committed models
   * - setup, SS
     - +56.4 ps (``axil_araddr[10]``)
     - +3.4 ps (``st6_tdata[27]``)
     - +3.4 ps (``scan_in[9]``)
   * - hold, SS
     - +351.2 ps (``wgt_data[62]``)
     - +5.6 ps (``scan_out[7]``)
     - +5.7 ps (``scan_out[9]``)
   * - setup, FF
     - +31.6 ps (``axil_araddr[10]``)
     - +1.8 ps (``st6_tdata[27]``)
     - +1.8 ps (``scan_in[9]``)
   * - hold, FF
     - +236.8 ps (``wgt_data[27]``)
     - +3.1 ps (``scan_out[7]``)
     - +3.2 ps (``axil_araddr[2]``)

Run m's worst hold difference at SS, +5.7 ps, lies 0.3 ps inside the bar. The weight outputs, now registers, show
+4.7 ps for hold and -2.1 ps for setup at SS; most outputs sit at the clock-pin term for hold at SS. The conditioned arcs rely on how OpenSTA treats conditional
arcs, and other timers were not tried. Input hold errs on the safe side, by up to about 30 ps (``srs_tuser``), because
the driving cells are left out of it.

Abstract against the GDS
~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` also compares the abstract with the GDS (``scripts/views_abstract_check.py``): the outline
against the GDS die area, every pin's layer, shape and position against the labelled pin shapes of the GDS (the
unlabelled M9 straps take their net through V8 and M8), and the cover of the obstructions over the whole outline on
every routing layer that the GDS uses, apart from the pins. A line that the check does not understand fails it, and a
copy of the abstract with ``scan_out[0]`` moved by 0.096 um must fail, and does.

Up to run l the obstructions ended 0.337 um short of the north edge on every layer (y = 191.903 um). With
``-bloat_occupied_layers``, ``write_abstract_lef`` gives each layer one rectangle over the bounding box of the block's
shapes, not over the die. The pins reach the west, south and east edges, but no pin lies on the north edge, and the
highest shapes are M3 via enclosures in the margin above the last row. ``flow/scripts/views_layout.tcl`` now widens
each obstruction rectangle to the die, after checking that the writer gave one rectangle a layer and none outside the
die. Obstructions still cover the M4 and M5 pins on their own layers, as the writer makes them, and no SoC router has
yet reached the pins through them.

Shift-mode constraints
~~~~~~~~~~~~~~~~~~~~~~

The kit's clock gates carry a condition on their falling CLK to GCLK arc that holds while ``scan_en`` is 1, and the
timer then disables the unconditioned arc, which is the only one with a rising edge. With the kit's libraries as they
stand, only 20 of run l's 14,646 register clock pins see a rising edge in shift mode, so the shift-mode constraints of
the views took their reference pins from the ungated registers, while sign-off reads copies of the libraries without
that condition. On run l the views' references differed from sign-off's by -7.9 ps (late) and +3.4 ps (early) for
``clk`` at SS, -8.6 and -1.9 ps at FF, and +10.3 and +12.5 ps for ``fabric_clk`` at SS, +4.8 and +6.2 ps at FF, at
every port of the clock. ``flow/scripts/views_timing.tcl`` now writes the shift-mode constraints from the same copies,
and on run l its 780 port delays at each corner are equal to sign-off's in value, clock, reference pin and port. A
SoC that times the shift mode must read copies without that condition as well.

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
registers (the interface specification lists each output's driver).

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
       until one with ``srs_tuser``, which it holds for the next job. The rest of a section cut by a core reset would
       be read as section starts, so the SoC must reset the section type 6 source with the core, or assert the core
       reset only between sections.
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

Release 1.1 (commit 649df10, built by ``make release`` from a clean checkout; runs/release_1.1.rst) ends SIGNOFF
PASS with sign-off's release bars, every own check passing and ``rebuilt`` passing against the committed views in
the same invocation. Its worst slacks are +14.7 ps setup at SS (functional mode, register path), +95.7 ps at the
outputs at SS, and +10.0 ps hold at FF (into bank 1's write data); the port registers lie within 33.3 ps of the mean
arrival at SS (limit 47.05 ps), 25.6 ps at TT and 21.9 ps at FF; the worst clock edge at TT is 30.9 ps (limit
60 ps); the latest ``clk`` register at SS is 592.7 ps (bar 600 ps). The views now committed are release 1.1's (written
from run o, and rebuilt equal by the release run).

Release 1.0 (run h, built by ``make release`` from a clean checkout) ends SIGNOFF PASS with sign-off's release bars
(*Release 1.0: run h*). Setup and hold are met at every corner in both modes, the port registers lie within 31.6 ps
of the mean arrival at SS (limit 47.05 ps), 25.2 ps at TT and 21.7 ps at FF, and the worst clock edge at TT is
23.8 ps (limit 60 ps). DRC and LVS pass, and the own checks pass beside sign-off.

Run l, the last run that ended SIGNOFF PASS, is one ``make signoff`` from a clean checkout of commit 193e5ba, with
the RTL before the registered weight outputs; it ends SIGNOFF PASS with every own check passing. Its worst slack is +11.3 ps setup at SS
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

In run h the functional setup slack at TT and FF was that of an output path (``wgt_data`` from the read pointer of the
former two-entry ring), and the register and input paths had +172.3 ps at TT and +245.2 ps at FF.

Run m (runs/run_m.rst) builds the RTL with registered weight outputs. Its sign-off passed every check but
``electrical``, with 30 inputs in the bank array over the slew limit at FF (328.7 ps against 320 ps), and
``rebuilt``, against the views committed before it. Its worst slacks are +14.1 ps setup at SS and +6.8 ps hold at FF,
and its port registers lie within 34.1 ps of the mean arrival at SS. Run n (runs/run_n.rst) adds a fanout limit
of 64 loads before global routing: no pin is over its slew limit after its ECO stage, its port registers lie within
33.8 ps of the mean at SS and 22.6 ps at FF, and its latest ``clk`` register at SS is 607.2 ps, over the 600 ps bar.
Run o (runs/run_o.rst) moves the gate that clocks only the bank gates up the tree, which brings the bank clock pins
to at most 580.6 ps and the latest register to 592.7 ps; release 1.1 repeats it.

Open items: the pending list is empty. What no run has covered, and what the views leave out, is listed below.

- No SoC top has read the views. The views check builds its own top with two instances, in OpenSTA only.
- The timing models cover the functional mode. With ``scan_en`` at 1 only the latest clock-to-output time remains,
  so shift-mode hold at the outputs must be timed flat, and a SoC must read the kit's clock-gate libraries without
  their shift condition to clock the block in shift mode.
- The conditioned output arcs rely on how OpenSTA treats conditional arcs. Other timers were not tried.
- Obstructions cover the M4 and M5 pins on their own layers, as the abstract writer makes them, and no SoC router
  has reached the pins through them.
- Every SRAM figure (delays, power, the drop) rests on the typical-only macro views and is an estimate.
