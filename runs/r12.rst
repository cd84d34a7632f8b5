Run r12: RTL r12 to GDS
=======================

Run r12 lays out RTL r12 (commit 7aa03f0, the port registers cleared one synchronizer stage ahead
of the logic behind them) in a clean clone, with ``build/`` a link to an empty scratch folder::

    ROUTE_ANYWAY=1 make final BACKEND_THREADS=10 FLOW_THREADS=10

It started at 01:55. The clone was brought to commit 5dfc615 after the first route attempt (below),
which changes only ``flow/route.tcl`` among the stages' inputs, and the route stage was started
again from the same ``4_cts.odb``.

Placement
---------

Synthesis gives 131,052 cells, 63,046 without ABC buffers (r11: 63,094), and the floorplan a start
utilization of 52.02% inside the frozen outline. ``1_synth.v`` and ``2_floorplan.odb`` equal
those of a second clone that ran at six threads (r12b), and that clone's placement read the same
-1.880 ns after its first repair round, so the thread count is not what moved the placement. r12b
was stopped there.

The placement reads -1.971 ns (TNS -19.3 ns, 26 endpoints) at slow in the functional mode, against
-0.311 ns for RTL r11. Every failing endpoint is one of the four ``took_copy`` registers of the
constraint scan, which take the result of the 51-bit compare of the two ratio entries. The
``entry1_old_sum`` registers that feed the compare are spread over x 1,176 to 2,184 um, and the
compare's reduction runs back and forth across them on one-fanout nets of 0.05 to 0.07 pF::

    _188959_/Y  xnor2_1  (1821,461)   slew 0.951  2.448 ns
    _188963_/Y  nand3_1  (2066,529)   slew 0.969  3.614 ns
    _188979_/Y  nor4_2   (1824,495)   slew 0.821  4.579 ns
    _189004_/Y  nand4_1  (2031,488)   slew 1.035  5.753 ns
    _189006_/Y  nor4_2   (1821,488)   slew 0.927  6.843 ns
    ...
    _189036_/Y  o21ai_1  (1163,760)   slew 1.217  9.696 ns   took_copy[2] D, slack -1.971 ns

