Hold margins by path class
==========================

Release 1.1 (run o) carries 11,385 hold buffers: 10,727 from the repair after the tree, 568 from hold mending and 90
from the repair after global routing. Every one of them was inserted against one margin of 20 ps, which was set from
run e's sign-off misses. We measured, class by class, how far the flow's hold slack at FF lies from sign-off's on run
o's own databases, derived a margin for each class from that, and looked at why the shift paths took most of the
buffers. The tree stage was then run again on run o's placement with the new margins and a scan order by leaf.

Measurement
-----------

``flow/scripts/hold_correlate.tcl`` times a flow database at FF with the flow's constraints, as the flow's repair and
final report load them (``read_spef -corner`` for each corner, or the estimate), and compares each endpoint with
sign-off's slack in ``sta.tsv`` of the same layout (the worse of the functional and the shift mode). The sign-off
figures are those of run o's routed layout (sign-off's own extraction, 8 ps hold uncertainty, 5% OCV). It was run
with ORFS's ``run`` target on three databases of run o:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk ... run RUN_SCRIPT=flow/scripts/hold_correlate.tcl \
     HOLD_DB=.../6_final.odb HOLD_SPEF=.../6_final.spef HOLD_SIGNOFF=.../slack_o/timing
   (and HOLD_DB=4_cts.odb on the placement estimate, HOLD_DB=5_1_grt.odb with HOLD_ESTIMATE=global_routing)

Of the flow's 45,466 endpoints, 30,736 matched sign-off's 30,738; the other 14,730 are the SE pins, which the flow
times because its constraints leave ``scan_en`` free. Differences are flow slack less sign-off slack, in ps, so a
positive figure means the flow is optimistic. "Near" counts the endpoints whose flow slack is below 30 ps, within
10 ps of the 20 ps margin, and gives their worst difference.

