# Yawl-SRSCE

Yawl-SRSCE is the SRS channel estimator and MMSE uplink-weight engine of an O-RAN radio unit SoC. It takes one
comb-4 SRS symbol of up to 256 PRBs from 32 receive antennas, with up to four UEs cyclic-shift multiplexed on it,
and gives one 16+16-bit combining weight per antenna, UE and 4-PRB subband, with a 4-bit exponent per subband.
Section type 6 channel information from the fronthaul can replace a UE's local estimates. The block is hardened flat
on ASAP7 at 1.0625 GHz (941 ps) with eight 256x128 estimate banks and two 64x28 delay-domain buffers, on a die of
265.572 x 192.24 um fixed at RTL freeze.

![routed layout of release 1.0 (run h)](runs/route.png)

**Release 1.0 of yawl_srsce is signed off: SIGNOFF PASS with the release bars** (runs/release_1.0.rst). Run h, the
release run, was built by `make release` from a clean checkout of commit f086ef5 into an empty build folder: the flow to the GDS, the project's
own checks, the hand-off views and their check, and `signoff run signoff/yawl_srsce.toml --release`, with no flow
step repeated or done by hand. That sign-off failed only on `rebuilt`, since the committed timing models were run
g's; with run h's views committed (3ff87b2), `signoff run signoff/yawl_srsce.toml --release` on the same databases
ended SIGNOFF PASS (30 checks passed; frozen, antenna, levels and faults not applicable). Every sign-off check in
both modes at SS, TT and FF passes, DRC and LVS among them, the own checks pass, and the pending list is empty.

**Since release 1.0, every weight output comes straight from a register, and release 1.1 is not yet built.** The
weight stream's payload now leaves a head register and `wgt_valid` a valid register gated only by the core reset,
instead of a multiplexer of two ring entries (doc/interface.rst, Output drivers). Run m built that RTL (runs/run_m.rst)
and failed sign-off's `electrical` check at FF on one 126-load decode net in the bank array (328.7 ps against the
320 ps slew limit). The global route stage now holds every net to 64 loads before its repair (3673c79), and run n, one
clean `make final` and `make views` of that commit (runs/run_n.rst), routed with no pin over the slew limit at SS or
FF after one ECO swap. Its timing models are committed (4cfd338). But run n's own clock check missed at SS: the
clock pins of estimate banks 6 and 7 see the edge at 607.2 and 607.0 ps, against the 600 ps insertion bar that
protects the wake path (doc/plan.rst, Clock targets; run m: 599.8 ps with the same tree). The latest flop is at
592.2 ps and the wake path closes with +107.1 ps, but the check holds every register pin and stays as it is, so
`make signoff` of this commit fails. Its sign-off run failed on `slack` alone: hold -2.8 ps at FF into bank 6's
write data, 3 endpoints, from the same late bank clock. Release 1.1 waits for the bank clocks of banks 6 and 7 to
come earlier in the tree.

**The last run that ended SIGNOFF PASS, run l, is one `make signoff` from a clean checkout of commit 193e5ba (the RTL
before the registered weight outputs) into an empty build folder** (30 checks passed, `record` among them; frozen,
antenna, levels and faults not applicable) with every own check passing, in 2 h 58 min (runs/rebuild_k.rst). It
reproduced run k to the byte in its route guides, routing violations, ECO swaps and views.

Release 1.0 is commit 3ff87b2: the design, constraints, flow and sign-off configuration of f086ef5, from which run h
was built, with run h's committed views. Between the two, only tests, a run record, the views and the
placement-check guard of `flow/Makefile` changed. Release 1.0 predates the fix of the tree stage's port-register
order (525c933), which made rebuilds repeat, so a rebuild of 3ff87b2 is not shown to repeat run h. RTL was frozen at
89283ce (runs/README.rst); the registered weight outputs (98e4131) are the one change after it, made for the timing
of the hand-off views and reviewed first (doc/design_review.rst).

## Targets and results

All figures are from run l, the last run that ended SIGNOFF PASS (one `make signoff` from a clean checkout of commit
193e5ba, runs/rebuild_k.rst, with the RTL before the registered weight outputs), at `MAC_LANES` = 1. Run m's figures,
with the registered weight outputs, are in runs/run_m.rst. Release 1.0's figures (run h) are in runs/release_1.0.rst.

| target | specification | measured | run |
| --- | --- | --- | --- |
| 64-PRB symbol, full load, to finished weights | at most 75,000 cycles (82,000 at one lane) | 55,823 cycles | bench `test=workload`, sign-off |
| 256-PRB symbol | within the 500 us slot | about 151,900 cycles (143 us) | bench `test=prb256`, sign-off |
| wake, first SRS beat offered to its acceptance | at most 4 cycles | 3 cycles | bench `test=workload`, sign-off |
| setup with OCV | met at every corner | +11.3 ps at SS, +109.1 ps at TT, +159.1 ps at FF (functional mode; output paths at each corner, +13.2 ps register to register at SS); shift mode +892.9 ps | sign-off |
| hold | met at every corner | +9.7 ps at FF, +22.1 ps at TT, +42.6 ps at SS, both modes | sign-off |
| clock slew at TT | at most 60 ps (kit) | 24.1 ps | sign-off |
| port registers from the mean clock arrival | within 47.05 ps at every corner | 29.8 ps at SS, 24.0 ps at TT, 21.0 ps at FF (577 registers) | sign-off |
| SLVT share of cells | at most 25% | 22.0% of the routed cells | `scripts/cell_targets.py` |
| flops behind clock gates | at least 92% | 99.9% of the routed flops | `scripts/cell_targets.py` |
| idle standard-cell power | at most 12% of full load | 2.9% (0.78 of 28.80 mW; routed, extracted; SRAM power is an estimate) | `tests/power/run.sh` |
| partial-load power | at most 40% of full load | 20.0% of 28.80 mW (as above) | `tests/power/run.sh` |
| static IR drop per rail | at most 2% | 1.67% on VSS (11.7 mV), 1.06% on VDD (estimates: SRAM power from typical-only views) | sign-off `ir` |
| die area | at most 51,054 um2 | 51,054 um2 (265.572 x 192.24 um) | sign-off `goals` |
| cells | about 50,000 placed (estimate) | 132,458 placed (115,279 logic cells), at `MAC_LANES` = 1 | sign-off `size` |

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
b563a1a, and 37 minutes at `JOBS=4` on a loaded machine at commit 990b484, 31 of them to the placed database. The
same steps one after another took 50 minutes.