The scan's registers show why the compare is long. The placer split the ratio datapath into a
u side and an r side about 700 um apart, with the product trees and the compare between them
(median x of each register group, from ``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - x, 10th percentile to 90th, um
     - Median x, y um
   * - ``held_u_digits``, ``entry2_u_digits``
     - 74, 70
     - 1,120 to 1,284
     - 1,169 and 1,180, 291 and 381
   * - ``held_r_digits``, ``entry2_r_digits``
     - 74, 70
     - 1,603 to 2,037
     - 1,885 and 1,782, 419 and 453
   * - ``entry1_old_sum``, ``entry1_new_sum``
     - 202, 202
     - 1,287 to 2,150
     - 1,747 and 1,841, 351 and 385
   * - ``took_copy`` [0] to [3]
     - 4
     - 1,129 to 1,585
     - [0], [1] at 1,129 and 1,144; [2], [3] at 1,585

Each ``took_copy`` drives the select of one quarter of the held entry, so two copies sit on the u
side and two on the r side, and the compare's result must reach both.

Global placement is wirelength-driven here. With ``-timing_driven`` the placer printed no
timing-driven step and wrote ``3_scan.odb`` byte for byte the same, and a weight of 4 set on the
2,918 nets of the ``took_copy`` fan-in cone (``dbNet::setWeight``) moved no instance. The placement
stage repairs by sizing and buffering only, so it cannot shorten these wires. The clock tree's repair, which buffers, left -2.017 ns (TNS -17.6 ns), hold +0.090 ns at
slow and +0.050 ns at fast, in 910 s.

Route stage, first attempt
--------------------------

Global route read -4.267 ns before repair (hold -0.902 ns at fast). The repair inserted 333
buffers on the scan's compare and reached -0.932 ns on 13 endpoints, all ``took_copy``; the hold
repair added 105 buffers. ``global_route -end_incremental`` then stopped the stage after 1,454 s::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (156, 105) usage=65535 limit=3400

A usage of 65,535 is a count that wrapped below zero when the incremental router took up the nets
that legalization had moved. The route stage now catches that error and routes the whole layout
again from scratch (commit 5dfc615).

The route stage ran again from the same ``4_cts.odb`` with that fallback. The incremental route
stopped again at the same place, the fresh global route read -2.404 ns (TNS -64.5 ns, 0 overflow;
hold -0.151 ns at fast), and detailed routing started on request. Its first pass ended with 0
violations after about 50 minutes, and the antenna round's second pass was still running at 04:47
when the run was stopped for the placement below. Run r12 has no routed database.

Placement with the scan's registers held
----------------------------------------

The placer ignores timing here, so the scan's ratio registers are now set down in one block in
the logic band east of H before global placement and held there, as the load registers and the C
write registers already are (``flow/scan.tcl``, commit ea2c39b). Two trials on r12's ``2_pdn.odb``,
each judged at the end of the placement stage (five threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Held
     - After repair round 1, round 2
     - Placed, slow, functional
     - Worst path
   * - none (run r12)
     -
     - -1.880, -1.875 ns
     - -1.971 ns, TNS -19.3 ns
     - ``entry1_old_sum`` to ``took_copy[2]``
   * - A
     - 148 u and r digit registers of the held and second entries, alternating, and the four
       ``took_copy``, at x 1,300 to 1,440 um from y = 640 um up
     - -1.410, -1.068 ns
     - -0.959 ns, TNS -8.0 ns
     - ``entry1_new_sum[44]`` to ``took_copy[0]``; the compare's 386 sum and carry registers
       still spread over x 1,164 to 1,960 um
   * - B
     - A, and the 386 ``entry1`` sum and carry registers ordered by bit at x 1,220 to 1,560 um
       from y = 636 um down
     - -0.636, -0.325 ns
     - -0.570 ns, TNS -5.4 ns
     - ``took_copy[1]`` to ``entry1_old_sum[72]``, through the product tree

Trial B is the committed stage: its ``3_scan.odb`` equals the one that ``flow/scan.tcl`` of
ea2c39b writes from the same ``2_pdn.odb``. It still misses the -0.43 ns target, now on the
product tree between the held block and the sums, with the lanes (-0.093 ns), the divider
(-0.144 ns) and the sequencer (-0.215 ns) behind it.

Run r12c
--------

Run r12c continues from trial B's placement in a clean clone of ea2c39b. ``1_synth.v``,
``2_floorplan.odb`` and ``2_pdn.odb`` are r12's, ``3_scan.odb`` and ``3_place.odb`` trial B's
(placed at five threads), copied into its empty build folder; the clock tree and the later stages
run in it at twelve threads from 04:48::

    ROUTE_ANYWAY=1 make final BACKEND_THREADS=12 FLOW_THREADS=10

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall
   * - clock tree, after repair
     - -0.106 ns (TNS -0.318 ns); hold +0.073 ns slow, +0.050 ns fast
     - 675 s
   * - global route
     - -4.008 ns before repair; -0.726 ns after it (TNS -8.678 ns, 0 overflow), hold -0.108 ns at
       fast; routed on request. The incremental route ended without GRT-0228.
     - route stage 6,937 s
   * - detailed route
     - 0 violations, 7,133,301 um; 57 antenna violations, so diodes and a second whole pass, 0
       violations and 0 antenna nets after it
     -
   * - ECO round 1, judged
     - routed and extracted -0.468 ns (TNS -1.076 ns), hold +0.062 ns slow and +0.007 ns fast, 4
       slew pins and 1 capacitance pin
     - 578 s
   * - ECO round 1, repaired
     - +0.074 ns, hold +0.073 ns slow and +0.051 ns fast, no slew or capacitance pin; 3,792 cells
       new, resized or moved and 1,556 nets changed
     -

The first ECO round therefore routes the whole layout again. That route was running when the
run was stopped at 07:10 so that this work could land, and run r12c has no GDS and no sign-off.
The scan's compare is no longer the worst path at the clock tree or at global route.

