# oolong-qp

oolong-qp is a quadratic-program solver block for a vehicle-motion controller. It solves a strictly
convex QP with up to 32 variables and 96 inequality constraints in FP32 by the Goldfarb-Idnani dual
active-set method, once per 1 ms control period. It has two FP32 FMA lanes, a divide and square-root
unit, a constraint scan and a sequencer that keeps both factors current with Givens rotations. The
host sees an AXI4-Lite register slave, a 64-bit load stream, a 64-bit result stream and one
interrupt. The block is laid out flat as `oolong_qp` in IHP SG13G2 at 115 MHz with nine kit SRAMs.

<img src="runs/route.png" width="480" alt="routed oolong_qp: C row north, V and R below it, H above the keep-out, J row south">

The picture is the routed layout of the frozen RTL (run rtl-8 in `runs/README.rst`), Metal2 to
TopMetal1; `runs/place.png` is its placement.

## State

The design is **not signed off**. The RTL is complete at full size and frozen at commit d2d5c1d
(`doc/plan.rst`, RTL freeze, with the outline it gives). The testbench passes all twelve runs, and
coverage and mutants pass their bars. The frozen RTL has been taken from a clean checkout to GDS
(run rtl-8, `runs/signoff_base.rst`) and judged by `signoff` in both modes; its extracted setup
missed by 3.68 ns because the long routed wires are far heavier than the flow's estimates. The
ECO stage now repairs on extracted wires and routes again (run rtl-8-eco, `runs/eco_base.rst`):
setup -1.31 ns on 98 endpoints, hold -0.028 ns on one, 49 slew and 31 capacitance pins over, LVS,
IR, power, clocks, crossings, equivalence and gate-level simulation pass; that layout lost the
router's patches (minimum-area markers, since corrected in the stage) and kept three antenna
nets. The whole flow on wires calibrated to extraction reached -1.08 ns before any ECO
(`runs/wire_calibration.rst`, not yet adopted). The RTL comparison's differences are traced to
register merges in synthesis, none reachable (`runs/rtl_compare.rst`), and the scan shift
simulation still misses 111 bits on chain 0, the same on both layouts. Every open item is listed
in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Add-constraint iteration, n = 32, m = 96 | at most 6,000 cycles | 5,169 cycles | bench `test=workload`, RTL d2d5c1d |
| Givens recurrence, one rotation to the next | at most 40 cycles | 38 cycles, every record of every run held to 40 | bench, RTL d2d5c1d |
| Results against the model, bit for bit | every case | every case | bench, RTL d2d5c1d (`build/signoff/lead_test`) |
| Bench time, twelve runs | 40 s | 41 s (35 to 45 s with the machine's load) | `runs/bench_time.rst` |
| Line and branch coverage | 90% | 98.0% lines, 97.4% branches | `signoff --only coverage`, RTL d2d5c1d |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 85% (17 of 20) | `signoff --only mutants`, RTL d2d5c1d |
| Cells at synthesis, without ABC buffers | 62,000 planned, 93,000 allowed | 62,764 | flow, RTL d2d5c1d |
| Start utilization, core less keep-out | 52% | 51.90% (47.47% over the whole core) | flow, RTL d2d5c1d |
| Outline, long side east-west | about 1.6:1 | 2,736.00 x 1,712.34 um | flow, RTL d2d5c1d |
| Placed setup slack, slow corner, before routing | at least -0.43 ns | -0.255 ns (TNS -1.2 ns) at six threads; -0.530 ns at five threads on the same netlist | run rtl-8, commit cfea6b7 (`runs/signoff_base.rst`) |
| Setup slack after the clock tree, slow corner | | -0.195 ns (hold +0.161 / +0.048 ns at slow / fast) | run rtl-8 |
| Setup at global route after repair | at least -0.43 ns to start detailed routing | -0.467 ns (hold -0.084 ns at fast), routed on request | run rtl-8 |
| Setup at 115 MHz, routed and extracted, slow corner | 0 ns | -1.309 ns (98 of 15,515 endpoints, TNS -22.8 ns), recovery met; rtl-8 before the ECO -3.684 ns | sign-off of run rtl-8-eco, commit b7486c9 |
| Hold, routed and extracted, fast corner | 0 ns | -0.028 ns (1 endpoint); rtl-8 -0.074 ns (3) | sign-off of run rtl-8-eco |
| Slew and capacitance limits | 0 pins over | 49 slew, 31 capacitance pins at slow; rtl-8 394 and 101 | sign-off of run rtl-8-eco |
| Routing, DRC markers from the router, antenna | 0 | router 0; sign-off routing 19,603 markers (patches lost), 3 antenna nets; rtl-8 0, 0 | run rtl-8-eco |
| Static IR drop per rail | 3% | 0.147% (rtl-8: 0.160% VDD, 0.095% VSS) | sign-off of run rtl-8-eco |

## Use

Tools the project needs: the `signoff` command (version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.
The kit is read from `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs, is

    make test

It checks the FP32 model and the generated cases, runs the unit testbenches of the FP units, and
runs `signoff` on the lock, the design description, the top-level testbench, coverage and mutants.
`make ci` (run as `make -j2 ci`, which took 24 minutes on a clean checkout of baf44f3) adds beside
it the flow through global placement, `signoff run --early` on the placed database, the floorplan
check and the check that the committed power sources match the grid.

`make signoff` builds the whole base level to GDS, runs every sign-off check and then the
project's own checks: the floorplan targets, the clock trees (`scripts/check_clocks.tcl`, skew,
insertion delay and the SRAM clock advance), the scan shift simulation through every chain on the
final netlist, the four-state simulation, and the power sources. It runs outside CI. Its stages
log their wall time and peak memory in `build/flow/logs`. Between routing and the finish, `make eco`
repairs slew, capacitance, setup and hold on the routed database, judged on wires extracted as
sign-off extracts them, and routes the result again (`runs/eco_base.rst`).
`make power-sources` writes the sign-off feed points from the grid after a floorplan change.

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
