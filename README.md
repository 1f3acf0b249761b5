# Yawl-SRSCE

Yawl-SRSCE is the SRS channel estimator and MMSE uplink-weight engine of an O-RAN radio unit SoC. It takes one
comb-4 SRS symbol of up to 256 PRBs from 32 receive antennas, with up to four UEs cyclic-shift multiplexed on it,
and gives one 16+16-bit combining weight per antenna, UE and 4-PRB subband, with a 4-bit exponent per subband.
Section type 6 channel information from the fronthaul can replace a UE's local estimates. The block is hardened flat
on ASAP7 at 1.0625 GHz (941 ps) with eight 256x128 estimate banks and two 64x28 delay-domain buffers. Release 1.1
stands on a die of 265.572 x 192.24 um; the release 1.2 design on this branch has a die of 256.392 x 183.6 um, derived
again from its synthesis at its RTL freeze.

![routed layout of release 1.1 (the release run repeats run o)](runs/route_o.png)

**Release 1.1 of yawl_srsce is signed off: SIGNOFF PASS with the release bars** (runs/release_1.1.rst). Release 1.1 is
commit 649df10, built by one `make release JOBS=8 SIGNOFF_JOBS=8` from a clean checkout into an empty build folder,
with nothing repeated or done by hand: the flow to the GDS, the project's own checks, the hand-off views with their
checks, and `signoff run signoff/yawl_srsce.toml --release`, which ended SIGNOFF PASS (30 checks passed; frozen,
antenna, levels and faults not applicable) with `rebuilt` passing in the same invocation: the committed views, written
from run o (runs/run_o.rst), equal the rebuilt ones to the byte. Every own check passed and the pending list was empty.

Since release 1.0, every weight output comes straight from a register (doc/interface.rst, Output drivers; 8 of 201
output ports stay behind a reset or ready gate, each listed with its reason), the timing models are held to flat
timing at a two-instance top and the abstract to the GDS (doc/integration.rst), no net keeps more than 64 loads
before global routing (3673c79), and the gate that clocks only the estimate banks' gates is moved up the tree
(9b6e521): in run n the bank clock pins were the latest of the tree, 607.2 ps at SS against the project's 600 ps
insertion bar, and bank 6's write data missed hold at FF by 2.8 ps; in release 1.1 the latest `clk` register is at
592.7 ps, the bank clock pins at most 580.6 ps, and the worst hold +10.0 ps at FF.

Release 1.0 (runs/release_1.0.rst) is commit 3ff87b2: the design, constraints, flow and sign-off configuration of
f086ef5, from which run h was built, with run h's committed views; it ended SIGNOFF PASS with the release bars. Between the two, only tests, a run record, the views and the
placement-check guard of `flow/Makefile` changed. Release 1.0 predates the fix of the tree stage's port-register
order (525c933), which made rebuilds repeat, so a rebuild of 3ff87b2 is not shown to repeat run h. RTL was frozen at
89283ce (runs/README.rst); the registered weight outputs (98e4131) are the one change after it, made for the timing
of the hand-off views and reviewed first (doc/design_review.rst).

## Toward release 1.2

Release 1.1 is the signed-off release, and commit 649df10 builds it as it is. The design on this branch is the
candidate for release 1.2, which brings the block nearer its planned size without cutting any function. It is not
released and not signed off. Where the cells of release 1.1 sit is recorded in runs/cells_1.1.rst, and the changes
are:

- Synthesis maps against a 600 ps target instead of the stock area script, which mapped every cone for least delay:
  120,459 synthesized cells become 104,475, and global placement closes at +10.8 ps instead of -0.3 ps
  (runs/synth_mapping.rst).
- Each step of the transform's delay lines stores its sample inverted, so a copy between two scan flops needs no
  inverter (2,027 fewer cells). This is the one RTL change; it was reviewed first (doc/design_review.rst, D1 to D3),
  and the RTL is frozen at 7d232e4 (runs/README.rst).
- Hold is repaired to a margin for each path class, derived from the flow's slack against sign-off's, and the scan
  chains are stitched again by leaf after the tree (doc/plan.rst, Hold margins; runs/hold_margins.rst).
