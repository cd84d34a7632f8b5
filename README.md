# oolong-qp

oolong-qp is a quadratic-program solver block for a vehicle-motion controller. It solves a strictly
convex QP with up to 32 variables and 96 inequality constraints in FP32 by the Goldfarb-Idnani dual
active-set method, once per 1 ms control period. It has two FP32 FMA lanes, a divide and square-root
unit, a constraint scan and a sequencer that keeps both factors current with Givens rotations. The
host sees an AXI4-Lite register slave, a 64-bit load stream, a 64-bit result stream and one
interrupt. The block is laid out flat as `oolong_qp` in IHP SG13G2 at 115 MHz with nine kit SRAMs.
It ships in two revisions: the base, and an ECO revision with the load stream on the south edge and
tighter budgets on the load and result ports, made on the base's routed database.

<img src="runs/final.png" width="800" alt="signed-off oolong_qp: C row north, V and R below it, H above the keep-out, J row south, cells in the logic band, pins on the north, west and east edges">

The picture is the base layout of release 1.0, run rel-2 (`runs/release.rst`):
macros, keep-out, soft blockages, standard cells, scan flops, clock tree cells, TopMetal1 straps
and pin groups, drawn from `final.odb` by `flow/layout_image.tcl` and `flow/layout_image.py`
(`make final-image`). `runs/final_eco.png` is the ECO revision of run rel-2 (`make eco-image`),
with the load stream on the south edge. The metal overlays `runs/route.png` (r11-5) and
`runs/route_eco.png` (eco-2) are drawn by `flow/route_image.py`, and `runs/place.png` is the
placement of run rtl-8.

## Release 1.0

Release 1.0 is commit fc16b23, built in run rel-2 (`runs/release.rst`) by one command from a clean
clone, with `build/` empty and the checkout unchanged during the run:
`make release BACKEND_THREADS=8 SIGNOFF_ARGS=--record`, from 02:39 to 09:05 (6 hours 26 minutes, a peak of
10.0 GB in one process). The base reached GDS in 2 hours 33 minutes; its sign-off then ran beside
the ECO revision's build and sign-off, followed by the project's checks and the views of both
revisions. An earlier release run of f47aed1 (rel-1) reached the same verdicts with its later steps
started by hand; its record stays in `runs/release.rst`.

- Signed off: the base, `SIGNOFF PASS oolong_qp: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record` (`runs/rel-2_signoff.txt`), and the ECO revision, `SIGNOFF PASS oolong_qp_eco:
  30 passed; not applicable: rebuilt, levels, faults, record` (`runs/rel-2_eco_signoff.txt`). `record` is not applicable in a run that writes the figures:
  `runs/signoff.csv` holds rel-2's rows for both revisions.
