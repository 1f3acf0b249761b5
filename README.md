# Yawl-SRSCE

Yawl-SRSCE is the SRS channel estimator and MMSE uplink-weight engine of an O-RAN radio unit SoC. It takes one
comb-4 SRS symbol of up to 256 PRBs from 32 receive antennas, with up to four UEs cyclic-shift multiplexed on it,
and gives one 16+16-bit combining weight per antenna, UE and 4-PRB subband, with a 4-bit exponent per subband.
Section type 6 channel information from the fronthaul can replace a UE's local estimates. The block is hardened flat
on ASAP7 at 1.0625 GHz (941 ps) with eight 256x128 estimate banks and two 64x28 delay-domain buffers.

![routed layout](runs/route.png)

**The block is not signed off.** Run f takes it from synthesis to a routed GDS with a clean detailed route (0 router
violations) and a clock tree balanced against the routed wires: port registers within 42.2 ps of their mean at SS
(the probe's 556 registers; run e, same extraction: 79.1 ps). Two scan inputs miss hold into the first flop of
their chain by up to 17 ps, seven registers see a 77 ps clock edge at TT (limit 60 ps), and three weight output registers lie 58.7 ps from the port registers' mean at
SS (limit 47 ps). Every other sign-off check passes on run f, DRC and LVS included, and the full run ends SIGNOFF OPEN
(runs/signoff_f.rst); every miss is in signoff/pending.
RTL is frozen at 89283ce (runs/README.rst).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| 64-PRB symbol, full load, to finished weights | at most 75,000 cycles (82,000 at one lane) | 55,823 cycles | bench `test=workload`, `MAC_LANES` = 1 |
| 256-PRB symbol | within the 500 us slot | about 151,900 cycles (143 us) | bench `test=prb256` |
| wake, first SRS beat offered to its acceptance | at most 4 cycles | 3 cycles | bench `test=workload` |
| setup at SS with OCV | met | +11.6 ps at SS, +114.4 ps at TT, +169.6 ps at FF (functional mode; shift +893 ps) | run f, runs/signoff_f.rst |
| hold at FF | met | -13.3 ps at FF, -17.1 ps at SS, on two scan-input paths (1 or 2 endpoints a corner); every other endpoint met | run f, runs/signoff_f.rst |
| SLVT share of cells | at most 25% | 21.4% routed | run f, `scripts/cell_targets.py` |
| flops behind clock gates | at least 92% | 99.9% routed | run f, `scripts/cell_targets.py` |
| idle standard-cell power | at most 12% of full load | 2.9% (routed, extracted with the metal fill; SRAM power is an estimate) | run f, `tests/power/run.sh` |
| partial-load power | at most 40% of full load | 20.0% of 29.0 mW (as above) | run f, `tests/power/run.sh` |
| static IR drop per rail | at most 2% | 1.67% on the worst rail, 11.7 mV (an estimate: SRAM power from typical-only views) | run f, sign-off `ir` |
| cells | about 50,000 placed (estimate) | 136,065 routed without taps and fill, at `MAC_LANES` = 1 | run f |

## Test command

    make test

runs `signoff run signoff/yawl_srsce.toml --only lock,design,bench,coverage,mutants`: the bit-exact top-level bench
against the reference model's vectors (eleven runs, all passing), its coverage of the RTL, and the mutants (26 of 30
and 16 of 20 caught, runs/mutants.rst). `make ci` runs everything that CI runs: the model's self tests, the unit
benches, the four-state run from power-up, the test command, the flow through placement with its checks, the early
sign-off on the placed database, the floorplan check and the cell-target check. It takes a little over an hour at
eight threads, most of it synthesis and placement. The test command includes the coverage check (90% of lines and
branches, no exclusions).

`make signoff` rebuilds everything from a clean checkout: the flow to the GDS (`make final`), the project's own checks
on the routed database (`scripts/own_checks.sh`: clock insertion and port-register spread at both corners,
utilization, SLVT share, flops behind gates, the four-state reset run, a scan shift through every chain and power at
TT for idle, partial and full load), then `signoff run` with every check in both modes. An own check that misses
writes its figure into signoff/pending under a key without a colon. The flow takes about four and a half hours at 10
to 14 threads (run f: clock tree 20 minutes, global routing 67, detailed routing 128, the final stage 10), and
detailed routing needs about 46 GB of memory at 14 threads. `make -C flow final ECO=1` puts the ECO stage
(`flow/scripts/eco.tcl`, repair on the routed database with extracted parasitics and an incremental route) before
the final stage; it has not yet run through its detailed route, and run f was finished without it.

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
| `flow/` | ORFS configuration and the project's floorplan, macro, pin, power-grid, scan and report scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
