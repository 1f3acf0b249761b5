Cells of release 1.1 by unit and by class
=========================================

Release 1.1 places 131,805 cells (sign-off ``size``) where the plan's unit estimates add up to 50,500 at two lanes,
or 43,500 at the one lane that was built. Before any RTL change we counted where those cells sit, by unit and by
kind of cell, on the routed database, and per module in a synthesis that keeps every module as its own level.

What was run
------------

``openroad -python -exit scripts/cell_breakdown.py 6_final.odb`` on run o's routed database, whose 6_final.def
equals the release run's byte for byte (runs/release_1.1.rst), so every figure below is release 1.1's. The same
script ran on run o's tree database after hold mending (4_cts.odb) and after global routing (5_1_grt.odb) to split
the hold buffers by stage. It takes 17 s. Given a missing file it prints ``FAIL: no database at ...`` and exits 1,
and given a file that is not a database OpenROAD aborts (exit 134).

The script attributes cells as follows:

- Registers, clock gates and macros carry their whole instance path in their name
  (``u_front/u_transform.u_s0a.line_data[584]``) and belong to the unit of the longest matching path.
- The flow keeps only the top's units as levels, so a logic cell carries its top unit alone (``u_front/_058262_``).
  It stays in that unit, and its fan-out picks the part within it. Each cell's share of a part is the mean over its
  load pins, a register, gate, macro or output port counting wholly for its own part, and the largest share wins.
  2,668 cells feed mostly another unit and stay in their own (the banks' read muxes feed the lane's operand
  registers, and section type 6's write data feeds the banks).
- Cells named at the top (hold, repair and clock-tree buffers, ``_25_``) go wholly by fan-out, so a clock buffer
  belongs to the unit that it clocks. Only the two scan lockup latches end without a unit.
- The window compare sits in the segment feed (``u_front/u_feed``) and is counted there. ``srsce_weight_control``
  sequences the weights phase and is counted beside the sequencer.

Units
-----

"Logic" is registers, inverters at register outputs and the logic cells that synthesis made, which is what the
plan's estimates cover. Hold buffers come on top, and "other" holds clock gates, clock-tree, repair and port
buffers, tie cells and macros. Area is standard cells and macros together (cell_breakdown.py, ``UNIT`` lines).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area, um2
     - registers
     - inverters at register outputs
     - other logic
     - hold buffers
     - other
   * - correlator with Zadoff-Chu generator, SRS input
     - 15,375
     - 1,824.5
     - 1,054
     - 295
     - 12,728
     - 852
     - 446
   * - segment feed and window
     - 2,233
     - 347.2
     - 622
     - 506
     - 391
     - 628
     - 86
   * - transform (butterflies, twiddles, delay buffers, front control)
     - 39,936
     - 5,124.5
     - 4,419
     - 3,042
     - 28,005
     - 3,600
     - 870
   * - derotation
     - 4,116
     - 523.3
     - 437
     - 234
     - 3,127
     - 244
     - 74
   * - subband averaging
     - 7,893
     - 1,075.8
     - 1,222
     - 616
     - 4,678
     - 1,056
     - 321
   * - section type 6
     - 4,733
     - 591.3
     - 422
     - 279
     - 3,152
     - 304
     - 576
   * - bank interface
     - 1,937
     - 11,438.2
     - 0
     - 0
     - 1,419
     - 118
     - 400
   * - MAC lane
     - 19,000
     - 2,438.5
     - 1,732
     - 386
     - 15,365
     - 863
     - 654
   * - solver with reciprocal
     - 27,657
     - 3,653.7
     - 3,330
     - 1,881
     - 19,382
     - 2,098
     - 966
   * - weight output
     - 2,800
     - 354.3
     - 449
     - 469
     - 1,252
     - 384
     - 246
   * - weights phase control
     - 1,116
     - 163.1
     - 209
     - 56
     - 610
     - 154
     - 87
   * - sequencer, power controller, root and unit gates
     - 2,183
     - 284.8
     - 357
     - 321
     - 593
     - 815
     - 97
   * - AXI4-Lite and register file
     - 2,834
     - 350.5
     - 380
     - 45
     - 1,008
     - 1,126
     - 275
   * - no unit (scan lockup latches)
     - 2
     - 0.5
     - 2
     - 0
     - 0
     - 0
     - 0
   * - tap cells and end caps
     - 6,397
     - 186.5
     -
     -
     -
     -
     - 6,397

The same units against the plan's estimates, grouped as the plan groups them:

.. list-table::
   :header-rows: 1

   * - plan's unit
     - planned
     - logic, routed
     - ratio
     - all cells, routed
   * - SRS input and correlator
     - 4,000
     - 14,077
     - 3.5
     - 15,375
   * - transform pipeline (feed, transform, derotation, averaging)
     - 13,500
     - 47,299
     - 3.5
     - 54,178
   * - section type 6
     - 2,500
     - 3,853
     - 1.5
     - 4,733
   * - bank interface
     - 5,000
     - 1,419
     - 0.3
     - 1,937
   * - MAC array, one lane (14,000 at two)
     - 7,000
     - 17,483
     - 2.5
     - 19,000
   * - LDL solver
     - 6,000
     - 24,593
     - 4.1
     - 27,657
   * - weight output
     - 1,500
     - 2,170
     - 1.4
     - 2,800
   * - sequencer, power controller, clock gates (with weights phase control)
     - 1,500
     - 2,146
     - 1.4
     - 3,299
   * - AXI4-Lite and register file
     - 2,500
     - 1,433
     - 0.6
     - 2,834
   * - total
     - 43,500
     - 114,473
     - 2.6
     - 131,813

The bank interface is below its estimate because its read muxes are AND-OR gates and its registers sit in the lanes.
With the two lockup latches and the 101 clock gates, the logic total is sign-off's 114,576 logic cells, and with the
two latches and without the 10 macros the cell total is sign-off's 131,805.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area, um2
   * - registers (14,629 scan flops, 4 reset synchronizer flops, 2 lockup latches)
     - 14,635
     - 5,333.9
   * - clock gates
     - 101
     - 30.9
   * - clock-tree buffers (937 leaf, 592 other tree, 70 delay, 66 port-register delay, 31 leaf clones, 14 fabric chain)
     - 1,710
     - 386.5
   * - tap cells (4,036 end caps, 2,361 taps)
     - 6,397
     - 186.5
   * - tie cells
     - 18
     - 0.8
   * - hold buffers, by path (below)
     - 12,242
     - 892.4
   * - timing and slew repair buffers (2,606 of the 2,607 added at placement, 287 added at global routing)
     - 2,893
     - 297.9
   * - port buffers
     - 366
     - 27.3
   * - inverters at register outputs, feeding only register D pins
     - 2,659
     - 116.3
   * - inverters at register outputs, other loads
     - 5,471
     - 244.6
   * - logic, simple gates (AND, OR, NAND, NOR)
     - 37,806
     - 3,453.9
   * - logic, AND-OR and OR-AND cells (AO, OA, AOI, OAI)
     - 29,735
     - 3,161.4
   * - logic, adder cells (XOR, XNOR, MAJ)
     - 15,567
     - 2,429.3
   * - logic, other inverters
     - 8,602
     - 383.4
   * - logic, buffers from synthesis (removed at the floorplan, ``REMOVE_ABC_BUFFERS``)
     - 0
     - 0
   * - macros
     - 10
     - 11,411.4

Hold buffers by path, as ``flow/scripts/hold_classes.tcl`` classes them, at the tree after mending and after global
routing (the routed database has the same 12,242):

.. list-table::
   :header-rows: 1

   * - path class
     - tree and mending
     - after global routing
   * - shift, two leaves of one gate
     - 5,842
     - 6,052
   * - shift, within one leaf
     - 3,120
     - 3,219
   * - shift, between two gates
     - 22
     - 35
   * - functional, through logic (two gates, two leaves of one gate, one leaf)
     - 903, 511, 226
     - 1,439, 553, 242
   * - functional, register to register between two gates
     - 1
     - 2
   * - bank (macro) inputs, through logic
     - 139
     - 152
   * - input ports, functional
     - 484
     - 497
   * - input ports, scan inputs and ``scan_en``
     - 47
     - 51
   * - all classes
     - 11,295
     - 12,242

The script differs from hold_classes.tcl in two ways. It counts the 828 hold buffers that the resizer named inside a
unit (``u_srs_input/hold7935``), which hold_classes.tcl misses because it matches ``hold*`` on the full name. And
where an end of the path is a logic cell, it takes the class from the register, macro or port that the logic leads
to. hold_classes.tcl looks for a clock gate on the logic cell, finds none and calls the path "between two gates",
and 2,210 of the 2,212 paths that its rule calls "functional, two gates" in the routed database end in a logic cell.

The tree stage added 10,727 hold buffers and mending 568, as their logs say. Global routing added 947, not 90: the
database has 11,295 before it and 12,242 after it, and the repair's progress table shows its buffer count starting
over three times, so the closing ``[INFO RSZ-0032] Inserted 90 hold buffers.`` counts its last pass alone. Run o's
record repeats the 90.

Every module as its own level
-----------------------------

``make -C flow synth`` with every module in ``SYNTH_UNITS`` stops in Yosys 0.69 (``Command terminated by signal 11``
in ``7.5.4. Executing OPT_CLEAN pass`` of ``synth -run fine:``). Under gdb the stack is an assertion in
``IdString::operator[]`` inside the parallel ``opt_clean``, whose error report recursed until the stack ran out, and
``YOSYS_MAX_THREADS=1`` crashes the same way. The crash depends on which modules are kept together rather than on one
module: ``srsce_mac_lane`` and ``srsce_solver`` kept alone crash, either of them with the rest of its side does not,
and with the stock hook (below) the front side and the weight side each pass alone and crash together. We therefore
synthesized in three runs (``YOSYS_MAX_THREADS=1``, ``NUM_CORES=1``) and took each module from a run that keeps it and
its children:

- front: every module except those below and the wrappers (clock gate, reset synchronizer, bank and delay RAM
  wrappers, gated register), 138,111 cells;
- lane: the top's units, the tables, the multipliers and ``srsce_mac_lane``, 135,230 cells;
- solver: the same with ``srsce_solver``, ``srsce_gram_reduce``, ``srsce_solver_program``, ``srsce_weight_control``
  and ``srsce_weight_out`` instead of the lane, 136,776 cells.

The hook ``flow/scripts/synth_keep.tcl`` matches ``$paramod\NAME\*`` only, and Yosys names some modules with
parameters ``$paramod$<hash>\NAME``, so the stock hook never keeps ``srsce_mac_lane``, ``srsce_scale_multiplier`` or
``srsce_gated_register``. The three runs used a scratch hook that adds the pattern ``$paramod$*\NAME``.

Cells per module, each instance (Yosys ``stat``; the eight banks count as cells of ``srsce_bank_array`` and the two
delay buffers of ``srsce_front``, as in every synthesis total here):

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - cells
     - registers
     - area, um2
     - kind
   * - ``srsce_scale_multiplier`` (solver)
     - 1
     - 16,274
     - 504
     - 1,791.9
     - multiplier
   * - ``srsce_lane_multiplier``
     - 1
     - 15,496
     - 550
     - 1,734.1
     - multiplier
   * - ``srsce_complex_multiply`` (transform twiddles)
     - 2
     - 11,469
     - 617
     - 1,280.7
     - multiplier
   * - ``srsce_correlator`` (phase product and complex multiply)
     - 1
     - 12,499
     - 920
     - 1,446.6
     - multiplier, control
   * - ``srsce_solver`` (own level)
     - 1
     - 13,444
     - 2,442
     - 1,698.2
     - datapath, matrix registers
   * - ``srsce_mac_lane`` (own level)
     - 1
     - 10,005
     - 1,182
     - 1,187.9
     - accumulators, operands
   * - ``srsce_subband_average`` (own level)
     - 1
     - 7,959
     - 1,222
     - 986.9
     - accumulators
   * - ``srsce_derotate``
     - 1
     - 5,222
     - 437
     - 620.7
     - constant multiplier
   * - ``srsce_st6``
     - 1
     - 5,458
     - 422
     - 586.9
     -
   * - ``srsce_sdf_butterfly``, delay 32, 16, 8, 4, 2, 1
     - 6
     - 3,845, 2,560, 1,929, 1,590, 1,444, 1,354
     - 1,358, 718, 398, 238, 158, 118
     - 566.4 to 146.6
     - delay lines
   * - ``srsce_butterfly_round``
     - 12
     - 149
     - 0
     - 15.3
     - rounding
   * - ``srsce_sine_rom``
     - 1
     - 1,205
     - 0
     - 119.9
     - table as logic
   * - ``srsce_twiddle_rom``
     - 2
     - 578
     - 0
     - 60.2
     - table as logic
   * - ``srsce_reciprocal`` (normalization and 64-entry seed)
     - 1
     - 753
     - 78
     - 80.6
     - table as logic
   * - ``srsce_solver_program`` (microprogram)
     - 1
     - 856
     - 0
     - 88.8
     - table as logic
   * - ``srsce_weight_out``
     - 1
     - 2,203
     - 449
     - 265.6
     -
   * - ``srsce_segment_feed``
     - 1
     - 1,838
     - 622
     - 268.9
     - overlap buffer
   * - ``srsce_bank_array``, ``srsce_gram_reduce``, ``srsce_axil_regs``, ``srsce_sequencer``, ``srsce_weight_control``
     - 1 each
     - 1,561, 1,528, 1,525, 1,300, 1,219
     - 0, 285, 378, 354, 203
     -
     -
   * - ``srsce_srs_input``, ``srsce_front`` and ``srsce_transform`` (own levels), top, power controller
     - 1 each
     - 601, 563, 394, 46, 10
     - 112, 77, 158, 4, 2
     -
     -

Summed over instances, the modules make 140,563 cells, and the weight engine's own level comes on top. No run
could keep it apart from both the lane and the solver, and by difference it holds between none and about 760 cells.
The flow's synthesis of the same RTL, which keeps only the top's units, gives 120,459 cells, so keeping every level
costs about 20,000 cells (17%), and the front run alone is 17,652 cells (14.7%) above the flow. In the front run the
weight engine, with its two multipliers and the reciprocal kept, grows from the flow's 47,550 cells to 59,326, the
front from 62,484 to 68,284, and the other units stay within 80 cells. Kept as modules, the lane and solver
multipliers take 15,496 and 16,274 cells, while the cells of the routed design that feed their registers number
10,338 and 9,907 (``PART`` lines). The twiddle multipliers take about the same either way (11,469 kept, 12,022 and
11,180 routed). The same kept module varies by up to 1% between the three runs (``srsce_st6`` 5,412 to 5,458, ``srsce_reciprocal`` 742 to
753). OpenROAD cannot read these netlists (``STA-0171 ... syntax error`` at ``input signed``), so the figures are
Yosys's alone.

Multiplier stages
-----------------

Registers per stage, as declared in the RTL and as found in the routed netlist (``STAGE`` lines). The operand
registers in front of each multiplier belong to the lane and the solver and are not counted here.

.. list-table::
   :header-rows: 1

   * - module, stage
     - registers in the RTL
     - routed
   * - ``srsce_complex_multiply``, inputs and pre-add (``x_real0``, ``x_imag0``, ``x_sum0``, ``real0``, ``sum0``, ``difference0``, tag)
     - 107
     - 106 (``u_w0``), 89 (``u_w1``, constant coefficient bits)
   * - ``srsce_complex_multiply``, stage 1, nibble partial products (``k1_part``, ``k2_part``, ``k3_part``, tag)
     - 278
     - 278, 278
   * - ``srsce_complex_multiply``, stage 2, nibble sums (``real_low2`` to ``imag_high2``, tag)
     - 118
     - 118, 118
   * - ``srsce_complex_multiply``, stage 3, sums (``real3``, ``imag3``, tag)
     - 76
     - 76, 76
   * - ``srsce_complex_multiply``, rounded output (``y_data``, ``y_tag``)
     - 38
     - 38, 38
   * - ``srsce_lane_multiplier``, stage 1, slice products (``k1_0`` to ``k3_3``)
     - 346
     - 345
   * - ``srsce_lane_multiplier``, stage 2, slice sums (``k1``, ``k2``, ``k3``)
     - 124
     - 123
   * - ``srsce_lane_multiplier``, stage 3, product parts (``p_re``, ``p_im``)
     - 82
     - 82
   * - ``srsce_scale_multiplier``, stage 1, slice products (``re0`` to ``im5``, ``negate_1``, ``half_1``)
     - 352
     - 352
   * - ``srsce_scale_multiplier``, stage 2, low and high sums (``x_low`` to ``y_high``, ``neg_re``, ``neg_im``)
     - 152
     - 152
   * - ``srsce_scale_multiplier``, stage 3, final add (registered in the solver's accumulator)
     - 0
     - 0

The three kinds hold 617, 552 and 504 registers in the RTL, and 616 and 599, 550 and 504 in the routed design.

Largest causes
--------------

- Multipliers on 4-bit slices over three registered stages. The two twiddle multipliers, the lane multiplier and
  the solver multiplier take 43,447 routed cells (33% of the placed cells), 2,269 of them registers. The correlator
  adds 13,056, most of it its phase product and four-product complex multiply. Each slice product is a short adder
  tree of its own, so adder cells (XOR, XNOR, MAJ) reach 15,567 across the design.
- Hold buffers, 12,242 (9.3%), three quarters of them on shift paths (9,306): 6,052 between two leaves of one gate
  and 3,219 within one leaf. Only 152 sit on bank inputs. Global routing's repair added 947 of them.
- Delay lines and the inverters behind the QN-only scan flop. The six transform butterflies hold 2,988 registers
  (1,358 in ``u_s0a`` alone), and 3,007 registers in the design load straight from another register's output
  inverter, each through an inverter of its own (``DELAY`` lines), 6,014 cells together. Every register output that
  logic reads costs an inverter, 8,130 in all (6.2%), 2,659 of which feed only register D pins.
- Tables built as logic are the smallest of the four: the sine, twiddle, reciprocal-seed and microprogram tables
  take 3,970 cells as kept modules (1,205, 2 x 578, 753 and 856). The derotation by fixed constants adds 5,222.

What was not measured
---------------------

- No synthesis kept ``srsce_mac_lane`` and ``srsce_solver`` together, so the weight engine's own level is a bound,
  not a count, and the all-level total is composed from three runs. The wrappers were not kept in any run.
- The unit of a logic cell follows from the rule above, not from the netlist. A cell shared by two units goes to
  the one with the larger share.
- The twiddle tables cannot be told apart from their multipliers in the routed design, because their outputs are
  registered inside the multiplier.
- Area is the cells' footprint. Neither power nor timing was looked at per unit.