- Project checks of run rel-2, all passing: `check_floorplan: all passed`, `clocks: CLOCKS PASS`,
  `SCAN PASS` on each revision's final netlist (all eight chains, 7,473 flops), `check_eco_pins:
  PASS 67 load pins on the south edge from 800.16 to 997.92 um, in the written order`, `XPROP PASS
  187 cycles checked`, power sources equal to the committed file.
- Views of both revisions written (`build/views`, `build/views_eco`), and `compare_views: PASS exactly the 67 ld_* pins differ, in
  the abstract and in the pin list`.
- Figures (base sign-off of rel-2): setup +0.180 ns at slow, `u_seq.stage3_operands[26]` to
  `u_seq.lane1_b[29]`; hold +0.050 ns at fast (both modes), register file word 25 to the scan input
  of word 28; 0 slew, capacitance and fanout pins over, the closest slew C2's `A_DIN[17]`
  0.4999 ns against 0.5952 ns (16.0% margin); register clock slew 90.1 ps; port-register skew
  0.330 ns (`clk`) and 0.053 ns (`s_axi_aclk`); IR drop 0.131% VDD, 0.118% VSS; DRC, LVS, routing
  and antenna clean; 86.48 mW on the workload at typical. The ECO revision:
  setup +0.180 ns and hold +0.050 ns on the same paths, result outputs +1.284 ns and load inputs
  +0.904 ns (ECO stage) with the ECO's budgets, 0.224% of the cells touched, the same IR drop.

Open, each with its figure:

- RTL r12, which mends the port registers in a core reset, has no signed-off layout yet; see
  "Since release 1.0".
- The flow misses its own -0.43 ns gate at global route (-0.813 ns in rel-2) and `make signoff`
  routes past it (`ROUTE_ANYWAY`). A wire estimate fitted by layer met the gate, but its routed
  layouts needed a second route in the first ECO round; see "Since release 1.0".
- Four mutants survive every run (3, 29, 92, 96); `runs/mutants.rst` gives the argument for each,
  and no test kills them.
- The abstract obstructs Metal5 and TopMetal1 over the whole outline and the block's straps cross
  the keep-out, so the top level can route over the keep-out only on TopMetal2 (Metal1 to Metal4
  are free there, `doc/integration.rst`).
- The timing models' input hold arcs are 0.81 to 1.90 ns after `clk` (the block's clock tree is inside
  them, rel-2's base views at slow); the top level balances its clocks to them.
- The SDCs as written source the sign-off tool's clock-arrival procedures; the resolved SDCs
  (`oolong_qp_MODE_CORNER.sdc`) do not.
- The timing repair does not repeat across thread counts (global route -0.513 ns at six threads,
  -0.457 ns at eight, with rel-1's flow); results repeat byte for byte at a fixed count (rel-2's
  base databases equal trial rP's from the clock tree on).
- The size: the requirements estimate about 31,000 cells; the design measures 63,094 without
  buffers at `LANES` = 2, twice the estimate, from the scan's product trees and the sequencer with
  its register file (`runs/synth_cells.rst`). The locked `cells` figure, 62,000, is a ceiling of
  twice the estimate that synthesis may exceed by half (93,000); sign-off's `size` check passes.

## Since release 1.0

RTL r12 (commit 7aa03f0) clears the port registers one synchronizer stage ahead of the logic
behind them. The core's reset synchronizer has a third flop: `ld_ready`, `res_valid`, `res_last`,
`irq` and the core's side of the access handshake take the reset from the second, and all other
logic from the third, one `clk` edge later. In release 1.0 the load port took a beat at E3 into a
buffer that was already in reset, and the result port offered a beat from a buffer in reset. The
pins' waveforms are unchanged (`doc/interface.rst`, Core reset). `tests/unit/tb_reset_ports.sv`
fails 52 checks on the RTL before the change and passes on r12 (`runs/reset_ports.rst`).

The ECO revision's sign-off now also holds TopVia1 and TopMetal1 as frozen layers, and
`make check-eco-frozen` compares its nine macros and its Metal5, TopVia1 and TopMetal1 supply wiring
with the base's (`runs/eco_frozen.rst`).

RTL r12 has not been laid out to GDS or signed off yet, so release 1.0 stays the signed-off layout.
Its first run (r12, `runs/r12.rst`) placed at -1.971 ns: the placer, which ignores timing here,
set the u and r digits of the constraint scan's ratio entries 700 um apart and spread the compare
between them. The route stage's repair brought it to -0.932 ns, and the incremental global route
then stopped with GRT-0228, which the stage now survives by routing the whole layout again. The
scan stage now holds the ratio and compare registers in one block through global placement, as it
holds the load and C write registers, and r12 places at -0.570 ns with it (trial scan-B). Run r12c
took that placement to -0.106 ns after the clock tree and -0.726 ns at global route, and its routed
layout extracted at -0.468 ns with 4 slew pins. The first ECO round's repair reached +0.074 ns, and
the run was stopped while that round routed the whole layout again, so r12 has no GDS yet.

The flow estimates wires at global route with release 1.0's single factor again, and `make signoff`
routes past the routing gate. A factor fitted to extraction for each layer (Metal2 0.88, Metal3
1.18, Metal4 1.12, Metal5 2.70, `scripts/wire_layer_fit.py`, `runs/wire_calibration.rst`) met the
gate on a clean build (-0.185 ns in run fit-1), but its routed layouts extracted at -0.331 ns
(fit-1) and -0.261 ns (trial gslew, with the ECO's slew margin at global route), so the first ECO
round repaired and routed the whole layout again (`runs/route_gate.rst`).

## State

The RTL is complete at full size. It was frozen at commit d2d5c1d (`doc/plan.rst`, RTL freeze,
with the outline it gives). Revision r9 followed to hold registers at their true widths, for
sign-off's RTL comparison (`runs/rtl_compare.rst`), and revision r10 made the sequencer's fault
test read a multiplier after its clamp at 0, as the specification does, on a failing case
(`runs/rtl_r10.rst`). Revision r11, the design of release 1.0, builds the lane operations of a
drop's carry sweep after the first pipeline stage, which takes the sequencer's recurrence control
off the placed critical path, with no added cycle (`runs/rtl_r11.rst`). Its merge was written a
second time (commit 47e4186) because Icarus did not compile the first form; the two forms are
proved equal. Revision r12, the design of this commit, clears the port registers one synchronizer
stage ahead of the logic behind them (`runs/reset_ports.rst`). On r12 the testbench passes all
twelve runs, coverage and mutants pass their bars with the same four survivors, and the four-state
simulation passes. r11 placed at -0.311 ns against the -0.43 ns target, and r12 at -1.971 ns
(`runs/r12.rst`), -0.570 ns with the scan's registers held (trial scan-B). `signoff/pending` is
empty.

Run r11-6, `make signoff` of commit 6c928ef in a clean clone with nothing changed during the run,
gives **SIGNOFF PASS** (30 checks, `runs/r11-6_signoff.txt`) with the figures that r11-5 recorded.
Its databases and netlist equal r11-5's byte for byte, so the figures below hold for both. The
project's checks in that run passed (`check_floorplan: all passed`, `CLOCKS PASS`, `SCAN PASS`
with 0 wrong bits in all eight chains, `XPROP PASS 187 cycles checked`, power sources equal), and
the make ended with status 0 after 4 hours 14 minutes, 9.7 GB peak (`runs/r11_signoff.rst`).

The ECO revision (run eco-2, `runs/eco_revision.rst`) is built on r11-6's routed database by
`make eco-revision`. It moves the 67 load-stream pins to the south edge and meets the tightened
budgets with +0.456 ns of setup and +0.053 ns of hold, touching 0.226% of the cells. Its sign-off
gives **SIGNOFF PASS** (30 checks, `runs/eco-2_signoff.txt`). That run wrote the ECO revision's
rows of `runs/signoff.csv` (`--record`), so its `record` check compared nothing. Judged again
against those rows, the layout gives **SIGNOFF PASS** with `record` passing (31 checks,
`runs/eco-2_rejudged_signoff.txt`). The same layout
from run eco-1 (equal byte for byte) passed every check but `record`, for which the file had no
ECO row then. The scan shift simulation passed on eco-1's netlist and the pin check on both.

Run r11-5, `make signoff` of RTL r11 in a clean clone (started at 1217073 and brought to 0656285
during its first ECO round, before any stage that the step changed; `runs/r11_signoff.rst`),
reached GDS in 2 hours 47 minutes. Every sign-off check passed in both modes but `record`, which
compared with r10-1's figures (`runs/r11-5_signoff.txt`). Its figures were then written to
`runs/signoff.csv` (by a script that `signoff run --record` has since replaced) and the layout judged again: **SIGNOFF PASS** (30 checks, `runs/r11-5_rejudged_signoff.txt`). The project's own
checks in that run: the floorplan targets and the clock trees passed (`check_floorplan: all
passed`, `CLOCKS PASS`), the scan shift simulation through all eight chains (`SCAN PASS`), the four-state
simulation (`XPROP PASS`) and the power sources (no difference).

Earlier layouts:

- Run r9-3, RTL r9 at commit 848ea06, `make signoff` end to end: every sign-off check passed in
  both modes but `record`, and judged again against its own figures it gives **SIGNOFF PASS**
  (30 checks). The project's checks passed (`runs/r10_route.rst`).
- Run r10-1, RTL r10: built in three steps in one checkout, every check but `record`, then
  **SIGNOFF PASS** against its own figures, with a setup margin of 2 ps (`runs/r10_route.rst`).
  A clean rerun of its commit placed differently, because the floorplan set its fixed registers
  down in an order that changed from run to run. Commit b77fff9 fixed that, and placement now
  repeats byte for byte (`runs/r10_repeat.rst`).
- Run r11-3, `make signoff` of 280e40c (RTL r11 in its first form): its clock ECO stopped on
  congested guides (DRT-0352), so it has no GDS of its own. The cause was found and the clock and
  hold ECOs changed; those stages, run again on r11-3's database in scratch folders, gave layouts
  that sign-off passed but for `record` (trial F, `runs/r11_route.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Add-constraint iteration, n = 32, m = 96 | at most 6,000 cycles | 5,169 cycles | bench `test=workload`, sign-off of r11-5 |
