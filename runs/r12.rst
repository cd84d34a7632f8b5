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
run was stopped at 07:10 of the first day.

Run r12c, continued
-------------------

The run went on the next day in the same clone, brought to 7ab3e6e (run records only), from the
first ECO round's placed database, with ``make release BACKEND_THREADS=12 FLOW_THREADS=10
SIGNOFF_ARGS=--record`` from 07:42. A clean clone of 7ab3e6e run through the scan and placement
stages at three threads from the same ``2_pdn.odb`` wrote ``3_scan.odb`` and ``3_place.odb`` byte
for byte equal to run r12c's, so the placement that the run continues is the committed flow's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall
   * - ECO round 1, routed again
     - all 85,737 signal wires taken up; guides kept on 83,310 nets; 0 violations, then 2 antenna
       nets, diodes and a second pass, 0; extracted -0.048 ns (TNS -0.107 ns), hold +0.109 ns slow
       and +0.033 ns fast, 0 slew and 0 capacitance pins
     - 5,507 s, 11.3 GB
   * - ECO round 2, first form
     - repaired 507 cells and 123 nets to +0.075 ns, and began to route the whole layout again;
       stopped at 09:46
     - 473 s
   * - ECO round 2, with commit 286c48c
     - the three missing registers and three more within 0.05 ns are all ones that the clock ECO
       clocks later: the database passes on unchanged
     - 214 s + 21 s
   * - antenna stage
     - 0 nets over the ratio
     - 166 s
   * - clock ECO
     - one leaf buffer (``u_seq.dd[9]``, clock slew 0.152 ns), one port register's leaf moved up
       (``res_data[47]``, 0.492 ns after the mean, now 0.400 ns at worst), six registers clocked
       later by one or two buffers; 19 nets routed again, 0 violations; setup +0.049 ns, hold
       +0.033 ns at fast
     - 804 s, 7.6 GB
   * - hold ECO
     - C2's ``A_DIN[14]`` buffered for slew; hold at fast +0.033 to +0.050 ns; 22 nets routed
       again, 0 violations, 0 antenna nets; setup +0.049 ns, hold +0.103 ns at slow
     - 917 s, 8.0 GB
   * - finish (fill, netlist, GDS)
     -
     - 50 s, 1.0 GB

The second round's first form repaired the three registers that missed and would have routed the
whole layout again for them (about 90 minutes at twelve threads). Its rule now leaves to the clock
ECO a setup miss that ends only at registers that the clock ECO would clock later, at most twenty:
the clock ECO's rule is one procedure in ``flow/eco_common.tcl`` that both stages read. The first
round's databases were kept and dated after the changed files, since the rule does not touch its
input, which had slew and capacitance pins; the second round ran again under the new rule. The
base's GDS was written at 10:23.

The ECO revision's stage stopped at once on the first try: the base's hold repair had put a delay
cell (``sg13g2_dlygate4sd3_1``) between each of 62 load inputs and its input buffer, and the stage
wanted a buffer there. It now takes that cell as the port's buffer, moves it beside the pin and
sizes it to ``sg13g2_buf_8`` as it does a buffer, and its hold repair gives the path back its delay
(commit 9383c5e). The ECO revision was then built and signed off by hand, the command that
``make signoff`` runs for it.

Sign-off
--------

Base, ``signoff run signoff/oolong_qp.toml -j 6 --record``, started by the make at 10:24 and ended
at 12:41, beside the ECO revision's build and sign-off (``r12c_signoff.txt``)::

    SIGNOFF PASS oolong_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures to ``signoff.csv``, whose base rows
are now r12c's. ``drc`` took 8,206 s of it.

