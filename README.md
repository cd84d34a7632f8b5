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

The picture is the base layout of release 1.1, run r12c (`runs/r12.rst`):
macros, keep-out, soft blockages, standard cells, scan flops, clock tree cells, TopMetal1 straps
and pin groups, drawn from `final.odb` by `flow/layout_image.tcl` and `flow/layout_image.py`
(`make final-image`). `runs/final_eco.png` is the ECO revision of run r12c (`make eco-image`),
with the load stream on the south edge. The metal overlays `runs/route.png` and
`runs/route_eco.png` (run r12c) are drawn from the GDS by `flow/route_image.py`, and
`runs/place.png` is the placement of run rtl-8.

## Release 1.1

Release 1.1 is RTL r12 (commit 7aa03f0), which clears the port registers one synchronizer stage
ahead of the logic behind them, laid out in run r12c (`runs/r12.rst`) with the flow files of
commit 9383c5e, which this commit leaves unchanged. The core's reset synchronizer has a third flop:
`ld_ready`, `res_valid`, `res_last`, `irq` and the core's side of the access handshake take the
reset from the second, and all other logic from the third, one `clk` edge later. In release 1.0
the load port took a beat at E3 into a buffer that was already in reset, and the result port
offered a beat from a buffer in reset. The pins' waveforms are unchanged (`doc/interface.rst`,
Core reset). `tests/unit/tb_reset_ports.sv` fails 52 checks on the RTL of release 1.0 and passes
on r12 (`runs/reset_ports.rst`).