- The outline is derived again at 53% (doc/plan.rst, Floorplan), and the project's goals carry the new die.

Run p, the first full build of the candidate (runs/run_p.rst), routed clean with 104,339 placed cells (131,805 in
release 1.1) and 2,413 hold buffers (12,242), SLVT at 9.6% of cells, and detailed routing at 54:36 and 37.1 GiB
(55:24 and 42.1 GiB). Its final netlist was wrong: the new scan order had moved the input of buffers that also drive
logic, so sign-off's ``equiv`` and ``gatesim`` failed, and power and IR drop could not be measured. The scan order is
fixed, and the tree stage run again from run p's placement passes ``equiv`` and ``rtl``. Sign-off also missed hold by 14.5 ps at
SS at the section type 6 data inputs, whose margin was derived at FF only. Both stand in tb/pending with the goal of
100,000 placed cells, which run p missed by 4.3%. Release 1.2 needs a full build with both fixes, its views committed,
and one `make release` of that commit.

## Targets and results

All figures are from the release 1.1 run (one `make release` from a clean checkout of commit 649df10,
runs/release_1.1.rst), at `MAC_LANES` = 1. Run l's (the last pass before the registered weight outputs) are in
runs/rebuild_k.rst and release 1.0's (run h) in runs/release_1.0.rst.

| target | specification | measured | run |
| --- | --- | --- | --- |
| 64-PRB symbol, full load, to finished weights | at most 75,000 cycles (82,000 at one lane) | 55,823 cycles | bench `test=workload`, sign-off |
| 256-PRB symbol | within the 500 us slot | about 151,900 cycles (143 us) | bench `test=prb256`, sign-off |
| wake, first SRS beat offered to its acceptance | at most 4 cycles | 3 cycles | bench `test=workload`, sign-off |
| setup with OCV | met at every corner | +14.7 ps at SS, +166.3 ps at TT, +232.9 ps at FF (functional mode; outputs +95.7 ps at SS); shift mode +888.2 ps | sign-off |
| hold | met at every corner | +10.0 ps at FF, +24.7 ps at TT, +32.0 ps at SS, both modes | sign-off |
| clock slew at TT | at most 60 ps (kit) | 30.9 ps | sign-off |
| port registers from the mean clock arrival | within 47.05 ps at every corner | 33.3 ps at SS, 25.6 ps at TT, 21.9 ps at FF (432 registers) | sign-off |
| SLVT share of cells | at most 25% | 21.5% of the routed cells | `scripts/cell_targets.py` |
| flops behind clock gates | at least 92% | 99.9% of the routed flops | `scripts/cell_targets.py` |
| idle standard-cell power | at most 12% of full load | 2.9% (0.769 mW of the full load's 26.495 mW standard-cell power; routed, extracted; SRAM power is an estimate) | `tests/power/run.sh` |
| partial-load power | at most 40% of full load | 20.0% (5.756 of 28.756 mW, as above) | `tests/power/run.sh` |
| static IR drop per rail | at most 2% | 1.66% on VSS (11.6 mV), 1.05% on VDD (7.36 mV) (estimates: SRAM power from typical-only views) | sign-off `ir` |
| die area | at most 51,054 um2 | 51,054 um2 (265.572 x 192.24 um) | sign-off `goals` |
| cells | about 50,000 placed (estimate) | 131,805 placed (114,576 logic cells), at `MAC_LANES` = 1 | sign-off `size` |

SRAM delays and power rest on the typical-only macro views, so every figure that includes them (power, IR drop, the
SRAM arcs of the timing models) is an estimate.

## Test command

    make test

runs `signoff run signoff/yawl_srsce.toml --only lock,design,bench,coverage,mutants`: the bit-exact top-level bench
against the reference model's vectors (eleven runs, all passing; seven of them also hold the solver to its exact
issue schedule at the weight outputs), its coverage of the RTL (90% of lines and branches, no exclusions), and the
mutants (26 of 30 and 18 of 20 caught, runs/mutants.rst).

