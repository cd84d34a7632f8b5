# oolong-qp

oolong-qp is a quadratic-program solver block for a vehicle-motion controller. It solves a strictly
convex QP with up to 32 variables and 96 inequality constraints in FP32 by the Goldfarb-Idnani dual
active-set method, once per 1 ms control period. It has two FP32 FMA lanes, a divide and square-root
unit, a constraint scan and a sequencer that keeps both factors current with Givens rotations. The
host sees an AXI4-Lite register slave, a 64-bit load stream, a 64-bit result stream and one
interrupt. The block is laid out flat as `oolong_qp` in IHP SG13G2 at 115 MHz with nine kit SRAMs.

<img src="runs/route.png" width="480" alt="routed oolong_qp: C row north, V and R below it, H above the keep-out, J row south">

The picture is the routed layout of RTL revision r9 in run r9-2c (`runs/README.rst`), Metal2 to
TopMetal1, drawn by `flow/route_image.py`; `runs/place.png` is the placement of run rtl-8.

## State

The RTL is complete at full size. It was frozen at commit d2d5c1d (`doc/plan.rst`, RTL freeze,
with the outline it gives), and revision r9 followed to hold registers at their true widths, for
sign-off's RTL comparison (`runs/rtl_compare.rst`). The testbench passes all twelve runs, and
coverage and mutants pass their bars.

The latest layout, run r9-2c (`runs/r9_route.rst`), is RTL r9 from a clean checkout through the
ECO's routing with `make final`, then the antenna, clock and hold stages and the finish run one by
one with their committed scripts (commit 0463de7). `make final` later rebuilt those last stages
from the same ECO database with identical netlist, DEF and layout. On r9-2c, `signoff` gives
**SIGNOFF PASS** in both modes (`runs/r9-2c_signoff.txt`, commit 08f0c77): setup +0.277 ns, hold
+0.017 ns, no slew, capacitance, fanout or antenna miss, clock slew and port skew within their
limits, DRC and LVS clean, static drop 0.119%. The scan shift simulation passes on its netlist, and
the floorplan, clock-tree, four-state and power-source checks pass on its databases.

The design counts as signed off when one `make signoff` from a clean checkout gives
that verdict and the project's checks pass. That end-to-end run has not been made on this commit:
r9-2c was built in the steps above, within one checkout, and its stages are the ones that
`make signoff` runs. RTL revision r10 then made the sequencer's fault test read a multiplier after
its clamp at 0, as the specification does, on a failing case (`runs/rtl_r10.rst`); `signoff/pending`
is empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Add-constraint iteration, n = 32, m = 96 | at most 6,000 cycles | 5,169 cycles | bench `test=workload`, sign-off of r9-2c |
| Givens recurrence, one rotation to the next | at most 40 cycles | 38 cycles, every record of every run held to 40 | bench, sign-off of r9-2c |
| Results against the model, bit for bit | every case | every case | bench, RTL r9 |
| Bench time, twelve runs | 40 s | 17.5 to 24.0 s (sign-off's `rtl_simulation_s`, with the machine's load) | sign-off of r9-2a and r9-2c (`runs/bench_time.rst`) |
| Line and branch coverage | 90% | 98.0% lines, 97.4% branches | sign-off of r9-2c |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 85% (17 of 20) | sign-off of r9-2c |
| Cells at synthesis, without ABC buffers | 62,000 planned, 93,000 allowed | 62,804 | run r9-2, RTL r9 |
| Start utilization, core less keep-out | 52% | 51.91% (47.47% over the whole core) | run r9-2 |
| Outline, long side east-west | about 1.6:1 | 2,736.00 x 1,712.34 um | run r9-2 |
| Placed setup slack, slow corner, before routing | at least -0.43 ns | -0.201 ns (TNS -3.2 ns); -0.373 ns (TNS -2.7 ns) in CI's placement of commit 66d7ed5 | run r9-2, CI |
| Setup slack after the clock tree, slow corner | | -0.575 ns (hold +0.119 / +0.050 ns at slow / fast) | run r9-2 |
| Setup at global route after repair | at least -0.43 ns to start detailed routing | -1.388 ns (hold -0.259 ns at fast), routed on request | run r9-2 |
| Setup at 115 MHz, routed and extracted, slow corner | 0 ns | +0.277 ns; r9-2 +0.333 ns; cal-1-eco -0.915 ns | sign-off of r9-2c |
| Hold, routed and extracted, fast corner | 0 ns | +0.017 ns (both modes) | sign-off of r9-2c |
| Slew, capacitance and fanout limits | 0 pins over | 0 at every corner | sign-off of r9-2c |
| Clock slew at register pins, typical | 150 ps | 76.8 ps; r9-2 384.2 ps on 3 pins | sign-off of r9-2c |
| Port-register skew, slow | 0.5 ns | 0.353 ns; r9-2 0.523 ns | sign-off of r9-2c |
| Routing, DRC markers from the router, antenna | 0 | 0, 0, 0 nets | sign-off of r9-2c |
| Static IR drop per rail | 3% | 0.119% VDD, 0.104% VSS | sign-off of r9-2c |
| DRC, KLayout deck | 0 | 0 (862 rules; density not checked by sign-off) | sign-off of r9-2c |
| LVS | clean | clean | sign-off of r9-2c |
| Power on the workload, typical | | 86.9 mW | sign-off of r9-2c |
| Scan shift through every chain | every bit | every bit of all eight chains (7,454 flops), `SCAN PASS` | `scripts/scan_shift_sim.sh` on r9-2c |