Routed (6_final.odb with the flow's 6_final.spef):

.. code-block:: text

   class                   count    mean   worst   p99.9   near   worst
   shift, one leaf          5748    -0.0     0.0     0.0   3309     0.0
   shift, one gate          8778     0.0     0.0     0.0   5760     0.0
   shift, two gates           89    -0.0     0.0     0.0     40     0.0
   functional, one leaf     4252     0.0     5.4     2.5   1760     0.0
   functional, one gate     6194     0.0     5.7     4.4   1407     0.0
   functional, two gates    3628     0.0     2.4     0.4    407     0.0
   SRAM inputs              1176    -0.0     0.0     0.0    371     0.0
   input ports               230    -3.1    -0.3    -0.3    182    -0.4
   scan inputs                12   -46.5   -44.0   -44.0     12   -44.0
   output ports              201     3.2     4.0     4.0      0       -
   gate enables              101     0.0     0.0     0.0      0       -
   crossings                 327   -14.9    -2.7    -2.7     23   -15.0

Tree stage after hold mending (4_cts.odb, placement estimate):

.. code-block:: text

   class                   count    mean   worst   p99.9   near   worst
   shift, one leaf          5748    -0.2    24.6     6.4   3209     5.5
   shift, one gate          8778    -0.2    27.4    10.2   5902     9.1
   shift, two gates           89     0.6    21.1    21.1     40     5.7
   functional, one leaf     4276     0.1    11.5     8.9   1760     1.8
   functional, one gate     6168     0.5    29.7    17.8   1384     7.8
   functional, two gates    3646     1.7    37.3    27.4    452     7.9
   SRAM inputs              1176    11.2    46.9    46.8    237    15.1
   input ports               213     2.2    23.0    23.0    153    15.2
   scan inputs                12   -26.8     1.5     1.5      9   -13.8
   output ports              201    -1.0    50.9    50.9      0       -
   gate enables              101     5.6    29.4    29.4      0       -
   crossings                 328   -24.9     8.2     8.2    268    -4.2

After global routing's repair (5_1_grt.odb, global-route estimate):

.. code-block:: text

   class                   count    mean   worst   p99.9   near   worst
   shift, one leaf          5748     1.1    13.0     9.1   2459     4.9
   shift, one gate          8778     0.9    16.1     8.0   5173     8.1
   shift, two gates           89     2.0    15.3    15.3     36     5.3
   functional, one leaf     4264     1.8    12.5     9.6   1696     6.5
   functional, one gate     6185     2.9    20.5    17.1   1255     7.0
   functional, two gates    3672     3.9    22.6    16.1    361    10.1
   SRAM inputs              1176    10.0    34.8    32.1    127    17.0
   input ports               180     5.2    20.1    20.1    114    13.0
   scan inputs                12   -22.7    -2.3    -2.3      5   -17.5
   output ports              201     0.2    23.8    23.8      0       -
   gate enables              101     6.0    26.3    26.3      0       -
   crossings                 330   -23.5    27.5    27.5    234    -1.2

No endpoint's worst path started at an SRAM or a lockup latch. The negative figures at the scan inputs and
crossings are the 40 ps earlier scan inputs and the 15 ps of extra crossing uncertainty in ``flow/yawl_srsce.sdc``.

Routed, and with the SPEF read for each corner, the flow equals sign-off near the margin on every class, or is
pessimistic. The
optimism lies in the estimates and grows with slack: the worst cases are nets whose capacitance the placement
estimate overstates, which slows their drivers too (``u_correlator.imag_low5[7]`` QN: 10.6 fF and 48.8 ps estimated,
7.1 fF and 42.1 ps routed), and at the banks the clock pins, which routing made 11 ps later on bank 4. Far from the margin
the optimism reaches 47 ps, but the 369 endpoints more than 20 ps optimistic keep at least 16.3 ps at sign-off, so the
near figures set the margins.
The command would fail on a missing input or when nothing matched, and does:

.. code-block:: text

   Error: hold_correlate.tcl, 20 hold correlation: .../slack_o/no_such_folder/func/FF/sta.tsv is missing
   Error: hold_correlate.tcl, 91 hold correlation: no endpoint of .../4_cts.odb matched sign-off's

Derivation
----------

A class's margin is its worst near optimism plus a 3 ps guard, rounded up, and at least the 8 ps that global routing
repairs every path to. That 8 ps is what the global-route estimate needs on the shift paths inside one leaf
(4.9 + 3 ps), and a larger common margin there would buffer shift paths that need none. A class whose global-route
estimate needs more is held by its margin after the tree, which was measured against sign-off directly and so covers
what global routing, detailed routing and the ECO stage changed in run o.

.. list-table::
   :header-rows: 1

   * - class
     - near, tree estimate
     - margin after the tree
     - near, global-route estimate
   * - shift, one leaf
     - 5.5 ps
     - 9 ps
     - 4.9 ps
   * - shift, one gate
     - 9.1 ps
     - 13 ps
     - 8.1 ps
   * - shift, two gates
     - 5.7 ps
     - 9 ps
     - 5.3 ps
   * - functional, one leaf
     - 1.8 ps
     - 8 ps (floor)
     - 6.5 ps
   * - functional, one gate
     - 7.8 ps
     - 11 ps
     - 7.0 ps
   * - functional, two gates
     - 7.9 ps
     - 11 ps
     - 10.1 ps
   * - SRAM inputs
     - 15.1 ps
     - 19 ps
     - 17.0 ps
   * - input ports
     - 15.2 ps
     - 19 ps
     - 13.0 ps
   * - scan inputs, crossings
     - -13.8 and -4.2 ps
     - 8 ps (floor)
     - -17.5 and -1.2 ps
   * - gate enables, output ports
     - no endpoint near
     - 20 ps (unchanged)
     - no endpoint near
   * - SRAM outputs, lockup latches
     - no endpoint
     - 8 ps (floor)
     - no endpoint

Section text for the plan (Clock tree, after the repair):

.. code-block:: rst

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
        - 15.2 ps
        - 19 ps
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

Section text for the plan (Scan, replacing the paragraph on the remaining shift buffers):

.. code-block:: rst

   A shift path inside one leaf has 14.8 to 27 ps of hold at FF without a buffer: the SDFHx1's clock-to-QN (28 to
   32 ps, derated early) and about 0.1 ps of wire, against 4.9 to 5.4 ps of SI hold time and 8 ps of uncertainty,
   with the leaf's common clock credited back. Under a common 20 ps margin most of them took a buffer. Between two
   leaves of one gate the leaves' skew adds to this, by up to 26 ps. Once the tree is built, each run of a chain
   through one gate is therefore stitched again, leaf net after leaf net, the leaves and the flops of each leaf in
   nearest-neighbour order (``flow/scripts/scan_order.tcl``). Every chain keeps its flops, its length and the order
   of its gates. On run o's tree the links between two leaves fell from 8,778 to 1,376, and the scan wires from
   77,178 to 37,064 um.

Shift paths
-----------

In a probe session (not committed), the hold buffers of run o's tree (``4_1_cts.odb``) were removed (``remove_buffers`` with the 10,321 ``hold*``
instances named, the count checked against the instances removed), the wires estimated from placement as the flow
does, and every SI pin timed at FF. Shift links with their raw hold slack, and how many fall below a margin:

.. code-block:: text

   class                  links   min  median   <0   <5   <9  <13  <15   <20
   shift, one leaf         5748  14.8    19.2    0    0    0    0    5  3357
   shift, one gate         8778  -7.8    16.9    4   82  351 1633 3065  6152
   shift, two gates          89 -35.1    26.4    1    1    1    3    9    25

A few of them in full (FF, placement estimate; launch clock derated early, capture late):

.. list-table::
   :header-rows: 1

   * - link
     - launch CLK
     - clock-to-QN, load
     - wire
     - capture CLK
     - CRPR
     - SI hold
     - slack
   * - ``u_solver.im_entries[4].entry[34]`` to ``entry[30]``, one leaf
     - 286.4 ps
     - 28.5 ps, 1.1 fF
     - 0.05 ps
     - 325.7 ps
     - -39.0 ps
     - 5.4 ps
     - +14.8 ps
   * - ``u_control.c_gram_end[1]`` to ``[2]``, one leaf
     - 306.1 ps
     - 31.9 ps, 2.3 fF
     - 0.15 ps
     - 348.0 ps
     - -41.7 ps
     - 4.9 ps
     - +19.0 ps
   * - ``u_shadow.q[4]`` to ``q[245]``, two leaves
     - 275.4 ps
     - 31.6 ps, 2.2 fF
     - 0.19 ps
     - 307.9 ps
     - -30.1 ps
     - 5.0 ps
     - +16.5 ps
   * - ``u_feed.request_address[0]`` to ``[1]``, two leaves
     - 264.7 ps
     - 31.1 ps, 1.4 fF
     - 0.07 ps
     - 322.0 ps
     - -31.1 ps
     - 4.9 ps
     - -7.8 ps
   * - ``u_power/enable_q`` (ungated) to ``u_control.gram_pending``
     - 281.0 ps
     - 43.4 ps, 7.5 fF
     - 3.1 ps
     - 352.1 ps
     - 0
     - 2.6 ps
     - -35.2 ps

Uncertainty is 8 ps in every row. What makes them short is the margin: a link inside one leaf has no skew after
the common clock is credited, and its clock-to-QN less SI hold time and uncertainty leaves 15 to 27 ps, so a 20 ps
margin bought a buffer on 58% of them for an estimate error that run o puts at 5.5 ps near the margin. Between two
leaves of one gate the leaves' skew (2 to 26 ps here) adds to it, and that comes from the chain order: the chains
follow a snake through 12 columns about 22 um wide, and 60% of their links join two leaves. Only a few links between
gates are short from skew alone.

The delay cell is not the cause. Of the 10,105 hold-buffer chains in run o's tree, 9,921 were one ``BUFx2_ASAP7_75t_R``
long (14 to 15 ps at FF). ``HB1xp67_ASAP7_75t_R`` has the same delay (13 to 15 ps) in 0.058 against 0.073 um2, so
freeing the ``*xp*`` cells would keep the count and save a fifth of the area; ``HB3xp67`` and ``HB4xp67`` (30 and 40
ps) could replace at most the 184 chains of two or three buffers.

Stitching at global placement cannot see the leaves, which the tree builder forms later, so the order is fixed once
the tree is built. Reordering run o's tree by leaf (probe on the tree without hold buffers) left 1,376 links between
two leaves, 251 of them under 13 ps, and no link inside one leaf under 13 ps (11 under 15 ps). Ordering the leaves by clock arrival
instead of by position left 43 under 13 ps, but took the scan wires to 56,427 um and put 26 links between two gates
under 13 ps against 7, so position was kept.

Fix
---

- ``flow/config.mk``: ``HOLD_SLACK_MARGIN`` 8 ps, which the resizer uses after the tree and after global routing;
  ``HOLD_CLASS_MARGINS`` as derived above.
- ``flow/scripts/hold_mend.tcl``: an endpoint is mended while it is inside its class's margin (classes by
  ``flow/scripts/path_class.tcl``, shared with the correlation). The mending buffer now goes to the pin, not to the
  cell's origin: in the first run of this tree a buffer at bank 0's origin put a 23 fF wire in front of ``ce_in``
  and left setup at -79.1 ps at SS.
- ``flow/scripts/scan_order.tcl``, called from ``flow/scripts/post_cts.tcl`` ahead of the repair: the scan order by
  leaf. It checks that every chain comes out with as many elements as it went in with.

Tree stage on run o's placement
-------------------------------