## Building and sign-off

`make signoff` rebuilds everything from a clean checkout. It runs the flow to the GDS (`make final`, each stage
bringing the one before it up to date with its own steps: the placement check and report, hold mending and the TT
clock report after the tree, and the ECO stage after routing), then two lanes side by side: the project's own checks
on the routed database (`scripts/own_checks.sh`: clock insertion and port-register spread at both corners,
utilization, SLVT share, flops behind gates, the four-state reset run, a scan shift through every chain, and power at
TT for idle, partial and full load), and the hand-off views with their check followed by `signoff run` with every
check in both modes. An own check that misses writes its figure into signoff/pending under a key without a colon, and
fails the target. `make release` does the same with sign-off's release bars (`--release`), where nothing may be
open. `JOBS` sets the threads of the flow stages and own checks, and `SIGNOFF_JOBS` those of the sign-off run.

The last full run, run l (runs/rebuild_k.rst), was `make signoff JOBS=8 SIGNOFF_JOBS=8` from a clean checkout of
commit 193e5ba into an empty folder, on a machine with 15 cores and 47 GB, in one invocation with nothing done by
hand. Its stages took:

| stage | time | peak memory | threads |
| --- | --- | --- | --- |
| synthesis to placement, with its check and report | 22 min | 2.4 GB | 8 |
| clock tree with its repair | 14 min | 3.1 GB | 6 |
| hold mending and the TT clock report | 6 min | | 4, 8 |
| global routing with repair | 21 min (67 in run f) | 4.5 GB | 8 |
| detailed routing | 1 h 5 min | 44.2 GB | 12 |
| fill cells and the ECO stage (extraction and threshold-voltage swaps) | 3 min | | 8 |
| fill, extraction, GDS | 5.5 min | 4.8 GB | 8 |
| hand-off views and their check | 3 min | | 3 sessions of 8 |
| own checks, beside the views and sign-off | 42 min | | 8 |
| sign-off run | 31 min | | 8 |

The GDS came 2 h 15 min after the empty folder, and the whole command took 2 h 58 min. Run k, the run before it on
the same machine, took 2 h 28 min to the GDS with the same results (its detailed routing took 1 h 21 min); release
1.0 (run h) took 3 h 33 min on the earlier machine (runs/release_1.0.rst).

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

Closed: every target of the table above for the RTL before the registered weight outputs; sign-off of release 1.0
with the release bars; SIGNOFF PASS in one `make signoff` from a clean checkout (run l), which repeats run k to the
byte in its views and its route guides; every output port driven from a register or from a register and its domain's
reset (`scripts/port_drivers.py` in the own checks); timing models that carry the derates and each output's earliest
and latest time, held to flat timing at a two-instance top; the abstract compared with the GDS, with its obstructions
over the whole outline; and shift-mode view constraints with sign-off's reference pins. The pending list is empty.

Open:

- Release 1.1 is not built. Run n (runs/run_n.rst) mended run m's slew miss at FF with a fanout limit before
  global routing, but the clock pins of estimate banks 6 and 7 at SS, 607.2 ps, are over the project's 600 ps
  insertion bar, so its own checks fail, and its sign-off failed on hold at FF into bank 6 (-2.8 ps, 3 endpoints).
  Its views check passed. Run n's timing
  models are committed, and the release run must rebuild them.
- Detailed routing peaks at 41 to 42 GiB of the machine's 47.2 GiB at 12 threads (41.2 GiB in run n), and probes showed that neither fewer threads
  nor fewer allocator arenas lower it much (runs/run_m.rst). No router setting that does was found.
- The SRAM macros have typical views only, so the SRAM part of power, IR drop and the timing models is an estimate.
- No SoC top has read the views. The timing models cover the functional mode, and shift-mode hold at the outputs
  must be timed flat (doc/integration.rst).
- Repeatability: runs k and l, on one machine, gave equal route guides and views. A rebuild with another OpenROAD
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
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | vectors written by `model/gen_cases.py`; `tests/unit/` unit benches |
| `constraints/` | SDC by mode (`func`, `shift`) and the scan ports |
| `flow/` | ORFS configuration and the project's floorplan, macro, pin, power-grid, scan, clock-tree, hold and view scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | committed hand-off views (LEF, SS and FF timing models), written by `make views` |
| `doc/` | specification, interface, plan, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
