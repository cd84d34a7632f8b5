# oolong-qp

oolong-qp is a quadratic-program solver block for a vehicle-motion controller. It solves a strictly
convex QP with up to 32 variables and 96 inequality constraints in FP32 by the Goldfarb-Idnani dual
active-set method, once per 1 ms control period. It has two FP32 FMA lanes, a divide and square-root
unit, a constraint scan and a sequencer that keeps both factors current with Givens rotations. The
host sees an AXI4-Lite register slave, a 64-bit load stream, a 64-bit result stream and one
interrupt. The block is laid out flat as `oolong_qp` in IHP SG13G2 at 115 MHz with nine kit SRAMs.

<img src="runs/place.png" width="480" alt="placed oolong_qp: C row north, V and R below it, H above the keep-out, J row south">

The picture is the current placement of the full RTL (run rtl-6b in `runs/README.rst`).

## State

The design is **not signed off**. The RTL is complete at full size, and the testbench passes every
run but one: a single drop at q = n (n = 31 and 32) gives multipliers that differ from the model by
one unit in the last place or more, so the drop sequencer is wrong in its longest rows. The flow
runs through global placement with setup repair, but placed timing is still short of the 5% gate,
so clock tree, routing and sign-off have not been run on the full design. Every open item is listed
in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Add-constraint iteration, n = 32, m = 96 | at most 6,000 cycles | 5,169 cycles | bench `test=workload`, RTL 6598166 |
| Givens recurrence, one rotation to the next | at most 40 cycles | 38 cycles | bench `test=workload`, RTL 6598166 |
| Results against the model, bit for bit | every case | every case but the two q = n drops | bench, RTL 6598166 |
| Line and branch coverage | 90% | 96.8% lines, 95.3% branches, before the failing long-drop run was added | `signoff --only coverage`, last run before commit b5e9e92 |
| Mutants caught | 85% of 30, 70% of 20 | 83% (25 of 30), 85% (17 of 20), before the failing long-drop run was added | `signoff --only mutants`, RTL 6598166 |
| Cells at synthesis, without ABC buffers | 62,000 planned, 93,000 allowed | 60,926 | CI flow, RTL 6598166 (`runs/synth_cells.rst`) |
| Start utilization, core less keep-out | 52% | 51.89% (47.39% over the whole core) | CI flow, RTL 6598166 |
| Outline, long side east-west | about 1.6:1 | 2,716.80 x 1,701.00 um | CI flow, RTL 6598166 |
| Placed setup slack, slow corner, before routing | at least -0.43 ns | -1.86 ns (TNS -245 ns) in run rtl-6b; -3.23 ns (TNS -397 ns) from a clean checkout of be95796 with 5 threads | RTL 6598166 (`runs/place_chains.rst`, `runs/ci_place.rst`) |
| Setup and hold at 115 MHz, routed | 0 ns | not routed yet | |
| Static IR drop per rail | 3% | not run | |

## Use

Tools the project needs: the `signoff` command (version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.
The kit is read from `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs, is

    make test

It checks the FP32 model, runs the unit testbenches of the FP units, and runs `signoff` on the
lock, the design description, the top-level testbench and its mutants. `make ci` adds the flow
through global placement, `signoff run --early` on the placed database and the floorplan check.
`make signoff` builds the whole base level to GDS and runs every sign-off check. It takes hours and
runs outside CI.

Make `build/` a link to a scratch folder before the first run. Every result is rebuilt from the
committed files.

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