The ECO revision's sign-off now also holds TopVia1 and TopMetal1 as frozen layers, and `make
check-eco-frozen` compares its nine macros and its Metal5, TopVia1 and TopMetal1 supply wiring with
the base's (`runs/eco_frozen.rst`). The scan stage holds the constraint scan's ratio and compare
registers in one block through global placement, which took r12's placement from -1.971 ns to
-0.570 ns (`runs/r12.rst`). An ECO round leaves to the clock ECO a setup miss that ends only at
registers that the clock ECO clocks later, in place of routing the whole layout again, and the ECO
revision's stage takes a delay cell from the base's hold repair as a load port's buffer.

Run r12c was not one command on a clean clone, as release 1.0's was. It was built in one clone in
steps over two days (`runs/r12.rst`): synthesis, floorplan and grid from run r12, placement from
trial scan-B (a clean clone's scan and placement stages at three threads wrote both databases byte
for byte the same), the clock tree to the first ECO round's repair at twelve threads on ea2c39b,
the rest of `make release BACKEND_THREADS=12 SIGNOFF_ARGS=--record` from there, with the second
ECO round's rule changed (commit 286c48c) and the ECO revision's stage mended (commit 9383c5e)
during the run, and the ECO revision's build, sign-off, the project's checks and the views started
by hand with the commands that `make release` runs. A clean `make release` of this commit has not
been run.

- Signed off: the base, `SIGNOFF PASS oolong_qp: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record` (`runs/r12c_signoff.txt`), and the ECO revision,
  `SIGNOFF PASS oolong_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record` (`runs/r12c_eco_signoff.txt`). Both runs wrote their figures to
  `runs/signoff.csv` (`--record`), so `record` compared nothing.
- Project checks of run r12c, all passing: `check_floorplan: all passed`, `clocks: CLOCKS PASS`,
  `SCAN PASS` on each revision's final netlist (all eight chains, 7,474 flops), `check_eco_pins: PASS 67 load pins on the south edge from 800.16 to 997.92 um, in the
  written order`, `check_eco_frozen: PASS 9 macros, 6888 Metal5 supply shapes, 54 TopMetal1 shapes,
  8637 TopVia1 vias unchanged`, `XPROP PASS 187 cycles checked`, power sources equal to the
  committed file.
- Views of both revisions written (`build/views`, `build/views_eco`), and `compare_views: PASS
  exactly the 67 ld_* pins differ, in the abstract and in the pin list`.
- Figures (base sign-off of r12c): setup +0.049 ns at slow, `u_seq.stage_writeback[251]` to
  `u_seq.rec_scaled_z[47]`; hold +0.050 ns at fast (both modes), `u_host_regs.cfg_tol_dependence[17]`
  to the scan input of `u_result.res_data[13]`; 0 slew, capacitance and fanout pins over, the
  closest slew H's `A_ADDR[4]` 0.4988 ns against 0.5952 ns (16.2% margin); register clock slew
  84.1 ps; port-register skew 0.408 ns (`clk`) and 0.070 ns (`s_axi_aclk`); IR drop 0.115% VDD,
  0.112% VSS; DRC, LVS (239,010 instances, 87,033 nets, 265 ports), routing and antenna clean;
  86.86 mW on the workload at typical. The ECO revision: setup +0.077 ns and hold +0.050 ns, load inputs +0.950 ns, `ld_ready` +2.607 ns and result outputs +1.286 ns with the ECO's budgets (ECO stage), 0.189% of the cells touched, IR drop 0.115% VDD.

Open, each with its figure:

- Run r12c was built in steps; a clean `make release` of this commit has not been run, and the
  stages' results repeat only at the same thread counts (below).
- The placement misses its -0.43 ns target: -0.570 ns (TNS -5.4 ns) with the scan's registers
  held, on the product tree between the held block and the compare's sums (`runs/r12.rst`).
- The flow misses its own -0.43 ns gate at global route (-0.726 ns in r12c, -0.813 ns in rel-2) and
  `make signoff` routes past it (`ROUTE_ANYWAY`). The routed layout extracted at -0.468 ns, and the
  first ECO round routed the whole layout again (5,507 s at twelve threads).
- The bench's twelve runs took 42.7 s in r12c's sign-off against the 40 s allowed. Release 1.0's
  RTL, run beside it, took 50.9 s, so the machine, not r12, was slower than in run r11-5
  (18.5 s); the bench was not timed again on an idle machine (`runs/r12.rst`).
- Four mutants survive every run (3, 29, 92, 96); `runs/mutants.rst` gives the argument for each,
  and no test kills them.
- The abstract obstructs Metal5 and TopMetal1 over the whole outline and the block's straps cross
  the keep-out, so the top level can route over the keep-out only on TopMetal2 (Metal1 to Metal4
  are free there, `doc/integration.rst`).
- The timing models' input hold arcs are 0.90 to 1.68 ns after `clk` in r12c's base views at slow
  (0.46 ns at the least in the ECO revision), since the block's clock tree is inside them; the top
  level balances its clocks to them (`doc/integration.rst`).
- The SDCs as written source the sign-off tool's clock-arrival procedures; the resolved SDCs
  (`oolong_qp_MODE_CORNER.sdc`) do not.
- The timing repair does not repeat across thread counts (global route -0.513 ns at six threads,
  -0.457 ns at eight, with rel-1's flow); results repeat byte for byte at a fixed count.
- The size: the requirements estimate about 31,000 cells; the design measures 63,046 without
  buffers at `LANES` = 2, twice the estimate, from the scan's product trees and the sequencer with
  its register file (`runs/synth_cells.rst`). The locked `cells` figure, 62,000, is a ceiling of
  twice the estimate that synthesis may exceed by half (93,000); sign-off's `size` check passes.

## Release 1.0

Release 1.0 is commit fc16b23 (RTL r11), built in run rel-2 (`runs/release.rst`) by one command
from a clean clone, with `build/` empty and the checkout unchanged during the run: `make release
BACKEND_THREADS=8 SIGNOFF_ARGS=--record`, 6 hours 26 minutes, a peak of 10.0 GB. Both revisions
gave SIGNOFF PASS (`runs/rel-2_signoff.txt`, `runs/rel-2_eco_signoff.txt`) and every project check
passed. Its load and result ports take and offer beats while the logic behind them is in reset,
which release 1.1 mends. Its figures stand beside release 1.1's in the table below.

## State

The RTL is complete at full size. It was frozen at commit d2d5c1d (`doc/plan.rst`, RTL freeze,
with the outline it gives). Revision r9 followed to hold registers at their true widths, for
sign-off's RTL comparison (`runs/rtl_compare.rst`), and revision r10 made the sequencer's fault
test read a multiplier after its clamp at 0, as the specification does, on a failing case
(`runs/rtl_r10.rst`). Revision r11, the design of release 1.0, builds the lane operations of a
drop's carry sweep after the first pipeline stage, which takes the sequencer's recurrence control
off the placed critical path, with no added cycle (`runs/rtl_r11.rst`). Its merge was written a
second time (commit 47e4186) because Icarus did not compile the first form; the two forms are
proved equal. Revision r12, the design of this commit and of release 1.1, clears the port registers
one synchronizer stage ahead of the logic behind them (`runs/reset_ports.rst`). On r12 the
testbench passes all twelve runs, coverage and mutants pass their bars with the same four
survivors, and the four-state simulation passes. `signoff/pending` is empty.

Earlier layouts:

- Run rel-2, release 1.0 (RTL r11, fc16b23): `make release` as one command on a clean clone,
  **SIGNOFF PASS** for both revisions (`runs/release.rst`).
- Run r11-6, `make signoff` of commit 6c928ef in a clean clone: **SIGNOFF PASS** (30 checks,
  `runs/r11-6_signoff.txt`); its databases equal r11-5's byte for byte. The ECO revision on it
  (run eco-2, `runs/eco_revision.rst`) gave **SIGNOFF PASS** (`runs/eco-2_signoff.txt`,
  `runs/eco-2_rejudged_signoff.txt`).
- Run r11-5, `make signoff` of RTL r11 in a clean clone: every check but `record`, then
  **SIGNOFF PASS** against its own figures (`runs/r11_signoff.rst`).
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
| Add-constraint iteration, n = 32, m = 96 | at most 6,000 cycles | 5,169 cycles | bench `test=workload`, sign-off of r12c and rel-2 |
| Givens recurrence, one rotation to the next | at most 40 cycles | 38 cycles, every record of every run held to 40 | bench, sign-off of r12c and rel-2 |
| Results against the model, bit for bit | every case | every case | bench, RTL r10, r11 and r12 |
| Bench time, twelve runs | 40 s | **42.7 s** in r12c's sign-off (sign-off's `rtl_simulation_s`), missed, and 46.5 s in a bench-only run after it; release 1.0's RTL took 50.9 s in a bench-only run beside it, so the simulator ran slower on this machine that day (r11-5 read 18.5 s, r9 17.5 to 24.0 s; `runs/bench_time.rst`, `runs/r12.rst`) | sign-off of r12c, `--only lock,design,bench -j 4` on r12 and on fc16b23 |
| Line and branch coverage | 90% | 98.0% lines, 97.5% branches | sign-off of r12c; the same on 47e4186 (RTL r11) |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 90% (18 of 20) | sign-off of r12c; the same on 47e4186 |
| Cells at synthesis, without ABC buffers | about 31,000 estimated; 62,000 ceiling, 93,000 allowed | RTL r12: 63,046 in the floorplan report, 63,044 by sign-off's count, twice the estimate because of the scan's product trees and the sequencer with its register file (`runs/synth_cells.rst`); RTL r11: 63,094; r10: 62,816 | runs r12, r12c, r11-4, r11-5, r10-1 |
| Start utilization, core less keep-out | 52% | 52.02% (47.57% over the whole core); RTL r11 51.92% | runs r12c, r11-4 |
| Outline, long side east-west | about 1.6:1 | 2,736.48 x 1,712.34 um (1.598:1), frozen | runs r12c, r11-4 |
| Placed setup slack, slow corner, before routing | at least -0.43 ns | RTL r12: **-0.570 ns** (TNS -5.4 ns), missed, with the scan's registers held, -1.971 ns without (`runs/r12.rst`); RTL r11: -0.311 ns (TNS -2.6 ns) on 47e4186; r11's first form -0.275 ns (r11-3, repeated byte for byte by CI); RTL r10: -0.722, -0.699, -0.967 ns | trial scan-B, run r12, runs r11-4, r11-3, r10-1 to r10-3 |
| Setup slack after the clock tree, slow corner | | -0.106 ns (TNS -0.318 ns); rel-2 -0.225 ns; r11-5 -0.611 ns; r10-1 -2.558 ns (a rebuffer chain) | runs r12c, rel-2, r11-5, r10-1 |
| Setup at global route after repair | at least -0.43 ns to start detailed routing | **-0.726 ns** (TNS -8.678 ns, 0 overflow), missed and routed on request; release 1.0 (rel-2) -0.813 ns; with the layer-fitted estimate (not in the flow) -0.185 ns on RTL r11, the routed layout then extracting at -0.331 ns (`runs/route_gate.rst`); r11-5 -2.968 ns (a rebuffer chain); r10-1 -1.210 ns | runs r12c, rel-2, fit-1, r11-5, r10-1 |
| Setup at 115 MHz, routed and extracted, slow corner | 0 ns | +0.049 ns; rel-2 +0.180 ns; rel-1 +0.149 ns; r11-5 +0.491 ns; r10-1 +0.002 ns | sign-off of r12c, rel-2, rel-1, r11-5, r10-1 |
| Hold, routed and extracted, fast corner | 0 ns | +0.050 ns (both modes); rel-2 +0.050 ns; rel-1 +0.052 ns | sign-off of r12c, rel-2, rel-1 |
| Slew, capacitance and fanout limits | 0 pins over | 0 at every corner; the closest SRAM input, H's A_ADDR[4], 0.499 ns against 0.595 ns at slow (16.2% margin); rel-2: C2's A_DIN[17] 0.500 ns | sign-off of r12c, rel-2 |
| Clock slew at register pins, typical | 150 ps | 84.1 ps; rel-2 90.1 ps; rel-1 101.8 ps | sign-off of r12c, rel-2, rel-1 |
| Port-register skew, slow | 0.5 ns | 0.408 ns (`clk`), 0.070 ns (`s_axi_aclk`); rel-2 0.330 ns, 0.053 ns | sign-off of r12c, rel-2 |
| Routing, DRC markers from the router, antenna | 0 | 0, 0, 0 nets | sign-off of r12c, rel-2 |
| Static IR drop per rail | 3% | 0.115% VDD, 0.112% VSS; rel-2 0.131%, 0.118% | sign-off of r12c, rel-2 |
| DRC, KLayout deck | 0 | 0 (862 rules; density not checked by sign-off) | sign-off of r12c, rel-2 |
| LVS | clean | clean (239,010 instances, 87,033 nets, 265 ports); rel-2 clean | sign-off of r12c, rel-2 |
| Power on the workload, typical | | 86.86 mW; rel-2 86.48 mW | sign-off of r12c, rel-2 |
| Scan shift through every chain | every bit | every bit of all eight chains (7,474 flops), `SCAN PASS`, both revisions; rel-2 the same (7,473 flops) | `scripts/scan_shift_sim.sh` in runs r12c, rel-2 |
| Four-state simulation, control outputs after reset | none unknown | `XPROP PASS 187 cycles checked` | `scripts/xprop_sim.sh` in runs r12c, rel-2 |
| ECO revision: setup at slow with the ECO's budgets, routed and extracted | 0 ns | +0.077 ns (load inputs +0.950 ns, `ld_ready` +2.607 ns, result outputs +1.286 ns in the ECO stage's extraction); rel-2 +0.180 ns | sign-off and ECO stage report of r12c (`runs/r12.rst`), rel-2 |
| ECO revision: hold at fast | 0 ns | +0.050 ns; rel-2 +0.050 ns | sign-off of r12c, rel-2 |
| ECO revision: cells added, removed, resized or moved | under 3% | 0.189% (31 added, 1 resized, 67 port cells moved and sized up, of 87,886); rel-2 0.224% | sign-off's `frozen` and `goals` on r12c, rel-2 |
| ECO revision: clock tree, logic, other pins, outline, TopVia1 and TopMetal1, macros, supply straps | unchanged | unchanged (`frozen` passes 9 of 9 items, 67 load pins excepted; `check_eco_frozen: PASS`) | sign-off and `scripts/check_eco_frozen.tcl` on r12c |
| ECO revision: load pins on the south edge east of the keep-out, in the written order | | 67 pins from 800.16 um to 997.92 um, in order (`check_eco_pins: PASS`) | `scripts/check_eco_pins.tcl` on r12c, rel-2 |
| ECO revision: DRC, LVS, antenna, IR | 0, clean, 0, 3% | 0, clean, 0, 0.115% | sign-off of r12c |
| ECO revision: scan shift through every chain | every bit | every bit, `SCAN PASS` | `scripts/scan_shift_sim.sh` on r12c, rel-2 |
| `make signoff` from a clean checkout | SIGNOFF PASS | r12c: base `SIGNOFF PASS` (29 checks, `--record`), ECO revision `SIGNOFF PASS` (30 passed, `--record`), every project check passing, views of both revisions written and compared, but built in steps over two days and not by one command from a clean checkout; rel-2: `make release` as one command (6 h 26 min, 10.0 GB peak), the same verdicts | run r12c (`runs/r12.rst`), run rel-2 (`runs/release.rst`) |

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
guides (`runs/eco_base.rst`, `runs/r9_route.rst`), in up to two rounds, leaving to the clock ECO a
setup miss that ends only at registers that it clocks later (`runs/r12.rst`), `make antenna` adds diodes where a gate is over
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
