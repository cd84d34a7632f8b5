Run r11-3: make signoff of RTL r11 in its first form
====================================================

Run r11-3 was ``make signoff`` on a clean checkout of 280e40c (RTL r11 as first written, with the
floorplan fix of b77fff9), eight threads on eight cores, started 15:59. Setup is at the slow corner
in the functional mode, hold at slow and fast with ``scan_en`` free. Figures are from each stage's
report in ``build/flow/reports``.

.. list-table::
   :header-rows: 1

   * - Stage
     - r11-3
     - r10-1, for comparison
   * - placement
     - -0.275 ns, TNS -3.2 ns, 755 s
     - -0.722 ns, TNS -13.8 ns
   * - clock tree, after repair
     - -0.043 ns; hold +0.210 / +0.050 ns; 345 s
     - -2.558 ns
   * - global route, after repair
     - -0.578 ns, TNS -4.1 ns, hold fast -0.015 ns, 0 overflow
     - -1.210 ns, TNS -46.7 ns
   * - detailed route
     - 2,990 s, 0 violations, 1 antenna net
     - 3,084 s, 0, 0
   * - ECO round 1, extracted before repair
     - -1.680 ns, TNS -23.2 ns, 51 pins over the slew limit, 17 chained rebuffer cells removed
     - -1.266 ns
   * - ECO round 1, estimate after repair
     - +0.065 ns, hold fast +0.050 ns; 6,286 cells changed, 3,075 nets
     - -0.408 ns
   * - ECO round 1 routed, extracted
     - -0.244 ns, TNS -0.630 ns, hold fast +0.057 ns, 1 pin over its capacitance limit; 3,531 s
     - -0.323 ns
   * - ECO round 2, estimate
     - +0.131 ns after setup repair (469 cells, 153 nets), but 49 pins over the slew limit after
       its electrical repair, where the round began with none
     - -0.223 ns
   * - ECO round 2 routed, extracted
     - -0.197 ns, TNS -0.539 ns, hold fast +0.059 ns, 1 pin over the slew limit; 0 violations
     - -0.232 ns
   * - antenna stage
     - 0 nets; 107 s
     - 0 nets
   * - clock ECO
     - 4 leaf buffers, 5 ``rec_carried`` registers clocked later by 1 to 3 buffers, 135 nets
       routed again; the incremental global route ended with congestion (GRT-0115); the first
       detailed route ended with 0 violations and 1 antenna net, and the detailed route after its
       diode stopped: ``[ERROR DRT-0352] Input route guides are congested``; 483 s
     - +0.002 ns

On the first round's extracted database the worst paths were slew-bound: electrical repair alone
took setup from -1.680 to +0.065 ns by the estimate. The second round's 49 slew pins after its
electrical repair are counted against the stage's own bar of 1.0 ns, which the stage sets just
before that repair (``flow/eco.tcl``); the lines before it count against the kit's limit of
2.507 ns. So they are not pins that the repair made worse. The routed, extracted database after
round 2 has 1 pin over the kit's limit.

Four-state simulation
---------------------

The project's checks that need no routed database were run by hand in r11-3's checkout, on cores
that the flow did not use, while the flow routed: the floorplan check (``check_floorplan: all
passed``), the clock trees (``CLOCKS PASS``), the power sources (no difference) and the four-state
simulation, which failed to compile (``XPROP FAIL the RTL does not compile in Icarus``). The
merge was written again in commit 47e4186 (``rtl_r11.rst``). That commit's netlist differs from
280e40c's, so r11-3 is not a build of the design now in the repository.

Where the run ended
-------------------

``make signoff`` stopped with status 2 at the clock ECO, so r11-3 has no hold ECO, no GDS and no
sign-off verdict. The later clocks were placed on the five ``rec_carried`` registers that ended
the -0.197 ns miss, each with 3.5 ns or more of slack on its own paths::

   clock_eco: register u_core.u_seq.rec_carried\[18\]$_DFFE_PN0P_ misses setup by 0.197 ns; its own paths have 3.588 ns; clock delayed by 3 buffers
   clock_eco: leaf buffers added 4, leaf buffers moved up 0, registers clocked later 5, nets routed again 135
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR DRT-0352] Input route guides are congested.

The stage was run again on the same database up to the end of its global route, with
``-congestion_report_file`` added in a scratch copy of the script. It gave the same registers and
buffers and GRT-0115 again; legalizing the added cells moved cells by up to 26.5 um (471 um in
all). The report option wrote no file.

Clock ECO trials on r11-3's database
------------------------------------

Three further trials on r11-3's ``5_3_antenna.odb`` and its extraction, each in a scratch folder
with six threads (cores 8 to 13), from scratch copies of the stage that end after the global
route and list every guide the router marks congested:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the stage of commit ad4a79d
     - Nets routed again
     - Global route
   * - A
     - none
     - 135
     - GRT-0115; 0 guides marked congested
   * - B
     - the route stage's layers and capacity adjustments (0.5, 0.25, 0.1, 0.1) set before the
       incremental route, and every cell but the new ones locked while they are legalized
     - 24
     - no congestion; new cells moved by up to 22.7 um

Trial A shows that the guides handed to the first detailed route carry no congestion mark, which
is why that route ran and ended clean; the marks come with the diode's incremental route after it.
The stage sets neither the route stage's adjustments nor any lock, so its incremental route works
on another capacity model than the one that routed the database, and its legalizer moved 135
nets' cells. Commit 1217073 puts both changes of trial B into the clock ECO and the hold ECO
(``flow/eco_common.tcl``, ``incremental_route_settings`` and ``legalize_new_cells``).

