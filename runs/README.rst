Runs
====

Every run that decided something is listed here, failed ones too. The RTL was still landing, so
some runs took the working tree between two commits; those are named by the time of synthesis. Timing is setup at the slow corner
in the functional mode (``scan_en`` and ``test_mode`` at 0) with 5% OCV, 260 ps uncertainty and ideal
clocks. Hold is not judged before the clock tree. Overflow is the global-route estimate read at
placement. Area is the placed design area, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - dev-1
     - development netlist, 28,500 cells, nine wrappers
     - pdn (PDN-0179)
     -
     -
     -
     -
     -
     -
     - pdn_channels.rst
   * - dev-2
     - same
     - scan (GPL-0305)
     -
     -
     -
     -
     -
     -
     - load_fence.rst
   * - dev-3
     - same
     - place
     - -3.61
     - -730.5
     - not run
     - not run
     - not run
     - 1,772,656
     -
   * - rtl-1
     - RTL working tree at 21:24, after 3e78b09
     - synth (``check -assert``)
     -
     -
     -
     -
     -
     -
     - synth_memory.rst
   * - rtl-2
     - RTL working tree at 21:26, after 3e78b09
     - place
     - -14.95
     - -10,585.9
     - not run
     - not run
     - not run
     - not kept
     -
   * - rtl-3
     - RTL f8158a8
     - place
     - -15.18
     - -8,303.4
     - not run
     - not run
     - not run
     - 2,170,436
     -
   * - rtl-4
     - RTL working tree at 21:53, after f8158a8
     - place, congestion
     - -10.83
     - -7,702.9
     - not run
     - 74
     - not run
     - 2,194,257
     - place_rtl.rst
   * - rtl-5
     - RTL working tree at 22:29, after a423627
     - place, congestion (density 0.55)
     - -12.47
     - -6,963.2
     - not run
     - 596
     - not run
     - 2,193,708
     - place_settings.rst
   * - rtl-5-td
     - same
     - scan (timing-driven, no change)
     -
     -
     -
     -
     -
     -
     - place_settings.rst
   * - rtl-5-d65
     - same
     - place, congestion (density 0.65)
     - -11.17
     - -5,517.1
     - not run
     - 11
     - not run
     - 2,189,665
     - place_settings.rst
   * - rtl-5-rt
     - same
     - place (density 0.55, setup repair)
     - -4.39
     - -1,436.6
     - not run
     - not run
     - not run
     - 2,205,637
     - place_settings.rst
   * - rtl-5-d65-rt
     - same
     - place (density 0.65, setup repair)
     - -3.45
     - -1,169.7
     - not run
     - not run
     - not run
     - 2,201,660
     - place_settings.rst
   * - rtl-6
     - RTL 6598166
     - place, congestion (density 0.65, setup repair)
     - -4.78
     - -1,084.4
     - not run
     - 0
     - not run
     - 2,311,836
     - place_chains.rst
   * - rtl-6-chains
     - same
     - place (rebuffer chains removed, sizing pass)
     - -2.00
     - -249.9
     - not run
     - not run
     - not run
     - 2,309,760
     - place_chains.rst
   * - rtl-6b
     - RTL 6598166
     - place, congestion (current flow)
     - -1.86
     - -244.8
     - not run
     - 0
     - not run
     - 2,309,463
     - place_chains.rst
   * - rtl-4-cts
     - same as rtl-4
     - cts
     - -2.89
     - -3,791.7
     - +0.13 / +0.05
     - not run
     - not run
     - 2,293,670
     - cts_sram_clock.rst
   * - rtl-4-grt
     - same as rtl-4
     - global route (adjustments 0.65, 0.5, 0.15)
     - -13.96
     - -4,347.7
     - -2.48 / -2.15
     - 800
     - not run
     - not kept
     - route_layers.rst
   * - rtl-4-route
     - same as rtl-4
     - GDS, no repair after the tree (adjustments 0.5, 0.25, 0.1)
     - -3.79
     - -4,271.0
     - -0.29 / -0.49
     - 0
     - 0
     - 2,293,670
     - route_layers.rst
   * - rtl-4-signoff
     - same as rtl-4
     - sign-off, FAIL
     - -7.34
     - -3,846
     - -0.13 / -0.23
     - 0
     - 0
     - 2,293,670
     - signoff_first_route.rst
   * - rtl-6b-cts
     - same as rtl-6b
     - cts (fanout split, obstruction-aware)
     - -2.12
     - -428.5
     - +0.05 / +0.05
     - not run
     - not run
     - 2,400,430
     - cts_sram_clock.rst
   * - rtl-6c
     - RTL 804c36f, flow 22d91ae (tie cell per load, macro diodes)
     - cts, global route; stopped in repair
     - -3.42
     - -5,613.8
     - -0.36 / -0.54
     - 0
     - not run
     - not measured
     - place_retimed.rst
   * - rtl-7a
     - RTL 0abfdbd (sequencer retimed)
     - place
     - -0.435
     - -8.8
     - not run
     - not run
     - not run
     - 2,372,754
     - place_retimed.rst
   * - rtl-7b
     - RTL 03eb16d (units retimed, drop-sweep lead)
     - place
     - -1.105
     - -46.7
     - not run
     - not run
     - not run
     - not measured
     - place_retimed.rst
   * - rtl-7b-cts
     - same as rtl-7b
     - cts
     - -1.175
     - -12.4
     - +0.06 / +0.05
     - not run
     - not run
     - not measured
     - place_retimed.rst
   * - rtl-7b-grt
     - same as rtl-7b
     - global route; stopped
     - -13.31
     - -822.3
     - -2.01 / -1.83
     - 2,897
     - not run
     - not measured
     - place_retimed.rst
   * - rtl-7c
     - RTL ad5b701, two repair rounds
     - place
     - -0.583
     - -3.4
     - not run
     - not run
     - not run
     - not measured
     - place_retimed.rst
   * - rtl-8
     - RTL d2d5c1d (frozen), flow 44ec022, six threads
     - place
     - -0.255
     - -1.2
     - not run
     - not run
     - not run
     - 2,397,432
     - signoff_base.rst
   * - rtl-8-cts
     - same as rtl-8
     - cts
     - -0.195
     - -0.2
     - +0.161 / +0.048
     - not run
     - not run
     - 2,489,997
     - signoff_base.rst
   * - rtl-8-grt
     - same as rtl-8
     - global route, repaired; routed on request
     - -0.467
     - -0.6
     - +0.140 / -0.084
     - 0
     - not run
     - not measured
     - signoff_base.rst
   * - rtl-8-signoff
     - same as rtl-8, routed and extracted
     - sign-off
     - -3.684
     - -423.6
     - -0.074 at fast
     - 0
     - 0
     - not measured
     - signoff_base.rst
   * - rtl-8-eco-a
     - rtl-8's routed database, ECO stage, changed and pin nets routed again
     - ECO route (DRT-1010)
     - -3.684 before
     - -440.5 before
     - -0.153 at fast before
     -
     -
     -
     - eco_base.rst
   * - rtl-8-eco-b
     - same, 2,276 jogged nets taken up as well
     - ECO route stopped (843,327 violations in the first pass)
     -
     -
     -
     -
     -
     -
     - eco_base.rst
   * - rtl-8-eco
     - same, every wire routed again
     - sign-off without drc
     - -1.309
     - -22.8
     - -0.028 at fast
     - 0
     - router 0; deck not finished
     - 2,516,607
     - eco_base.rst
   * - cal-1
     - RTL d2d5c1d, flow 5d5246b with calibrated wires
     - route, extracted
     - -1.078
     - -11.3
     - -0.018 at fast
     - 0
     - 3
     - not measured
     - wire_calibration.rst
   * - cal-1-eco
     - cal-1's routed database, ECO stage, every wire routed again (commit e0f5d75)
     - sign-off
     - -0.915
     - -16.0
     - -0.043 at fast
     - 0
     - 0
     - 2,539,184
     - wire_calibration.rst
   * - r9-synth
     - RTL revision r9, synthesis and scan stage only
     - scan (sign-off ``rtl`` check on the scan-stage database)
     -
     -
     -
     -
     -
     -
     - rtl_compare.rst
   * - r9-1
     - RTL r9, commit f4bc823, clean checkout (``make final``)
     - global route (stopped at the gate)
     - -0.659
     -
     - not read
     - 0
     - not run
     - 2,507,006 at the clock tree
     - this table (place -0.233 ns, TNS -2.0; cts -0.246 ns, TNS -0.7)
   * - r9-2
     - RTL r9, clean checkout of 4849601, ECO stages of 5c643be (``make final``, routed on request)
     - sign-off (antenna and clocks open)
     - +0.333 (-1.388 at global route)
     - 0
     - +0.023 at fast
     - 0
     - 0
     - 2,560,157
     - r9_route.rst
   * - r9-2a
     - r9-2's routed database, antenna stage (commit 3b3ea15)
     - sign-off (clocks open)
     - +0.330
     - 0
     - +0.023 at fast
     - 0
     - 0
     - 2,560,173
     - r9_route.rst
   * - r9-2c
     - r9-2a's database, clock and hold ECO stages (commit 0463de7)
     - sign-off, ``SIGNOFF PASS`` (r9-2c_signoff.txt)
     - +0.277
     - 0
     - +0.017 at fast
     - 0
     - 0
     - 2,560,576
     - r9_route.rst
   * - r9-3
     - RTL r9, clean checkout of 848ea06, ``make signoff`` end to end
     - sign-off: every check but ``record`` (figures of r9-2c); ``SIGNOFF PASS`` once judged again
       against its own figures
     - +0.094 (-1.363 at global route)
     - 0
     - +0.052 at fast
     - 0
     - 0
     - 2,557,912
     - r10_route.rst
   * - r10-1
     - RTL r10, clean checkout of 8741c8f to the ECO's first round, then the second ECO round and
       the clock ECO of commits fd0ee71 and 53c0831 (``make signoff`` in the same checkout)
     - sign-off: every check but ``record`` (figures of r9-2c)
     - +0.002 (-1.210 at global route)
     - 0
     - +0.041 at fast
     - 0
     - 0
     - 2,562,403
     - r10_route.rst
   * - r11-1
     - RTL r11, working tree of the commit that adds rtl_r11.rst, six threads
     - place
     - -0.181
     - -2.7
     - not judged
     - not run
     - not run
     - 2,419,200
     - rtl_r11.rst
   * - r11-2
     - RTL r11, clean clone of 542701e, ``make -j2 ci`` at six threads
     - place, every CI step passed
     - -0.177
     - -3.3
     - not judged
     - not run
     - not run
     - 2,419,011
     - rtl_r11.rst
   * - r10-2
     - RTL r10, clean checkout of 29d2222, ``make signoff``
     - placement, stopped (the floorplan did not repeat r10-1's)
     - -0.699
     - -10.2
     - not judged
     - not run
     - not run
     -
     - r10_repeat.rst
   * - r10-3
     - RTL r10 with the repeatable floorplan, clean checkout of b77fff9, ``make signoff``
     - clock tree, stopped for RTL r11
     - -0.967
     - -19.7
     - not judged
     - not run
     - not run
     -
     - r10_repeat.rst
   * - r11-3
     - RTL r11 in its first form, clean checkout of 280e40c, ``make signoff``
     - clock ECO, stopped by DRT-0352 (congested guides)
     - -0.197 (ECO round 2, extracted; -0.578 at global route)
     - -0.539
     - +0.059 at fast
     - 0
     - 0
     -
     - r11_route.rst
   * - r11-4
     - RTL r11 as committed in 47e4186 (merge written for Icarus), working tree, ``make place``
     - place
     - -0.311
     - -2.6
     - not judged
     - not run
     - not run
     -
     - rtl_r11.rst
   * - r11-3 trials C to F
     - r11-3's routed database (280e40c), the clock and hold ECOs of 1217073 and 0656285 in
       scratch folders
     - GDS (trials C and F), sign-off
     - C: -0.002; F: +0.063 (sign-off)
     - C: -0.002; F: 0
     - C: +0.057; F: +0.057 at fast
     - 0
     - 0
     -
     - r11_route.rst
   * - r11-5
     - RTL r11 (47e4186), clean clone of 1217073 brought to 0656285 during the first ECO round,
       ``make signoff``
     - sign-off
     - +0.491 (extracted; -2.968 at global route)
     - 0
     - +0.053 at fast
     - 0
     - 0
     -
     - r11_signoff.rst
   * - r11-6
     - RTL r11, clean clone of 6c928ef, ``make signoff``; ``5_5_hold.odb`` equal byte for byte to
       r11-5's
     - sign-off
     - +0.491 (extracted)
     - 0
     - +0.053 at fast
     - 0
     - 0
     -
     - r11_signoff.rst
   * - eco-1
     - ECO revision on r11-5's database, scratch folders, six threads
     - sign-off (all but ``record``)
     - +0.456 (extracted)
     - 0
     - +0.053 at fast
     - 0
     - 0
     -
     - eco_revision.rst
   * - eco-2
     - ECO revision of b598807 on r11-6's database, ``make eco-revision``, eight threads; database
       equal byte for byte to eco-1's
     - sign-off with ``--record``, then judged again: SIGNOFF PASS
     - +0.456 (extracted)
     - 0
     - +0.053 at fast
     - 0
     - 0
     -
     - eco_revision.rst
   * - grtA, grtB, grtC
     - RTL r11, r11-6's placement; clock tree with the rebuffer chains removed (trial ctsA,
       -0.225 ns), then three forms of the global route's repair, six or eight threads
     - global route
     - -0.592, -0.513, -0.512
     - -2.8, -2.8, -2.6
     - -0.242 at fast
     - 0
     -
     -
     - route_gate.rst
   * - r11-7
     - RTL r11, clean clone of d561599, eight threads; ``make final`` with ``ROUTE_ANYWAY``, then
       both sign-offs with ``--record``
     - GDS in 2 h 55 min (global route -0.457 ns, routed on request)
     - +0.149 (flow's extraction)
     - 0
     - +0.051 at fast
     - 0
     - 0
     -
     - route_gate.rst
   * - rT
     - r11-7's ``4_cts.odb``, global route repaired to 1.0 ns transitions, six threads
     - first ECO round
     - -0.813 at global route, +0.180 routed and extracted
     -
     - +0.017 at fast before the ECO
     - 0
     - 0
     -
     - route_gate.rst
   * - c2
     - release run's ``3_place.odb``, C2's clock tap at the aim (0.80 ns ahead, not 2.35), six threads
     - global route (stopped at the gate)
     - -0.192 after the tree, -0.646 at global route
     - -3.2
     - -0.040 at fast
     - 0
     -
     -
     - route_gate.rst
   * - rel-1
     - f47aed1 (RTL r11), clean clone, ``make release`` to the base's GDS, the rest by hand
     - sign-off of both revisions (the ECO's from a second start)
     - -0.457 at global route, +0.149 signed off
     - -1.853 at global route, 0 signed off
     - +0.052 at fast
     - 0
     - 0
     -
     - release.rst
   * - rP
     - rel-1's ``4_cts.odb``, 1.0 ns slew bound at global route, ECO rounds only on a miss, eight
       threads
     - sign-off of both revisions, every check but ``record``
     - -0.813 at global route, +0.180 extracted before any ECO, +0.180 at sign-off
     - -7.133 at global route, 0 signed off
     - +0.050 at fast
     - 0
     - 0
     -
     - route_gate.rst
   * - rel-2
     - fc16b23 (RTL r11, the flow of trial rP), clean clone, ``make release`` as one command, eight
       threads
     - sign-off of both revisions, project checks, views of both revisions
     - -0.813 at global route, +0.180 signed off
     - -7.133 at global route, 0 signed off
     - +0.050 at fast
     - 0
     - 0
     -
     - release.rst
   * - gfit
     - rel-2's ``4_cts.odb``, global-route estimate fitted layer by layer (ac37994's flow), eight
       threads
     - global route (gate met; stopped once detailed routing began)
     - -0.185 at global route
     - -0.207 at global route
     - +0.015 at fast
     - 0
     -
     -
     - route_gate.rst
   * - fit-1
     - ac37994, clean clone, ``make signoff`` with ``--record``, eight threads
     - second ECO round (stopped before its routing; no GDS)
     - -0.185 at global route, -0.331 routed and extracted, -0.003 after the first ECO round
     - -0.207 at global route, -1.145 extracted
     - +0.015 at fast extracted
     - 0
     - 0 (router)
     -
     - route_gate.rst
   * - gslew
     - fit-1's ``4_cts.odb``, global route's electrical repair with a 15% margin, eight threads
     - first ECO round's judgement (no GDS)
     - -0.165 at global route, -0.261 routed and extracted
     - -0.165 at global route, -0.643 extracted
     - +0.013 at fast extracted
     - 0
     - 0 (router)
     -
     - route_gate.rst
   * - r12
     - 7aa03f0 (RTL r12), clean clone, ``make final``, ten threads
     - detailed route (stopped in its antenna pass); the first route attempt stopped at the
       incremental global route (GRT-0228), the second routed the whole layout again
     - -1.971 placed, -2.017 after the clock tree, -0.932 at global route after repair before
       GRT-0228, -2.404 after the fresh global route
     - -19.3 placed, -17.6 after the clock tree
     - +0.050 at fast after the clock tree
     -
     -
     -
     - r12.rst
   * - r12b
     - 7aa03f0, clean clone, six threads to placement
     - placement, stopped: same synthesis, floorplan and first repair round as r12
     - -1.880 after the first repair round
     -
     -
     -
     -
     -
     - r12.rst
   * - scan-A
     - r12's ``2_pdn.odb``, scan's digit registers held, five threads
     - placement
     - -0.959
     - -8.0
     -
     -
     -
     -
     - r12.rst
   * - scan-B
     - r12's ``2_pdn.odb``, digit and compare registers held (``flow/scan.tcl`` of ea2c39b)
     - placement
     - -0.570
     - -5.4
     -
     -
     -
     -
     - r12.rst
   * - r12c
     - ea2c39b, clean clone, scan-B's placement, twelve threads; from the second ECO round on
       286c48c, the ECO revision 9383c5e
     - sign-off of both revisions (SIGNOFF PASS), project checks, views of both revisions
       (release 1.1)
     - -0.106 after the clock tree, -0.726 at global route, -0.468 routed and extracted, -0.048
       after the first ECO round's whole route, +0.049 after the clock ECO; sign-off +0.049
     - -0.318 after the clock tree, -8.678 at global route, 0 at sign-off
     - +0.050 at fast (sign-off)
     - 0
     - 0 (router), 0 (KLayout deck)
     -
     - r12.rst

From the clock tree on, clocks are propagated, hold is given at the slow and fast corners, and the
route rows give the global-route estimate. The sign-off row is extracted, and its DRC column counts
the KLayout deck's markers (the router's own count was 0 too).

The development netlist had the contract's ports, the nine SRAM wrappers and placeholder logic. It
served only to bring up the stages before the RTL elaborated and is not part of the project.

The grid's widths and pitches and its static drop are derived in ``pdn.rst``. The placement picture
is ``place.png``.