.. list-table::
   :header-rows: 1

   * - Item
     - r12c, base
     - rel-2, base
   * - setup, slow, func
     - +0.049 ns, ``u_core.u_seq.stage_writeback[251]`` to ``u_core.u_seq.rec_scaled_z[47]``;
       outputs +2.245 ns (``irq``)
     - +0.180 ns
   * - hold, fast, func and shift
     - +0.050 ns, ``u_host_regs.cfg_tol_dependence[17]`` to the scan input of
       ``u_result.res_data[13]``; at slow +0.103 ns, C1's ``macro_write_data[15]`` to
       ``A_DIN[15]``; outputs +0.342 ns at fast (``scan_out[6]``)
     - +0.050 ns
   * - recovery and removal, func
     - +2.501 ns at slow and +0.546 ns at fast, from the third stage of the core reset
       synchronizer
     -
   * - slew, capacitance, fanout
     - 0 pins over at every corner; worst slew at slow H's ``A_ADDR[4]`` 0.4988 ns (at most
       0.5952); worst capacitance C2's ``A_DOUT[40]`` 58.36 fF (at most 64); fanout 8 (at most 8)
     - 0 pins over; C2's ``A_DIN[17]`` 0.4999 ns
   * - register clock slew, typical
     - 84.1 ps (at most 150)
     - 90.1 ps
   * - port-register skew, slow
     - 0.408 ns ``clk`` (at most 0.5), 0.070 ns ``s_axi_aclk`` (at most 0.522)
     - 0.330 ns, 0.053 ns
   * - IR drop
     - 0.115% VDD (1.38 mV), 0.112% VSS (1.34 mV) (at most 3%)
     - 0.131%, 0.118%
   * - power, workload, typical
     - 86.86 mW
     - 86.48 mW
   * - cells, area, wire length
     - 63,044 logic cells (131,052 with buffers), 87,877 placed; cell area 1.2949e6 um2,
       utilization 57.1%; 7.159e6 um of wire, 650,412 vias
     - 63,092; 1.2664e6 um2; 6.864e6 um
   * - endpoints
     - 35,674 timed, 4,812 under the 8 exceptions
     - 35,680, 4,832
   * - LVS
     - clean, 239,010 instances, 87,033 nets, 265 ports
     - clean, 241,885 instances

ECO revision, ``make eco-revision BACKEND_THREADS=12`` in the run's clone at 9383c5e (10:33 to
11:06; the load stage 2,268 s, 9.2 GB), then ``signoff run signoff/oolong_qp_eco.toml -j 6
--record`` (11:06 to 13:33, ``r12c_eco_signoff.txt``)::

    eco_load_south: ECO, extracted         setup slow   0.077 ns TNS     0.000 ns, hold slow   0.104 ns, hold fast   0.050 ns, slew pins 0, cap pins 0
    eco_load_south: ECO, extracted         load inputs     setup slow   0.950 ns
    eco_load_south: ECO, extracted         ld_ready        setup slow   2.607 ns
    eco_load_south: ECO, extracted         result outputs  setup slow   1.286 ns
    eco_load_south: cells: 31 added, 1 resized, 67 port buffers moved and sized up, 0 others moved, 0 removed, of 87886
    SIGNOFF PASS oolong_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off read setup +0.077 ns at slow (``u_core.u_seq.scan_in_a[2]`` to
``u_core.u_scan.entry1_new_carry[29]``), hold +0.050 ns at fast, result outputs +1.537 ns, 0.189%
of the cells touched, IR drop 0.115% VDD and 0.112% VSS, and LVS clean on 239,026 instances,
87,064 nets and 265 ports. ``frozen`` passed 9 of 9 items, TopVia1 and TopMetal1 among them
(``eco_frozen.rst``). ``drc`` took 8,763 s. The ECO rows of ``signoff.csv`` are now r12c's.

Project checks
--------------

Run by hand in the run's clone with the targets that ``make signoff`` runs, as soon as each one's
inputs were written, while the sign-off runs went on:

- ``make check-floorplan check-clocks xprop check-power-sources`` (10:10 to 10:19):
  ``check_floorplan: all passed``, ``clocks: CLOCKS PASS`` (port registers at most 0.214 ns off the
  mean at slow), ``XPROP PASS 187 cycles checked``, and ``diff`` of the power sources with the
  committed file empty.