| Givens recurrence, one rotation to the next | at most 40 cycles | 38 cycles, every record of every run held to 40 | bench, sign-off of r11-5 |
| Results against the model, bit for bit | every case | every case | bench, RTL r10 and r11 |
| Bench time, twelve runs | 40 s | 18.5 s (sign-off's `rtl_simulation_s`); r10-1 15.9 s; 17.5 to 24.0 s on r9 (`runs/bench_time.rst`) | sign-off of r11-5 |
| Line and branch coverage | 90% | 98.0% lines, 97.5% branches | `signoff run --only ...,coverage` on 47e4186 (RTL r11) |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 90% (18 of 20) | `--only ...,mutants` on 47e4186 |
| Cells at synthesis, without ABC buffers | about 31,000 estimated; 62,000 ceiling, 93,000 allowed | 63,094 in the floorplan report (RTL r11), 63,092 by sign-off's count, twice the estimate because of the scan's product trees and the sequencer with its register file (`runs/synth_cells.rst`); r10: 62,816 | runs r11-4, r11-5, r10-1 |
| Start utilization, core less keep-out | 52% | 51.92% (47.48% over the whole core) | run r11-4 |
| Outline, long side east-west | about 1.6:1 | 2,736.48 x 1,712.34 um (1.598:1) | run r11-4 |
| Placed setup slack, slow corner, before routing | at least -0.43 ns | RTL r12: **-0.570 ns** (TNS -5.4 ns), missed, with the scan's registers held, -1.971 ns without (`runs/r12.rst`); RTL r11: -0.311 ns (TNS -2.6 ns) on 47e4186; r11's first form -0.275 ns (r11-3, repeated byte for byte by CI); RTL r10: -0.722, -0.699, -0.967 ns | trial scan-B, run r12, runs r11-4, r11-3, r10-1 to r10-3 |
| Setup slack after the clock tree, slow corner | | -0.225 ns (TNS -0.443 ns); r11-5 -0.611 ns; r10-1 -2.558 ns (a rebuffer chain) | runs rel-2, rel-1 and r11-7, r11-5, r10-1 |
| Setup at global route after repair | at least -0.43 ns to start detailed routing | release 1.0 (rel-2) -0.813 ns, missed and routed on request; with the layer-fitted estimate (not in the flow) **-0.185 ns** (TNS -0.207 ns, 0 overflow) on a clean build, the routed layout then extracting at -0.331 ns (`runs/route_gate.rst`), and -0.165 ns with the ECO's slew margin at global route, extracting at -0.261 ns; r11-5 -2.968 ns (a rebuffer chain); r10-1 -1.210 ns | run fit-1 and trial gfit, trial gslew, rel-2, r11-5, r10-1 |
| Setup at 115 MHz, routed and extracted, slow corner | 0 ns | +0.180 ns; rel-1 +0.149 ns; r11-5 +0.491 ns; r10-1 +0.002 ns | sign-off of rel-2, rel-1, r11-5, r10-1 |
| Hold, routed and extracted, fast corner | 0 ns | +0.050 ns (both modes); rel-1 +0.052 ns; r11-5 +0.053 ns | sign-off of rel-2, rel-1, r11-5 |
| Slew, capacitance and fanout limits | 0 pins over | 0 at every corner; the closest SRAM input, C2's A_DIN[17], 0.500 ns against 0.595 ns at slow (16.0% margin); rel-1: H's A_ADDR[0] 0.494 ns; r11-5: C1's A_ADDR[0] 0.590 ns | sign-off of rel-2, rel-1, r11-5 |
| Clock slew at register pins, typical | 150 ps | 90.1 ps; rel-1 101.8 ps; r11-5 99.4 ps | sign-off of rel-2, rel-1, r11-5 |
| Port-register skew, slow | 0.5 ns | 0.330 ns (`clk`), 0.053 ns (`s_axi_aclk`); rel-1 0.323 ns; r11-5 0.390 ns | sign-off of rel-2, rel-1, r11-5 |
| Routing, DRC markers from the router, antenna | 0 | 0, 0, 0 nets | sign-off of rel-2 |
| Static IR drop per rail | 3% | 0.131% VDD, 0.118% VSS; rel-1 0.146%, 0.126% | sign-off of rel-2, rel-1 |
| DRC, KLayout deck | 0 | 0 (862 rules; density not checked by sign-off) | sign-off of rel-2 |
| LVS | clean | clean (241,885 instances, 85,834 nets, 265 ports) | sign-off of rel-2 |
| Power on the workload, typical | | 86.48 mW; rel-1 86.68 mW | sign-off of rel-2, rel-1 |
| Scan shift through every chain | every bit | every bit of all eight chains (7,473 flops), `SCAN PASS`; r9-3 and r10-1 the same (7,454 flops) | `scripts/scan_shift_sim.sh` in runs rel-2, r11-5 |
| Four-state simulation, control outputs after reset | none unknown | `XPROP PASS 187 cycles checked` | `scripts/xprop_sim.sh` in runs rel-2, r11-5 |
| ECO revision: setup at slow with the ECO's budgets, routed and extracted | 0 ns | +0.180 ns (load inputs +0.904 ns, `ld_ready` +3.141 ns, result outputs +1.280 ns in the ECO stage's extraction, +1.284 ns at sign-off); rel-1 +0.145 ns | sign-off and ECO stage report of rel-2 (`runs/release.rst`), rel-1 |
| ECO revision: hold at fast | 0 ns | +0.050 ns; rel-1 +0.051 ns | sign-off of rel-2, rel-1 |
| ECO revision: cells added, removed, resized or moved | under 3% | 0.224%; rel-1 0.225% | sign-off's `frozen` and `goals` on rel-2, rel-1 |
| ECO revision: clock tree, logic, other pins, outline | unchanged | unchanged (`frozen` passes, 67 load pins excepted) | sign-off of rel-2 |
| ECO revision: load pins on the south edge east of the keep-out, in the written order | | 67 pins from 800.16 um to 997.92 um, in order (`check_eco_pins: PASS`) | `scripts/check_eco_pins.tcl` on rel-2 |
| ECO revision: DRC, LVS, antenna, IR | 0, clean, 0, 3% | 0, clean, 0, 0.131% | sign-off of rel-2 |
| ECO revision: scan shift through every chain | every bit | every bit, `SCAN PASS` | `scripts/scan_shift_sim.sh` on rel-2 |
| `make signoff` from a clean checkout | SIGNOFF PASS | `make release` as one command (6 h 26 min, 10.0 GB peak): base `SIGNOFF PASS` (29 checks, `--record`), ECO revision `SIGNOFF PASS` (30 checks, `--record`), every project check passing, views of both revisions written and compared; rel-1 reached the same verdicts with its later targets started by hand | run rel-2 (`runs/release.rst`), rel-1 |

