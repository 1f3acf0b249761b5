# Yawl-SRSCE

Yawl-SRSCE is the SRS channel estimator and MMSE uplink-weight engine of an O-RAN radio unit SoC. It takes one
comb-4 SRS symbol of up to 256 PRBs from 32 receive antennas, with up to four UEs cyclic-shift multiplexed on it,
and gives one 16+16-bit combining weight per antenna, UE and 4-PRB subband, with a 4-bit exponent per subband.
Section type 6 channel information from the fronthaul can replace a UE's local estimates. The block is hardened flat
on ASAP7 at 1.0625 GHz (941 ps) with eight 256x128 estimate banks and two 64x28 delay-domain buffers.

![routed layout](runs/route.png)

**The block is not signed off.** Run e takes it from synthesis to a routed GDS (`make final`), with detailed routing
stopped after two iterations, so 3,571 routing violations remain. The clock tree is unbalanced after routing (skew up
to 379 ps). The sign-off run on the GDS did not finish in the session; the checks that finished are in
runs/signoff_e.rst, and every miss is in signoff/pending.
RTL is frozen at 89283ce (runs/README.rst).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| 64-PRB symbol, full load, to finished weights | at most 75,000 cycles (82,000 at one lane) | 55,823 cycles | bench `test=workload`, `MAC_LANES` = 1 |
| 256-PRB symbol | within the 500 us slot | about 151,900 cycles (143 us) | bench `test=prb256` |
| wake, first SRS beat offered to its acceptance | at most 4 cycles | 3 cycles | bench `test=workload` |
| setup at SS with OCV | met | +0.9 ps at global route; routed, -2.556 ns, all from `scan_en`, which the functional mode left free | run e, runs/signoff_e.rst |
| hold at FF | met | +10.0 ps at global route; routed, -24.9 ps (51 endpoints, -28.6 ps at SS) | run e, runs/signoff_e.rst |
| SLVT share of cells | at most 25% | 23.0% routed | run e, `scripts/cell_targets.py` |
| flops behind clock gates | at least 92% | 99.9% routed | run e, `scripts/cell_targets.py` |
| idle standard-cell power | at most 12% of full load | 3.1% (routed, extracted; SRAM power is an estimate) | run e, `tests/power/run.sh` |
| partial-load power | at most 40% of full load | 20.2% of 29.4 mW (as above) | run e, `tests/power/run.sh` |
| static IR drop per rail | at most 2% | 1.06% VDD, 1.68% VSS (an estimate: SRAM power from typical-only views) | run e, sign-off `ir` |
| cells | about 50,000 placed (estimate) | 128,977 routed without taps and fill, at `MAC_LANES` = 1 | run e |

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
writes its figure into signoff/pending under a key without a colon. The flow takes about three hours at 8 to 14
threads, most of it detailed routing, and needs about 43 GB of memory at 14 threads.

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
