Synthesis mapping and delay-line polarity
=========================================

Release 1.1 synthesized to 120,459 cells, and its multipliers alone took 43,447 routed cells (runs/cells_1.1.rst).
We looked for the cause in the mapping before touching the multiplier RTL. Every trial below is a ``make place`` of
the same RTL (release 1.1's, except where the delay-line change is named) in an empty folder of its own, with the
flow's settings of release 1.1 apart from the one named.

Cause
-----

The flow used the stock ABC "area" script (``ABC_AREA = 1``). Its ``map`` has no delay target, so it maps every cone
for least delay and only recovers area that costs no delay. Paths with hundreds of picoseconds to spare get the same
duplicated and upsized logic as the critical ones. The lane multiplier synthesized alone shows it:

.. list-table::
   :header-rows: 1

   * - lane multiplier alone (3 products, 550 registers)
     - cells
     - worst arrival at SS, no wires
   * - stock area script
     - 15,496
     - 464 ps
   * - stock speed script
     - 11,081
     - 685 ps
   * - ``map -D 600`` with area recovery
     - 9,336
     - 784 ps (target 941), 657 ps (target 600)
   * - ``&nf -D 600`` in place of ``map``
     - 9,382
     - 666 ps
   * - stock speed script with Yosys's Booth multipliers
     - 12,993
     - 703 ps
   * - full adders mapped to ``FAx1`` (821 of them)
     - 8,785
     - 933 ps

The stock speed script is smaller but leaves the slice products as ripple chains. A full adder cell is slow enough
to miss the period inside one slice.

Whole design
------------

.. list-table::
   :header-rows: 1

   * - mapping
     - synthesized cells
     - cell and macro area, um2
     - worst setup after global placement, ps
     - TNS, ps
   * - stock area script (release 1.1)
     - 120,459
     - 25,699
     - -0.3
     - -0.3
   * - stock speed script
     - 102,060
     - 24,414
     - -368.2
     - -86,004
   * - target 500 ps
     - 108,271
     - 24,385
     - +23.5
     - 0
   * - target 600 ps
     - 104,475
     - 24,039
     - +10.8
     - 0
   * - target 800 ps
     - 101,633
     - 23,874
     - -117.1
     - -10,678
   * - target 600 ps, delay lines of alternate polarity
     - 102,448
     - 23,954
     - -26.4
     - -90.8

We map against 600 ps (``flow/scripts/synth.tcl``, ``ABC_TARGET_PS``). It leaves the 941 ps period less the register's
clock-to-output and setup, the 28 ps uncertainty, the 5% derate and the wire. The worst path of the last trial is the
solver's instruction fetch (``u_solver.ir`` to ``u_program.word``, 24 levels), which the repair after the tree takes
up. With 800 ps the multipliers and that path miss by over 100 ps. Placement varies by about 30 ps between trials of
nearly equal netlists, as the two 600 ps rows show.

Delay lines
-----------

The six butterflies of the transform hold 63 samples of 38 bits in shift registers. The scan flops have only an
inverted output, so each copy between two of them cost an inverter (3,098 inverters fed only register D pins at the
600 ps trial's placement). Each step of the line now stores its sample inverted, and the tap is inverted back where
the line has an odd number of steps. Synthesis fell by 2,027 cells, and the front unit bench and the top-level bench
pass unchanged.

Multiplier stages
-----------------

We also tried the lane multiplier with two 8-bit slices in place of four 4-bit ones, at the same three-stage latency
(402 registers against 550). At target 600 it synthesized to 9,024 cells against 9,336, with the same arrival. The
gain did not justify a new multiplier in four units, so the slices stay.

Power at placement
------------------

The power check (tests/power/run.sh) on the placed databases, with estimated wires and no clock tree, gave full-load
standard-cell power of 15.720 mW for release 1.1 and 12.860 mW for the 600 ps trial with the delay-line change
(-18%). The clock tree is not in either figure, and the routed figure comes from the full run.

Not run
-------

The trials stop at global placement. The target was not tried between 600 and 800 ps. The figures of the trials at
500, 600 and 800 ps were taken without the delay-line change.