## Use

Tools the project needs: the `signoff` command (version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.
The kit is read from `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs, is

    make test

It checks the FP32 model and the generated cases, runs the unit testbenches of the FP units and
of the port registers in a core reset (`tests/unit/tb_reset_ports.sv`, the whole block), and runs
`signoff` on the lock, the design description, the top-level testbench, coverage and mutants.
`make ci` (run as `make -j2 ci`, which took 20 minutes on a clean checkout of b598807 with an
empty HOME) adds beside it the flow through global placement, `signoff run --early` on the placed
database, the floorplan check, the check that the committed power sources match the grid, and the
ECO revision's configuration against the lock.

`make signoff` builds the base to GDS, runs every sign-off check on it while the ECO revision is
built on the base's routed database and then signed off beside it, and then the project's own checks: the floorplan
targets, the clock trees (`scripts/check_clocks.tcl`, skew, insertion delay and the SRAM clock
advance), the scan shift simulation through every chain on each revision's final netlist, the ECO
revision's pins (`scripts/check_eco_pins.tcl`), the ECO revision's macros and supply straps
against the base (`scripts/check_eco_frozen.tcl`), the four-state simulation, and the power
sources. It runs outside CI and routes past the routing gate (`ROUTE_ANYWAY`, see the Makefile). `make
release` runs it and then writes the views of both revisions, compares them and draws both
layouts. In run rel-2 (a clean clone of fc16b23, eight threads, `runs/release.rst`) `make release`
took 6 hours 26 minutes with a peak of 10.0 GB: 2 hours 33 minutes to the base's GDS, then the base's
sign-off (1 hour 52 minutes) beside the ECO revision's build (46 minutes) and sign-off (1 hour 54
minutes), then 64 minutes of the project's checks, most of it the scan shift simulation of
both netlists, and 8 minutes of views and pictures. Its stages log their wall time and peak
memory in `build/flow/logs`. After routing, the ECO stages work on the routed database: `make eco`
judges the routed database on wires extracted as sign-off extracts them and, only on a setup, slew
or capacitance miss, repairs slew, capacitance, setup and hold and routes again on the first route's
guides (`runs/eco_base.rst`, `runs/r9_route.rst`), in up to two rounds, `make antenna` adds diodes where a gate is over
the ratio, `make clock-eco` mends register clock pins with a slow edge and late port registers and
clocks later the registers that end a setup miss or come within 0.05 ns of one, and `make
hold-eco` buffers each net left over its slew or capacitance limit beside its driver and repairs
the hold that the clock ECO moves. Both route only their changed nets, with the route stage's
layer adjustments and with every other cell locked (`runs/r11_route.rst`). `make record` runs
sign-off on the base with `--record`, which writes its figures to `runs/signoff.csv`, and `signoff
run signoff/oolong_qp_eco.toml --record` does the same for the ECO revision.
`make eco-revision` builds the ECO revision from the base's routed database into
`build/oolong_qp_eco` (`eco/load_south.tcl`, then the base's finishing stage, 17 minutes at eight
threads in run eco-2).
`make power-sources` writes the sign-off feed points from the grid after a floorplan change.
`make views` writes the hand-off views from the final database into `build/views`: GDS, abstract
LEF, netlists, SPEF at three corners, a timing model for each mode at slow, typical and fast, and
the SDCs (`doc/integration.rst`, hand-off views), and `make eco-views` the same of the ECO
revision into `build/views_eco`.

Synthesis to placement runs at six threads (`FLOW_THREADS`), the later stages at eight
(`BACKEND_THREADS`), and results repeat only at the same counts. Make `build/` a
link to a scratch folder before the first run. Every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the FP32 model and the solver model that writes the test cases |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches of the FMA, the divide unit and the scan, and of the whole block's port registers in a core reset |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `eco/` | the ECO revision's stage, its port budgets and its make rules |
| `scripts/` | the project's own checks (floorplan targets, clocks, scan shift, four-state simulation, the ECO's pins, macros and supply straps) |
| `signoff/` | sign-off configuration of both revisions and the specification's locked limits |
| `doc/` | specification (`plan.rst`, `algorithm.rst`), `interface.rst`, `integration.rst`, `design_review.rst` |
| `runs/` | run table, run records and pictures |

The design is flat, so there is no flat-timing script across a hierarchy.