Trial C ran the committed clock ECO and then the hold ECO of 1217073 to their ends on the same
database (``/usr/bin/time``: 480 s, 6.2 GB and 481 s, 6.5 GB)::

   clock_eco: leaf buffers added 4, leaf buffers moved up 0, registers clocked later 5, nets routed again 24
   clock_eco: 0 route violations, 0 antenna nets
   eco: clock eco, extracted   setup slow  -0.002 ns TNS    -0.002 ns, hold slow   0.195 ns, hold fast   0.033 ns, slew pins 1, cap pins 0
   clock_eco: clock eco, extracted   register clock slew worst 0.139 ns, 0 over 0.15 ns; port registers 218, mean 3.158 ns, worst off 0.294 ns
   hold_eco: nets routed again 2
   hold_eco: 0 route violations, 0 antenna nets
   eco: hold eco, extracted    setup slow  -0.002 ns TNS    -0.002 ns, hold slow   0.204 ns, hold fast   0.057 ns, slew pins 1, cap pins 0

So on r11-3's database the clock ECO took setup from -0.197 to -0.002 ns and every register's clock
slew under 0.15 ns, and the hold ECO took hold at fast from +0.033 to +0.057 ns. No antenna round
ran in trial C, so the path that failed in r11-3 (a diode and a further detailed route) was not
exercised. Trial C is of r11's first form, not of the design in the repository; the run of
``make signoff`` on 1217073 is recorded on its own.

Sign-off of trial C, and trials D and E
---------------------------------------

``signoff run signoff/oolong_qp.toml -D layout=trialC -j 7`` in r11-3's checkout (280e40c, whose
netlist the layout is built from) judged trial C's finished layout. Two checks failed, both on
figures that the flow's own report gave as well::

   FAIL  electrical   17 of 19 items passed, 386 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_v.u_macro/A_DIN[23] 0.7109 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core.u_v.u_macro/A_DIN[23] 0.7109 ns (at most 0.5952)
   FAIL  slack        38 of 39 items passed, 454 s
           fail setup/func/slow_1p08V_125C: -0.002467 ns (at least 0), u_core.u_divsqrt.result[30]$_DFFE_PP_/Q to u_core.u_seq.rec_carried[10]$_DFFE_PN0P_/D; 1 of 15551 endpoints miss, by 0.002467 ns in all

The setup miss ends on ``rec_carried[10]``, a neighbour of the five registers that the clock ECO
delayed, which had no miss when the stage chose its registers. The slew pin is driven by an
``sg13g2_o21ai_1`` (a gate with one drive strength) over 60 um of wire and a diode; it has been over
the pin's limit since the ECO's second round, which repairs a changed net on its placement
estimate. In a scratch session on trial C's database, ``repair_design -slew_margin 15
-cap_margin 15`` on the extracted wires buffered it (8 buffers on 5 nets in all).

Two changes follow, each tried on r11-3's database:

- Trial D: the clock ECO also delays registers within 0.05 ns of a miss, the setup margin of the
  ECO's repair. It delayed seven registers (``rec_carried[10]`` at 0.000 ns and ``rec_carried[17]``
  at +0.025 ns with one buffer each), routed 27 nets again, and its extraction read setup
  **+0.063 ns**, hold fast +0.031 ns, every register clock under 0.15 ns, port registers at most
  0.411 ns off the mean; the hold ECO of 1217073 then gave hold fast +0.057 ns, setup +0.063 ns,
  1 slew pin (718 s and 767 s on four threads).
- Trial E: the hold ECO runs ``repair_design`` on the extracted wires before hold, on trial D's
  clock ECO database. It mended the slew pin, but it also split three nets that it reads as over
  the fanout limit of 8 because it counts their diodes as loads (sign-off does not, and passed
  fanout on trial C), 8 buffers on 5 nets in all. The incremental global route of its 15 changed
  nets ended congested (GRT-0115), the detailed route ended with 3 shorts, and the route after a
  diode stopped on DRT-0352. Not kept.
- Trial F: the hold ECO gives each net with a pin over its slew or capacitance limit one
  ``sg13g2_buf_4`` beside its driver, which then drives every load, and nothing else. On trial D's
  database it buffered the one net (``holdeco_elec_buf_0`` beside ``_214953_``), routed 4 nets
  again, and ended with 0 route violations and 0 antenna nets; extracted: setup **+0.063 ns**, hold
  slow +0.206 ns, hold fast **+0.057 ns**, 0 slew pins, 0 capacitance pins (654 s, 6.8 GB).

Trial G tested the reading of DRT-0352 on trial D's database in a scratch session: one guide of
one net written again with its congestion mark set made ``detailed_route`` stop at once with
DRT-0352 after reading 100,000 guides; after ``unmark_congested_guides`` (``flow/eco_antenna.tcl``)
wrote it again unmarked, ``detailed_route`` read all 700,000 guides and went on to its guide and
pin queries, where the session, on one shared core, reached its own 25-minute time limit before
routing. So the mark alone stops the router, and the clock and hold ECOs now write
the marked guides again unmarked after each diode round, with their places logged. What the router
then cannot mend stays as a marker in the stage's DRC report and in sign-off's routing check.

Trial F was finished (``flow/finish.tcl``) and judged like trial C, in r11-3's checkout
(``/usr/bin/time``: 62 min, 7.1 GB, seven jobs)::

   PASS  electrical   19 of 19 items passed, 424 s
   PASS  slack        39 of 39 items passed, 432 s
   PASS  drc          3 of 3 items passed, 3729 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 4818, recorded as 4810 (within 0.02)
   SIGNOFF FAIL oolong_qp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed; ``record`` compares with the figures of r10-1, another design,
and fails on the count of endpoints under timing exceptions. Setup at sign-off was +0.063 ns and
hold +0.057 ns. Trial F is r11's first form built by scratch copies of the stages of 0656285 on
r11-3's routed database, not a ``make signoff``.