- ``make scan-sim`` (10:27 to 11:31): ``SCAN PASS``, all eight chains, 7,474 flops, 0 wrong bits.
- ``make check-eco-pins check-eco-frozen`` (11:07): ``check_eco_pins: PASS 67 load pins on the south
  edge from 800.16 to 997.92 um, in the written order`` and ``check_eco_frozen: PASS 9 macros, 6888
  Metal5 supply shapes, 54 TopMetal1 shapes, 8637 TopVia1 vias unchanged``.
- ``make eco-scan-sim`` (11:07 to 12:31): ``SCAN PASS``, 0 wrong bits.
- ``make -j 2 views eco-views BACKEND_THREADS=2`` (11:12 to 11:28), then ``make compare-views``:
  ``compare_views: PASS exactly the 67 ld_* pins differ, in the abstract and in the pin list``.
  The views were written at two threads; the make's release target would have written them at
  twelve.
- ``make final-image eco-image`` and ``flow/route_image.py`` on both GDS files: the pictures
  ``final.png``, ``final_eco.png``, ``route.png`` and ``route_eco.png`` in this folder.

The make itself, after the base's sign-off, ran the same checks again; check_floorplan, the clock
check, both ECO checks and the four-state simulation passed again in it, it wrote the power sources
again (their ``diff`` with the committed file, run after the stop, is empty), and it was stopped at
12:42 during the two scan simulations, which had passed by hand, to leave the
machine to the ECO revision's sign-off. Its release target, which writes the views, was not
reached, since the ECO revision's first build had failed inside it.

``scripts/view_figures.py`` on the two views folders (figures in ``doc/integration.rst``)::

    clock tree path, func, cell_rise, ns: clk min, clk max, s_axi_aclk min, s_axi_aclk max
      slow 1.643 3.184 3.318 3.404
      typ  1.102 2.171 2.152 2.224
      fast 0.792 1.596 1.497 1.547
    clock-to-output, func slow, cell_rise over every output and load, ns
      clk        3.938 (ld_ready, 0.001 pF) to 6.545 (scan_out[0], 0.300 pF), 75 outputs
      s_axi_aclk 4.808 (scan_out[7], 0.001 pF) to 7.462 (s_axi_rdata[6], 0.300 pF), 40 outputs
    hold, func slow, rise_constraint over every input, ns
      clk        0.899 (ld_data[23]) to 1.677 (scan_in[4]), 74 inputs
      s_axi_aclk 0.936 (scan_in[7]) to 1.943 (s_axi_wdata[23]), 62 inputs

The ECO revision's differ only in its clock-to-output from ``clk`` (3.822 to 6.546 ns), the
``s_axi_aclk`` maximum of the slow tree (3.319 ns) and its input hold from ``clk`` (0.458 ns at
``ld_data[56]`` to 1.677 ns). ``scripts/keepout_layers.tcl`` printed for both revisions the same
"over keep-out" and "abstract over keep-out" lines as for rel-2 (``views.rst``); the base visited
86,621 nets and 239,010 instances.

Bench time
----------

Sign-off's ``rtl_simulation_s``, the sum of the twelve bench runs' wall times, read 42.7 s in
r12c's base sign-off, over the 40 s allowed, while both revisions' sign-off and the ECO
revision's build shared the machine. Two bench-only runs at 12:50 and 12:55, with four KLayout
processes of the ECO revision's DRC beside them::

    signoff run signoff/oolong_qp.toml --only lock,design,bench -j 4   RTL r12 (this commit)  46.5 s
    the same on a clone of fc16b23                                      RTL r11 (release 1.0)  50.9 s

The workload run took 8.6 s (r12) against 5.4 s in run r9-2c (``bench_time.rst``), at about
12,000 cycles a second against 19,200. Release 1.0's RTL is as slow here, so the machine ran the
simulator slower that day, and r12 did not make the bench slower. The bench was not timed on an
idle machine, and the 40 s target stays missed for this run.
