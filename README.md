# oolong-qp

oolong-qp is a quadratic-program solver block for a vehicle-motion controller. It solves a strictly
convex QP with up to 32 variables and 96 inequality constraints in FP32 by the Goldfarb-Idnani dual
active-set method, once per 1 ms control period. It has two FP32 FMA lanes, a divide and square-root
unit, a constraint scan and a sequencer that keeps both factors current with Givens rotations. The
host sees an AXI4-Lite register slave, a 64-bit load stream, a 64-bit result stream and one
interrupt. The block is laid out flat as `oolong_qp` in IHP SG13G2 at 115 MHz with nine kit SRAMs.

<img src="runs/route.png" width="480" alt="routed oolong_qp: C row north, V and R below it, H above the keep-out, J row south">

The picture is the routed layout of the frozen RTL in run cal-1-eco (`runs/README.rst`), Metal2
to TopMetal1, drawn by `make route-image`; `runs/place.png` is the placement of run rtl-8.

## State

The design is **not signed off**. The RTL is complete at full size and was frozen at commit
d2d5c1d (`doc/plan.rst`, RTL freeze, with the outline it gives); revision r9 followed, for the
reason given below. The testbench passes all twelve runs, and coverage and mutants pass their bars. The frozen RTL has been taken to GDS and judged by
`signoff` in both modes three times, once without DRC (`runs/README.rst`). The latest layout, run cal-1-eco
(`runs/wire_calibration.rst`), comes from the flow of commit e0f5d75, which estimates wires at
the figures calibrated against extraction and repairs the routed database on extracted wires. It
misses setup by 0.915 ns on 94 endpoints and hold by 0.043 ns on 5, has 47 slew and 13 capacitance
pins over their limits, 2 antenna nets and 2 register clock pins over the clock slew limit at
typical. DRC (the KLayout deck, 862 rules, 6,294 s) is clean, and LVS, IR, power, routing,
equivalence, gate-level simulation, crossings, bench, coverage and mutants pass. The scan shift simulation now takes the wire delays and extracted
loads, and all eight chains shift clean on that layout (`runs/scan_shift.rst`).

Sign-off's RTL comparison is open on that layout, because synthesis merged registers that the
RTL keeps apart (`runs/rtl_compare.rst`). RTL revision r9 holds those registers at their true
widths and keeps one J and R write bank. On its synthesized netlist the comparison proves every
register, output and macro input, and the bench, coverage and mutants pass as before. CI places
it at -0.206 ns. No r9 layout has been routed yet, so `make signoff` on this commit builds a layout
that has not been judged. Every open item is listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Add-constraint iteration, n = 32, m = 96 | at most 6,000 cycles | 5,169 cycles | bench `test=workload`, RTL d2d5c1d |
| Givens recurrence, one rotation to the next | at most 40 cycles | 38 cycles, every record of every run held to 40 | bench, RTL d2d5c1d |
| Results against the model, bit for bit | every case | every case | bench, RTL d2d5c1d (`build/signoff/lead_test`) |
| Bench time, twelve runs | 40 s | 41 s (35 to 45 s with the machine's load) | `runs/bench_time.rst` |
| Line and branch coverage | 90% | 98.0% lines, 97.4% branches | `signoff --only coverage`, RTL d2d5c1d |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 85% (17 of 20) | `signoff --only mutants`, RTL d2d5c1d |
| Cells at synthesis, without ABC buffers | 62,000 planned, 93,000 allowed | 62,764; r9 62,804 (same bench, coverage and mutant figures) | flow, RTL d2d5c1d and r9 (`runs/rtl_compare.rst`) |
| Start utilization, core less keep-out | 52% | 51.90% (47.47% over the whole core) | flow, RTL d2d5c1d |
| Outline, long side east-west | about 1.6:1 | 2,736.00 x 1,712.34 um | flow, RTL d2d5c1d |
| Placed setup slack, slow corner, before routing | at least -0.43 ns | -0.363 ns (TNS -3.9 ns) on wires calibrated to extraction; -0.458 ns in CI's placement of commit 1504849 (its own synthesis); rtl-8 on the platform's wire figures -0.255 ns | run cal-1 (`runs/wire_calibration.rst`), CI |
| Setup slack after the clock tree, slow corner | | -0.741 ns (hold +0.241 / +0.051 ns at slow / fast) | run cal-1 |
| Setup at global route after repair | at least -0.43 ns to start detailed routing | -0.575 ns (hold -0.074 ns at fast), routed on request | run cal-1 |
| Setup at 115 MHz, routed and extracted, slow corner | 0 ns | -0.915 ns (94 of 15,517 endpoints, TNS -16.0 ns), recovery met; rtl-8-eco -1.309 ns, rtl-8 -3.684 ns | sign-off of run cal-1-eco, commit e0f5d75 |
| Hold, routed and extracted, fast corner | 0 ns | -0.043 ns (5 endpoints); rtl-8-eco -0.028 ns (1) | sign-off of run cal-1-eco |
| Slew and capacitance limits | 0 pins over | 47 slew, 13 capacitance pins at slow; rtl-8-eco 49 and 31, rtl-8 394 and 101 | sign-off of run cal-1-eco |
| Routing, DRC markers from the router, antenna | 0 | router 0, sign-off routing pass, 2 antenna nets | sign-off of run cal-1-eco |
| Static IR drop per rail | 3% | 0.112% VDD, 0.109% VSS (rtl-8: 0.160%, 0.095%) | sign-off of run cal-1-eco |
| DRC, KLayout deck | 0 | 0 (862 rules; density not checked by sign-off) | sign-off of run cal-1-eco |
| Scan shift through every chain | every bit | every bit of all eight chains (7,456 flops), `SCAN PASS` | `scripts/scan_shift_sim.sh`, the command of `make scan-sim`, on run cal-1-eco |

## Use

Tools the project needs: the `signoff` command (version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.
The kit is read from `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs, is

    make test

It checks the FP32 model and the generated cases, runs the unit testbenches of the FP units, and
runs `signoff` on the lock, the design description, the top-level testbench, coverage and mutants.
`make ci` (run as `make -j2 ci`, which took 32 minutes on a clean checkout of 1504849 with an empty HOME, beside other runs) adds beside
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
