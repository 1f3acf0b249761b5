# Yawl-SRSCE

Yawl-SRSCE is the SRS channel estimator and MMSE uplink-weight engine of an O-RAN radio unit SoC. It takes one
comb-4 SRS symbol of up to 256 PRBs from 32 receive antennas, with up to four UEs cyclic-shift multiplexed on it,
and gives one 16+16-bit combining weight per antenna, UE and 4-PRB subband, with a 4-bit exponent per subband.
Section type 6 channel information from the fronthaul can replace a UE's local estimates. The block is hardened flat
on ASAP7 at 1.0625 GHz (941 ps) with eight 256x128 estimate banks and two 64x28 delay-domain buffers, on a die of
256.392 x 183.6 um.

![routed layout of release 1.3 (run r)](runs/route_r.png)

**Release 1.3 of yawl_srsce is signed off: SIGNOFF PASS with the release bars** (runs/run_r.rst). Release 1.3 is
commit 5d2250f: the RTL of 5cface4, which mends three collisions found at the ports (below), with the views of run r.
Run r is `make signoff JOBS=8 SIGNOFF_JOBS=8` from an empty build folder, which passed every sign-off check but
`rebuilt` (the committed views were then release 1.2's) with 0 errors in the own checks; its views were committed,
and `signoff run signoff/yawl_srsce.toml --release` on the same build folder at 5d2250f ended SIGNOFF PASS (30 checks
passed; frozen, antenna, levels and faults not applicable), `rebuilt` included. Release 1.3 was not rebuilt by one
`make release` from a clean checkout, as release 1.2 was. The one open item of tb/pending is the project's own goal of
at most 100,000 placed cells, which release 1.3 misses with 104,675 (below).

Release 1.3 mends three faults of release 1.2's RTL, each with a test of the top-level bench that fails on release
1.2's RTL and passes now (`test=collisions`, runs/collisions.rst):

- The rest of a section type 6 section that the timeout or an `ABORT` cut is accepted and dropped, counted nowhere,
  by the next override phase. Release 1.2 read it as section starts, which could block the stream.
- A job ends at the edge at which its last weight beat is accepted. An `ABORT` in that edge finds the job done, and
  every command after it finds the core idle.
- An AXI4-Lite write is carried out, and a read answered, only on its handshake, so a request that a fabric reset
  withdraws has no effect.

doc/interface.rst states these rules, and also the points that a reader verifying from the documents had to guess
(section start cost, the timeout against the end of the override phase, register clearing and `JOB_CYCLES` edges,
and others). The 256-PRB figure is now given at the full load (runs/prb256_full_load.rst).

Release 1.2 (runs/release_1.2.rst) is commit 1a6e6fa, signed off with the release bars in one `make release
JOBS=8 SIGNOFF_JOBS=8` from a clean checkout, whose rebuilt views equalled those of run q2 to the byte. It brought the
block nearer its planned size without cutting any function (doc/plan.rst, Goals of release 1.2 and Size;
runs/cells_1.1.rst for where release 1.1's cells sat):

- Synthesis maps against a 600 ps target instead of the stock area script, which mapped every cone for least delay
  (runs/synth_mapping.rst).
- Each step of the transform's delay lines stores its sample inverted, so a copy between two scan flops needs no
  inverter. This RTL change was reviewed first (doc/design_review.rst, D1 to D3).
- Hold is repaired to a margin for each path class, derived from the flow's slack against sign-off's, with the scan
  chains stitched again by leaf after the tree (doc/plan.rst, Hold margins; runs/hold_margins.rst), and the ECO stage
  mends the last hold misses on the routed database by threshold-voltage swaps (runs/run_q.rst).
- The outline is derived again at 53% from the frozen RTL's synthesis (doc/plan.rst, Floorplan).

Against release 1.1, from the release runs and run r (runs/release_1.2.rst has the tables by unit and class):

| figure | release 1.1 | release 1.2 | release 1.3 (run r) | project goal |
| --- | --- | --- | --- | --- |
| placed cells (logic cells) | 131,805 (114,576) | 104,434 (96,345) | 104,675 (96,360) | at most 100,000: missed, in tb/pending |
| hold buffers | 12,242 | 2,509 | 2,839 | at most 6,121: met |
| standard-cell power at full load, TT (clock) | 26.495 mW (6.019) | 22.865 mW (6.020) | 22.928 mW (6.049) | at most 23.845 mW: met |
| die | 51,054 um2 | 47,074 um2 | 47,074 um2 | at most 47,074 um2: met |
| detailed routing, 12 threads | 55:24, 42.1 GiB | 51:09, 37.0 GiB | 68:23, 36.9 GiB | recorded |
| CI | 2,481 s at its last run before the job | 855 s in the CI run of da6e35d | 1,003 s in a local run of `.ci/run` on 99710cb (CI prints its own) | within 20 minutes: met |

Release 1.1 (runs/release_1.1.rst) is commit 649df10, signed off with the release bars (SIGNOFF PASS, 30 checks) in
one `make release` from a clean checkout, whose rebuilt views equalled those of run o to the byte. It added, against
release 1.0, registered weight outputs (doc/interface.rst, Output drivers), timing models held to flat timing at a
two-instance top and the abstract to the GDS (doc/integration.rst), a fanout limit before global routing (3673c79),
and the tree stage's step for the gate that clocks only the bank gates (9b6e521). Commit 649df10 builds it as it is.

Release 1.0 (runs/release_1.0.rst) is commit 3ff87b2: the design, constraints, flow and sign-off configuration of
f086ef5, from which run h was built, with run h's committed views; it ended SIGNOFF PASS with the release bars.
Release 1.0 predates the fix of the tree stage's port-register order (525c933), which made rebuilds repeat, so a
rebuild of 3ff87b2 is not shown to repeat run h.

## Targets and results

Unless the run column names a record, the figures are from release 1.3's build, run r, and its release sign-off
(runs/run_r.rst), at `MAC_LANES` = 1. Release 1.2's are in runs/release_1.2.rst, release 1.1's in
runs/release_1.1.rst and release 1.0's in runs/release_1.0.rst.

| target | specification | measured | run |
| --- | --- | --- | --- |
| 64-PRB symbol, full load, to finished weights | at most 75,000 cycles (82,000 at one lane) | 55,819 cycles | bench `test=workload`, sign-off |
| 256-PRB symbol at the 64-PRB full load, to finished weights | within the 500 us slot | 222,097 cycles (209.0 us), 193,990 at `MAC_LANES` = 3; the bench's `test=prb256` (32 antennas, 2 UEs, no section type 6) 151,884 cycles (143 us) | runs/prb256_full_load.rst; bench `test=prb256`, sign-off |
| wake, first SRS beat offered to its acceptance | at most 4 cycles | 3 cycles | bench `test=workload`, sign-off |
| setup with OCV | met at every corner | +15.7 ps at SS, +167.7 ps at TT, +228.0 ps at FF (functional mode; outputs +63.6 ps at SS, `st6_tready`); shift mode +828.8 ps at SS | sign-off |
| hold | met at every corner | +3.5 ps at FF, +9.0 ps at TT, +13.6 ps at SS, both modes (`st6_tdata[8]` and `[9]`) | sign-off |
| clock slew at TT | at most 60 ps (kit) | 44.8 ps | sign-off |
| port registers from the mean clock arrival | within 47.05 ps at every corner | 38.2 ps at SS, 26.0 ps at TT, 20.8 ps at FF (432 registers) | sign-off |
| clock insertion, latest register | within the plan's 600 ps bar at SS | 553.2 ps at SS, 335.3 ps at FF | `flow/scripts/final_check.tcl` (own check) |
| SLVT share of cells | at most 25% | 9.4% of the routed cells | `scripts/cell_targets.py` |
| flops behind clock gates | at least 92% | 99.9% of the routed flops | `scripts/cell_targets.py` |
| idle standard-cell power | at most 12% of full load | 2.3% (0.518 mW of the full load's 22.928 mW standard-cell power; routed, extracted; SRAM power is an estimate) | `tests/power/run.sh` |
| partial-load power | at most 40% of full load | 20.4% (5.147 of 25.189 mW, as above) | `tests/power/run.sh` |
| static IR drop per rail | at most 2% | 1.63% on VSS (11.4 mV), 0.99% on VDD (6.91 mV) (estimates: SRAM power from typical-only views) | sign-off `ir` |
| die area | at most 51,054 um2 | 47,074 um2 (256.392 x 183.6 um) | sign-off `goals` |
| cells | about 50,000 placed (estimate) | 104,675 placed (96,360 logic cells), at `MAC_LANES` = 1 | sign-off `size` |

SRAM delays and power rest on the typical-only macro views, so every figure that includes them (power, IR drop, the
SRAM arcs of the timing models) is an estimate.

## Test command

    make test

runs `signoff run signoff/yawl_srsce.toml --only lock,design,bench,coverage,mutants`: the bit-exact top-level bench
against the reference model's vectors (twelve runs, all passing; seven of them also hold the solver to its exact
issue schedule at the weight outputs, and `test=collisions` runs the collision tests of runs/collisions.rst), its
coverage of the RTL (90% of lines and branches, no exclusions), and the mutants (26 of 30 and 18 of 20 caught,
runs/mutants.rst).

`make ci` runs everything that CI runs: the model's self tests, the unit benches, the four-state run from power-up,
the test command, the flow through placement with its checks, the early sign-off on the placed database, the
floorplan check, the cell-target check, and `make check-faults`, in which the placement check must fail on copies of
the placed database and constraints with one fault each (weight outputs without an output delay, a false path from a
port that does not exist, a bank pushed into its neighbour, a bank 6 nm off its pin tracks, a bank with its VDD pin
unconnected) and the floorplan check must fail on a wrong layer setting and a moved pin. The flow runs beside the
benches and the test command, and the checks on the placed database start as soon as it is written, so the flow sets
the length of CI: 18.7 minutes (1,119 s) in the CI run of commit 193e5ba, 24.8 minutes (1,489 s) in that of commit
b563a1a, 37 minutes at `JOBS=4` on a loaded machine at commit 990b484, 31 of them to the placed database, and
15.2 minutes (912 s) in the CI run of commit d4b47fb, and 14.3 minutes (855 s) in that of commit da6e35d. The
same steps one after another took 50 minutes.

## Building and sign-off

`make signoff` rebuilds everything from a clean checkout. It runs the flow to the GDS (`make final`, each stage
bringing the one before it up to date with its own steps: the placement check and report, hold mending and the TT
clock report after the tree, and the ECO stage after routing), then two lanes side by side: the project's own checks
on the routed database (`scripts/own_checks.sh`: clock insertion and port-register spread at both corners,
utilization, SLVT share, flops behind gates, the four-state reset run, a scan shift through every chain, and power at
TT for idle, partial and full load), and the hand-off views with their check followed by `signoff run` with every
check in both modes. An own check that misses writes its figure into tb/pending under a key without a colon (a row
that sign-off leaves to the project), and the target goes on; an own check that cannot run, or whose negative run
does not fail, stops it with exit status 1. `make release` does the same with sign-off's release bars (`--release`), where nothing may be
open. `JOBS` sets the threads of the flow stages and own checks, and `SIGNOFF_JOBS` those of the sign-off run.

The last `make release`, release 1.2's (runs/release_1.2.rst), was `make release JOBS=8 SIGNOFF_JOBS=8` from a clean
checkout of commit 1a6e6fa into an empty folder, on a machine with 15 cores and 47.2 GiB, in one invocation with
nothing done by hand. Its steps took (GNU time of each ORFS step, `make stage-times`; release 1.1's in
runs/release_1.1.rst):

| stage | time | peak memory | threads |
| --- | --- | --- | --- |
| synthesis | 1.9 min | 0.9 GiB | 8 |
| floorplan and placement, with the placement check and report | about 11 min | 2.1 GiB | 8 |
| clock tree with its repair | 8.6 min | 2.5 GiB | 6 |
| hold mending and the TT clock report | about 3 min | | 4, 8 |
| global routing with repair | 9.4 min | 3.6 GiB | 8 |
| detailed routing | 51.2 min | 37.0 GiB | 12 |
| fill cells, the ECO stage, fill and GDS | about 5 min | 1.2 GiB | 8 |
| final report (extraction) | 4.4 min | 3.9 GiB | 8 |
| hand-off views, their checks, own checks and the sign-off run, side by side | 39 min | | 8 |

The GDS came 1 h 34 min after the empty folder, and the whole command took 2 h 11 min 50 s (peak 37.0 GiB). Release 1.1's took 2 h 34 min
(GDS after 1 h 47 min).

Run r, release 1.3's build, was `make signoff JOBS=8 SIGNOFF_JOBS=8` from an empty folder and took 2 h 43 min 30 s
(peak 36.9 GiB): detailed routing took 68:23, 17 minutes more than release 1.2's, most of it in iterations that left
one violation in the router's own report, which sign-off's `drc` and `routing` do not count (runs/run_r.rst). The
release sign-off on its build then took 32 min.

The tree is pinned at 6 threads (`CTS_CORES`), hold mending at 4 (`MEND_CORES`) and detailed routing at 12
(`ROUTE_CORES`), so that a rebuild repeats; at 14 threads detailed routing peaked at 46 GB of the machine's 48 in
run f. The ECO stage (`flow/scripts/eco_swap.tcl`, `ECO = 1` by default in `flow/Makefile`) extracts the routed
database and swaps the driver of every pin within 5% of its slew limit at any corner for the same cell at a lower threshold
voltage, which moves no cell and no wire; it keeps a swap only if setup and hold through the cell hold, and stops the
flow if a pin is still over its limit. It then gives every endpoint under 9 ps of routed hold slack at SS or FF (scan
inputs, crossings and SE pins aside, whose flow constraints are pessimistic or which sign-off holds constant) the same
cells at a higher threshold voltage along its worst path, while the endpoint's slack rises and the setup through each
cell keeps 30 ps (runs/run_q.rst). `ECO=reroute` runs the older ECO that adds buffers and routes the touched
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

Closed: release 1.3 (run r from an empty folder, then `signoff run --release` on its build at 5d2250f, SIGNOFF PASS
with the release bars, `rebuilt` passing, every own check passing but the placed-cell goal); the three collisions of
runs/collisions.rst, each with a bench test that fails on release 1.2's RTL; every target of the table above; the
goals of release 1.2 for hold buffers (2,839 against at most 6,121), full-load standard-cell power (22.928 mW against
at most 23.845 mW) and die (47,074 um2); the cells of release 1.1 by unit and class (runs/cells_1.1.rst) and of
release 1.2 against them and the plan (runs/release_1.2.rst); hold margins by path class from the flow's slack
against sign-off's (runs/hold_margins.rst, doc/plan.rst); release 1.2 (1a6e6fa), release 1.1 (649df10) and release
1.0 (3ff87b2), each signed off with the release bars.

Open:

- The project's goal of at most 100,000 placed cells: release 1.3 has 104,675 (tb/pending, `size_goals`). The MAC
  lane and the solver, with their multipliers on 4-bit slices, are the largest gap against the plan; sharing the
  estimate-phase and weights-phase multipliers is the next saving to examine, as an RTL change with its review.
- Hold at FF is +3.5 ps at the section type 6 data inputs. Before routing the flow's estimate there was 31 to 38 ps
  optimistic in run q (runs/run_q.rst), so the margin of that class after the tree does not predict them, and the ECO
  stage's swaps are what keeps them above zero (one swap in run r). Eleven endpoints stayed under the ECO stage's 9 ps
  bar in run r, which sign-off timed above zero.
- Release 1.3 was not rebuilt from a clean checkout by one `make release`, so its repeatability is shown only by the
  earlier releases' rebuilds. Its detailed routing left one M2 spacing violation (a leaf clock wire against a VSS
  rail) in the router's own report; sign-off's `drc`, which checks a fifth of the windows, passed, and the flow's
  deck run on a clip around the marker found nothing there (runs/run_r.rst).
- runs/signoff.csv holds release 1.2's figures; run r's lie within its 2% (`record` passed), but the file was not
  renewed, because sign-off writes the record only in a run of its own.
- Detailed routing peaks at 37.0 GiB of the machine's 47.2 GiB at 12 threads, and probes showed that neither fewer
  threads nor fewer allocator arenas lower it much (runs/run_m.rst).
- The SRAM macros have typical views only, so the SRAM part of power, IR drop and the timing models is an estimate.
- No SoC top has read the views. The timing models cover the functional mode, and shift-mode hold at the outputs
  must be timed flat (doc/integration.rst).
- Repeatability: the release 1.2 run gave run q2's final DEF and views to the byte, as the release 1.1 run gave run o's. A rebuild with another OpenROAD build or other thread counts was not tried, and need
  not give the same databases.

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