`make ci` runs everything that CI runs: the model's self tests, the unit benches, the four-state run from power-up,
the test command, the flow through placement with its checks, the early sign-off on the placed database, the
floorplan check, the cell-target check, and `make check-faults`, in which the placement check must fail on copies of
the placed database and constraints with one fault each (weight outputs without an output delay, a false path from a
port that does not exist, a bank pushed into its neighbour, a bank 6 nm off its pin tracks, a bank with its VDD pin
unconnected) and the floorplan check must fail on a wrong layer setting and a moved pin. The flow runs beside the
benches and the test command, and the checks on the placed database start as soon as it is written, so the flow sets
the length of CI: 18.7 minutes (1,119 s) in the CI run of commit 193e5ba, 24.8 minutes (1,489 s) in that of commit
b563a1a, 37 minutes at `JOBS=4` on a loaded machine at commit 990b484, 31 of them to the placed database, and
15.2 minutes (912 s) in the CI run of commit d4b47fb. The
same steps one after another took 50 minutes.

## Building and sign-off

`make signoff` rebuilds everything from a clean checkout. It runs the flow to the GDS (`make final`, each stage
bringing the one before it up to date with its own steps: the placement check and report, hold mending and the TT
clock report after the tree, and the ECO stage after routing), then two lanes side by side: the project's own checks
on the routed database (`scripts/own_checks.sh`: clock insertion and port-register spread at both corners,
utilization, SLVT share, flops behind gates, the four-state reset run, a scan shift through every chain, and power at
TT for idle, partial and full load), and the hand-off views with their check followed by `signoff run` with every
check in both modes. An own check that misses writes its figure into tb/pending under a key without a colon, and
fails the target. `make release` does the same with sign-off's release bars (`--release`), where nothing may be
open. `JOBS` sets the threads of the flow stages and own checks, and `SIGNOFF_JOBS` those of the sign-off run.

The last full run, release 1.1's (runs/release_1.1.rst), was `make release JOBS=8 SIGNOFF_JOBS=8` from a clean
checkout of commit 649df10 into an empty folder, on a machine with 15 cores and 47.2 GiB, in one invocation with
nothing done by hand. Its steps took (GNU time of each ORFS step, `make stage-times`):

| stage | time | peak memory | threads |
| --- | --- | --- | --- |
| synthesis | 2 min | 0.9 GiB | 8 |
| floorplan and placement, with the placement check and report | about 12 min | 2.2 GiB | 8 |
| clock tree with its repair | 11.6 min | 2.9 GiB | 6 |
| hold mending and the TT clock report | 3 min | | 4, 8 |
| global routing with repair | 13.1 min | 4.2 GiB | 8 |
| detailed routing | 55.4 min | 42.1 GiB | 12 |
| fill cells, the ECO stage, fill and GDS | 2 min | 1.2 GiB | 8 |
| final report (extraction) | 4.8 min | 4.5 GiB | 8 |
| hand-off views and their checks | about 8 min | | 3 sessions of 8 |
| own checks, beside the views and sign-off | 48 min | | 8 |
| sign-off run | about 35 min | | 8 |

The GDS came 1 h 47 min after the empty folder, and the whole command took 2 h 34 min. Run l, on an earlier machine
of the same kind, took 2 h 58 min (runs/rebuild_k.rst); run n, on a slower one, 3 h 41 min to the GDS
(runs/run_n.rst).

The tree is pinned at 6 threads (`CTS_CORES`), hold mending at 4 (`MEND_CORES`) and detailed routing at 12
(`ROUTE_CORES`), so that a rebuild repeats; at 14 threads detailed routing peaked at 46 GB of the machine's 48 in
run f. The ECO stage (`flow/scripts/eco_swap.tcl`, `ECO = 1` by default in `flow/Makefile`) extracts the routed
database and swaps the driver of every pin within 5% of its slew limit at any corner for the same cell at a lower threshold
voltage, which moves no cell and no wire; it keeps a swap only if setup and hold through the cell hold, and stops the
flow if a pin is still over its limit. `ECO=reroute` runs the older ECO that adds buffers and routes the touched
nets again (`flow/scripts/eco.tcl`); on run f its detailed route took the whole die again (runs/eco_f.rst), so it is
not used.