## Use

Tools the project needs: the `signoff` command (version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.
The kit is read from `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs, is

    make test

It checks the FP32 model and the generated cases, runs the unit testbenches of the FP units, and
runs `signoff` on the lock, the design description, the top-level testbench, coverage and mutants.
`make ci` (run as `make -j2 ci`, which took 16 minutes on a clean checkout of 66d7ed5 with an empty HOME) adds beside
it the flow through global placement, `signoff run --early` on the placed database, the floorplan
check and the check that the committed power sources match the grid.

`make signoff` builds the whole base level to GDS, runs every sign-off check and then the
project's own checks: the floorplan targets, the clock trees (`scripts/check_clocks.tcl`, skew,
insertion delay and the SRAM clock advance), the scan shift simulation through every chain on the
final netlist, the four-state simulation, and the power sources. It runs outside CI, and it routes
past the routing gate (the Makefile gives the reason). Its stages log their wall time and peak
memory in `build/flow/logs`. After routing, the ECO stages work on the routed database: `make eco`
repairs slew, capacitance, setup and hold on wires extracted as sign-off extracts them and routes
again on the first route's guides (`runs/eco_base.rst`, `runs/r9_route.rst`), `make antenna` adds
diodes where a gate is over the ratio, `make clock-eco` mends register clock pins with a slow edge
and late port registers, and `make hold-eco` repairs the hold that this moves. `make record` copies
the recorded figures of the last full sign-off run into `runs/signoff.csv`.
`make power-sources` writes the sign-off feed points from the grid after a floorplan change.
`make views` writes the hand-off views from the final database into `build/views`: GDS, abstract
LEF, netlists, SPEF at three corners, a timing model for each mode at slow, typical and fast, and
the SDCs (`doc/integration.rst`, hand-off views).

The flow stages run at six threads, and results repeat only at the same count. Make `build/` a
link to a scratch folder before the first run. Every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the FP32 model and the solver model that writes the test cases |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches of the FMA, the divide unit and the scan |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | the project's own checks (floorplan targets, clocks, scan shift, four-state simulation) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification (`plan.rst`, `algorithm.rst`), `interface.rst`, `integration.rst`, `design_review.rst` |
| `runs/` | run table, run records and pictures |

The design is flat, so there is no flat-timing script across a hierarchy.