Run o's results up to placement (``3_place.odb`` and all before it, placement check and reports) were copied into
``/var/cache/yawl_srsce/hold/flow`` and only the tree stage was run: ``do-4_1_cts do-4_cts`` at 6 threads, hold
mending at 4 and the TT clock report, from an export of commit ad780b0 with these changes applied, whose ``flow/config.mk`` was the ``DESIGN_CONFIG``.
A try through ``make -C flow cts`` rebuilt from synthesis instead, because an RTL file of the working copy was newer
than the copied results, and its results were discarded. The tree up to the repair is run
o's own: the same 21 split leaf nets, 28 moved drivers, 14 fabric balance buffers and 66 delayed port registers.

.. code-block:: text

   scan order: 107 runs restitched, 12888 SI pins moved, scan links 77178 um before, 37064 um after
   [INFO RSZ-0046] Found 658 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1000 hold buffers.
   worst slack max 0.21
   worst slack min 8.03
   round 0: 591 endpoints within their class margin (sram_input 196 shift_gate 222 gates 11 gate 25 shift_gates 2 input 135), worst hold 8.0 ps
   round 1: 42 endpoints within their class margin (input 41 sram_input 1), worst hold 10.7 ps
   round 2: 40 endpoints within their class margin (input 40), worst hold 10.7 ps
   hold mending buffers: 553

.. list-table::
   :header-rows: 1

   * - figure
     - run o
     - this tree
   * - endpoints inside the repair's margin
     - 10,792 (20 ps)
     - 658 (8 ps)
   * - repair's hold buffers, time
     - 10,727, 255 s
     - 1,000, 42 s
   * - worst hold after the repair (FF)
     - -29.6 ps (RSZ-0064)
     - +8.03 ps
   * - hold mending
     - 568 buffers in 4 rounds
     - 553 buffers in 3 rounds, 40 endpoints left
   * - tree step (4_1_cts)
     - 14:56
     - 9:53
   * - after the tree stage, setup at SS and hold at FF
     - -3.82 ps, +20.0 ps
     - -3.82 ps, +8.03 ps
   * - TT clock report
     - 14,645 pins, worst 42.2 ps
     - 14,645 pins, worst 42.2 ps

Hold buffers by class on the saved tree (``flow/scripts/hold_classes.tcl``, which classes a buffer by the cell that
launches its path and the first pin it feeds):

.. list-table::
   :header-rows: 1

   * - path class
     - run o
     - this tree
   * - shift, one leaf
     - 3,120
     - 0
   * - shift, two leaves of one gate
     - 5,842
     - 258
   * - shift, two gates
     - 22
     - 6
   * - functional, two gates
     - 1,406
     - 221
   * - input ports
     - 494 (46 on SI)
     - 455 (40 on SI)
   * - macro inputs
     - 5
     - 197
   * - all classes
     - 10,889
     - 1,137

The 9,752 fewer buffers take 711 um2 of ``BUFx2_ASAP7_75t_R`` off the cell area. The macro inputs now take their
19 ps by a buffer at each pin, where run o's 20 ps repair had put its buffers ahead of the fan-out.

Worst hold of the saved tree by class at FF (placement estimate): crossings +8.03 ps, shift between two gates +10.03,
scan inputs +10.57, input ports +10.72, functional between two gates +11.11 and inside one gate +11.34, shift
between two leaves +13.00, shift inside one leaf +14.65, functional inside one leaf +14.81, SRAM inputs +19.00,
output ports +48.0, gate enables +84.4. At SS the worst hold is +23.06 ps. The setup miss of -3.82 ps at SS
(``wgt_ready`` to ``u_output.head[33]``) is run o's after mending too, which global routing's repair closed there.

Not run, and open
-----------------

- Global routing, detailed routing and sign-off were not run on this tree, so the margins are not yet shown on a
  routed database; the run that lands them must show sign-off's hold at every corner and mode again.
- The 40 SRS input registers that hold mending cannot reach (setup slack at SS 35 to 88 ps, under its 100 ps
  reserve) stay at +10.7 to +18.5 ps against their 19 ps. Near the margin the SRS inputs were at most 5.2 ps
  optimistic in run o, against 15.2 ps for the section type 6 inputs that set the class's margin.
- Global routing repairs to 8 ps alone, so an endpoint that its own repair steps push below a class's margin is
  taken back only to 8 ps.
- The margins rest on one run's databases. The classes' near figures come from 40 to 5,902 endpoints; the two
  classes with none near keep the former margin.
- The scan shift simulation was not run on the new chain order; the chains' flops were compared with run o's and
  are equal, chain by chain.