## Hand-off views

`make views` writes the views of the routed database into `build/views`: the LEF abstract (`yawl_srsce.lef`), timing
models of the functional mode at SS and FF (`yawl_srsce_SS.lib`, `yawl_srsce_FF.lib`; the SRAM part rests on
typical-only macro views and is an estimate), netlists with and without physical cells, SPEF at SS and FF, standalone
constraints for the functional and the shift mode at each corner, and the GDS. The timing models carry sign-off's
derates, and each output has its earliest and its latest clock-to-output time. `make views-update` copies the LEF
and the two timing models into `views/`, where they are committed, and sign-off compares them with the rebuilt ones
(`rebuilt`).

`make views-check` loads the views in OpenROAD and reads each mode's constraints against the netlist; holds the timing
models to flat timing at a top with two instances of the block, port by port for setup and hold at SS and FF, where a
model may never be optimistic by more than 6 ps (`flow/scripts/views_correlate.tcl`); and compares the abstract with
the GDS: outline, every pin's layer, shape and position, and obstructions over the whole outline on every routing
layer (`scripts/views_abstract_check.py`). Each of the three must fail on a bad input, and does in the same target:
a constraint that names a missing pin, a model with the setup constraints of `wgt_ready` made 100 ps smaller, and an abstract with one pin
moved. doc/integration.rst gives the bar's derivation and the figures.

## Closed and open

Closed: every target of the table above, in release 1.1 (one `make release` of 649df10 from a clean checkout, SIGNOFF
PASS with the release bars, every own check passing); sign-off of release 1.0 with the release bars; every output
port driven from a register or from a register and its domain's reset (`scripts/port_drivers.py` in the own checks);
timing models that carry the derates and each output's earliest and latest time, held to flat timing at a
two-instance top; the abstract compared with the GDS, with its obstructions over the whole outline; shift-mode view
constraints with sign-off's reference pins; and a release run whose rebuilt views equal the committed ones to the
byte. The pending list of release 1.1 was empty.

Open:

- Release 1.2 is not built. tb/pending lists what run p left open: the placed-cell goal (104,339 against 100,000),
  hold at the section type 6 inputs at SS, the netlist broken by the first scan order by leaf (fixed, shown at the
  tree stage only), and the views, which are still release 1.1's.

- Detailed routing peaks at 41 to 42 GiB of the machine's 47.2 GiB at 12 threads (42.1 GiB in release 1.1), and probes showed that neither fewer threads
  nor fewer allocator arenas lower it much (runs/run_m.rst). No router setting that does was found.
- The SRAM macros have typical views only, so the SRAM part of power, IR drop and the timing models is an estimate.
- No SoC top has read the views. The timing models cover the functional mode, and shift-mode hold at the outputs
  must be timed flat (doc/integration.rst).
- Repeatability: runs k and l, on one machine, gave equal route guides and views, and the release 1.1 run gave
  run o's final DEF and views to the byte. A rebuild with another OpenROAD
  build or other thread counts was not tried, and need not give the same databases.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. CI
installs Icarus from Debian when it is missing.

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | Verilog of the block, one module per file; `rtl/files.f` lists them in compile order, `rtl/models/` the SRAM simulation models |
| `model/` | bit-exact reference model, the case generator and its self tests |
| `tb/` | self-checking top-level testbench (locked) and the pending list |
| `tests/cases/` | vectors written by `model/gen_cases.py`; `tests/unit/` unit benches |
| `constraints/` | SDC by mode (`func`, `shift`) and the scan ports |
| `flow/` | ORFS configuration and the project's floorplan, macro, pin, power-grid, scan, clock-tree, hold and view scripts |
| `signoff/` | sign-off configuration and the locked limits (the pending list is tb/pending) |
| `views/` | committed hand-off views (LEF, SS and FF timing models), written by `make views` |
| `doc/` | specification, interface, plan, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
