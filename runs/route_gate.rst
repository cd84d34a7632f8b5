Routing gate: rebuffer chains at the clock tree and at global route
===================================================================

Run r11-6 routed past the gate of ``flow/route.tcl`` (setup within 5% of the period, -0.43 ns)
because the global route read -2.968 ns after its repair. The worst path ran from the sequencer's
``busy`` register through 48 ``sg13g2_buf_1`` cells in series to ``perf_cycles[3]``:

.. code-block:: text

   2    0.015    0.133    0.158    6.414 ^ _129511_/Y (sg13g2_nor2b_2)
   1    0.006    0.054    0.159    6.573 ^ rebuffer18740/X (sg13g2_buf_1)
   1    0.005    0.050    0.119    6.692 ^ rebuffer18739/X (sg13g2_buf_1)
   ...
   1    0.011    0.081    0.154   14.275 ^ rebuffer18688/X (sg13g2_buf_1)
                                 -2.968   slack (VIOLATED)

The first post-route ECO round then changed 6,291 cells and 3,004 nets on the routed layout
before it reached +0.491 ns.

Diagnosis
---------

We ran the global-route stage again on r11-6's ``4_cts.odb`` with the worst slack, the slack at
``perf_cycles[3]`` and the count of chained rebuffer cells printed after each step (trial grt0):

.. list-table::
   :header-rows: 1

   * - Step
     - WNS ns
     - ``perf_cycles[3]`` ns
     - Rebuffer cells, chained
   * - Global route, before repair
     - -3.063
     - +2.397
     - 272, 43
   * - After the setup repair
     - -0.747
     - -0.725
     - 875, 85
   * - After hold repair and legalization
     - -0.747
     - -0.725
     - 875, 85
   * - After the incremental route
     - -2.968
     - -2.968
     - 875, 85

The net from ``_129511_`` feeds the critical ``perf_cycles[31]`` carry chain and the short
``perf_cycles[3]`` branch. Each buffering pass put the short branch behind one more rebuffer cell,
which unloads the critical branch, until the short branch was as late as the critical one. The
repair judged those cells before the incremental route was opened, on estimates that counted their
nets as nearly free. Once routed, the 48 nets added 2.2 ns. The clock-tree stage does the same on a
smaller scale: its repair ended at -0.260 ns with 43 chained cells and read -0.611 ns after
legalization.

Fix
---

- Clock tree and global route follow the buffering pass with the removal of chained rebuffer
  cells, electrical repair, and a pass that only sizes and swaps pins, as placement does
  (``place_chains.rst``). The removal is one procedure, ``flow/rebuffer_chains.tcl``, shared by
  placement, clock tree, global route and the ECO stage.
- The global route's incremental session is opened before the repair instead of after it, so that
  every net the repair changes is routed again and estimated from its route.

Each was judged at global route on r11-6's placement (the frozen outline leaves
``2_floorplan.odb`` equal byte for byte to r11-6's). Trials ctsA, grtA, grtB and grtC, six or
eight threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock tree WNS, TNS ns
     - Global route after repair WNS, TNS ns
     - Worst endpoint
   * - r11-6
     - -0.611, -3.667
     - -2.968, -8.225
     - ``perf_cycles[3]``
   * - grtA: chains removed and sizing pass at clock tree and global route
     - -0.225, -0.443
     - -0.592, -2.775
     - ``perf_cycles[31]``
   * - grtB: grtA with the incremental session open through the repair
     - -0.225, -0.443
     - -0.513, -2.848
     - C2 ``A_ADDR[1]``
   * - grtC: grtB with a second round of buffering, chain removal and sizing
     - -0.225, -0.443
     - -0.512, -2.608
     - C2 ``A_ADDR[1]``

The flow takes grtB. The second round of grtC took the repair's own figure from -0.621 to
-0.544 ns, but after the incremental route it gained 1 ps, so it is not worth the run time.

Run r11-7
---------

Run r11-7 built commit d561599 from synthesis in a clean clone at eight threads. Placement and the
clock tree equal trial ctsA byte for byte. At eight threads the global route reads -0.457 ns after
repair (TNS -1.853 ns, 0 overflow, 57 chained rebuffer cells removed), 27 ps short of the gate, so
the route was started on request. The same repair at six threads gave -0.513 ns (grtB): the
repair does not repeat across thread counts, so the flow pins the count (``BACKEND_THREADS``).

.. code-block:: text

   chained rebuffer cells removed 57
   repaired         slow  setup WNS  -0.457 ns  TNS    -1.853 ns
   repaired         fast  hold  WNS  -0.242 ns  TNS    -0.417 ns
   route: 0 overflow markers and setup WNS -0.457 ns, routed on request

The first post-route ECO round is not yet a cleanup. It changes about as much as it did on r11-6:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route after repair
     - Routed, extracted
     - ECO round 1: cells new, resized or moved
     - Nets changed
   * - r11-6
     - -2.968 ns
     - -0.959 ns
     - 6,291
     - 3,004
   * - r11-7
     - -0.457 ns
     - -1.354 ns
     - 6,152
     - 2,987
   * - trial rT (1.0 ns slew bound at global route)
     - -0.813 ns
     - +0.180 ns
     - 2,947
     - 1,248

Most of the round's work is its electrical repair. The ECO stage holds transitions to 1.0 ns
(``flow/eco.tcl``, from run r9-2), while the stages before it repair against the kit's 2.507 ns.
On r11-7's routed database that repair alone takes setup from -1.354 to +0.251 ns. The global
route's estimate does not show those slow transitions on long wires, which is why it reads
-0.457 ns where the extraction reads -1.354 ns.

Trial rT moved the 1.0 ns bound into the global route's repair (``set_max_transition 1.0`` before
its ``repair_design``, on r11-7's ``4_cts.odb``, six threads). The repair buffered 1,317 nets for
slew, and the estimate at global route fell to -0.813 ns, but the routed, extracted database met
setup at +0.180 ns before any ECO, and the first round changed 2,947 cells and 1,248 nets, mostly
for slew margin and hold. The trial has not been taken to GDS or sign-off, so the flow does not
carry it yet.

Trial c2: C2 clocked at the aim
-------------------------------

The clock tree stage hangs each SRAM's clock pins on a tap of the register tree that clocks the
macro 0.75 ns ahead of its registers (``flow/cts.tcl``). Of the taps that can make that aim, it
takes the one with the fewest buffers. In r11-7 and in the release run that gave C2 a tap at level
1, 115 um from its clock pins, and an advance of 2.347 ns where the other eight macros have 0.796
to 0.973 ns. Paths into C2 (address, data, enables) therefore lose about 1.5 ns against the other
macros, and C2's address pins end the worst path at global route.

The trial took the latest tap that makes the aim with at most three buffers (a copy of
``flow/cts.tcl`` outside the repository), on the release run's ``3_place.odb``, six threads. C2
got a level-9 tap, 675 um and two buffers away, and an advance of 0.800 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run (flow as committed)
     - Trial c2
   * - clock tree, after repair, slow setup
     - -0.225 ns, TNS -0.443 ns
     - -0.192 ns, TNS -0.513 ns
   * - global route, after repair, slow setup
     - -0.457 ns, TNS -1.853 ns, 0 overflow; fast hold -0.242 ns (as in r11-7)
     - -0.646 ns, TNS -3.156 ns, 0 overflow; fast hold -0.040 ns
   * - worst endpoint at global route
     - C2's address pins
     - ``u_core.u_seq.perf_cycles[3]`` and ``[31]`` (``busy`` through the counter's carry)

With C2's inputs relieved, the repair at global route ends on the cycle counter instead, 0.19 ns
worse than the committed flow. The trial was stopped at the gate (not routed) and is not adopted.
It shows that the gap is not C2's clock alone: the counter path behind ``busy`` misses the gate
whichever macro path the repair spends its effort on.

Trial rP: slew bound at global route, ECO rounds only on a miss
---------------------------------------------------------------

In rel-1 the route stage's database extracted at -1.354 ns with 35 slew pins. The first ECO round
then changed 6,152 cells and 2,987 nets, nearly all in its electrical pass (to +0.251 ns before
its setup pass changed anything), and since a repair there takes up every wire, routing that round
again took 8,016 s of the run's 17,850 s to GDS. Trial rT had shown that the ECO's 1.0 ns slew
bound, applied at the global route's repair instead, gives a routed database that extracts at
+0.180 ns. Trial rP takes both steps. ``flow/route.tcl`` repairs transitions to 1.0 ns at global
route, and each ECO round repairs only on a setup, slew or capacitance miss on extracted wires,
leaving hold to the clock and hold ECOs, which route only the nets they change. It ran on rel-1's
``4_cts.odb`` at eight threads, from 21:01, beside rel-1's ECO sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - rel-1 (flow of f47aed1)
     - Trial rP
   * - global route, after repair, slow setup
     - -0.457 ns, TNS -1.853 ns, 0 overflow
     - -0.813 ns, TNS -7.133 ns, 0 overflow; fast hold -0.085 ns
   * - route stage wall
     - 5,108 s
     - 5,447 s (shared cores)
   * - routed, extracted, before any ECO
     - -1.354 ns, TNS -8.956 ns, hold +0.077 / +0.012 ns, 35 slew and 15 capacitance pins
     - +0.180 ns, hold +0.092 / +0.017 ns (slow / fast), no slew or capacitance pin
   * - ECO rounds 1 and 2
     - 6,152 cells and 2,987 nets, whole layout routed again; 8,675 s with round 2
     - nothing to repair, database passed on; 368 s
   * - clock ECO
     - 2 leaf buffers
     - 2 leaf buffers, fast hold -0.030 ns after it
   * - hold ECO
     - 2 buffers for SRAM pin slew, fast hold -0.003 to +0.051 ns, 14 nets routed again
     - 2 buffers for SRAM pin slew, fast hold -0.030 to +0.050 ns, 92 nets routed again
   * - after the hold ECO, extracted
     - setup +0.149 ns, hold +0.142 / +0.051 ns; closest SRAM pin 16.9% below its slew limit
     - setup +0.180 ns, hold +0.163 / +0.050 ns; closest SRAM pin 16.0% below its slew limit
       (C2's ``A_DIN[17]``, 0.500 ns)
   * - route stage to GDS, wall
     - 15,941 s
     - 7,841 s

The stage report of the first round::

    routed, extracted      setup slow   0.180 ns TNS     0.000 ns, hold slow   0.092 ns, hold fast   0.017 ns, slew pins 0, cap pins 0
    no repair: setup, slew and capacitance met

The global route reads 1 ns worse than the routed layout extracts. The worst path at global route
(``busy`` to ``perf_cycles[31]``) has 1.112 ns between its launch and capture clock arrivals and
8.011 ns of data path there, against 0.611 ns and 6.559 ns on the extracted wires (+1.110 ns).
``scripts/grt_wire_cap.tcl`` compares the wire capacitance of every clock net and every 25th signal
net as the global route estimates it (the platform's layer figures times 1.5, ``flow/setup.tcl``)
with the routed layout's extraction at slow (``scripts/wire_cap_ratio.py``)::

    class       estimate fF   nets   estimate  extracted  ratio median
    signal              all   3347    69098.3    53831.4  0.779  0.525
    signal              0-5   1177     3886.1     1637.8  0.421  0.412
    signal             5-20   1343    12699.3     6559.5  0.517  0.479
    signal            20-50    452    14644.7    10918.0  0.746  0.686
    signal           50-100    247    17175.5    14090.8  0.820  0.761
    signal             100-    128    20692.8    20625.2  0.997  0.897
    clock               all   1839    83130.0    56266.5  0.677  0.642

The factor of 1.5 was fitted to long nets (``wire_calibration.rst``), and only nets above 100 fF
extract at their estimate. Short signal nets carry twice their extracted capacitance at global
route and the clock tree 1.5 times, which delays the late launch clocks of the sequencer's
registers. Trial rP's gate figure is therefore pessimistic by about 1 ns, where rel-1's was
optimistic by 0.9 ns on nets whose transitions the repair had left above 1.0 ns.

Trial rP, continued: the ECO revision
-------------------------------------

``eco/load_south.tcl`` stopped on trial rP's database in its setup repair (RSZ-0074, a net that the
incremental global route left open). The repair ran with ``scan_en`` free and took up the scan
enable's 3.5 ns input budget to 1,952 scan inputs (-1.961 ns), which the functional mode does not
time; on rel-1's database it had found no setup miss. It now repairs setup with ``scan_en`` held at
0, as every other stage does, and on trial rP's database::

    pins moved             setup slow   0.180 ns TNS     0.000 ns, hold slow  -0.133 ns, hold fast  -0.075 ns, slew pins 0, cap pins 0
    cells: 60 added, 0 resized, 67 port buffers moved and sized up, 0 others moved, 0 removed, of 86517
    ECO, extracted         setup slow   0.180 ns TNS     0.000 ns, hold slow   0.163 ns, hold fast   0.050 ns, slew pins 0, cap pins 0
    ECO, extracted         load inputs     setup slow   0.904 ns
    ECO, extracted         ld_ready        setup slow   3.141 ns
    ECO, extracted         result outputs  setup slow   1.280 ns

``check_eco_pins: PASS 67 load pins on the south edge from 800.16 to 997.92 um, in the written
order``. Sign-off of both revisions of trial rP: see below.

Base, ``signoff run signoff/oolong_qp.toml -j 6`` on trial rP's GDS (23:13 to 01:19, 7,566 s;
``rP_signoff.txt``)::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 4832, recorded as 4824 (within 0.02)
    SIGNOFF FAIL oolong_qp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed. ``record`` compares with rel-1's figures in ``runs/signoff.csv``,
and eight more endpoints fall under the exceptions in the new netlist (4,832 of 35,680 timed, against
4,824 of 35,676). A flow that moves the figures is recorded again with ``--record`` by its own
sign-off run; this trial's run did not record, so the file keeps rel-1's rows.

.. list-table::
   :header-rows: 1

   * - Item
     - rel-1, base
     - Trial rP, base
   * - setup, slow, func
     - +0.149 ns
     - +0.180 ns, ``u_seq.stage3_operands[26]`` to ``u_seq.lane1_b[29]``
   * - hold, fast, func and shift
     - +0.052 ns
     - +0.050 ns, ``u_seq.u_regfile`` word 25 to word 28 (scan input)
   * - closest SRAM pin slew, slow
     - H's ``A_ADDR[0]`` 0.494 ns
     - C2's ``A_DIN[17]`` 0.500 ns (at most 0.5952)
   * - register clock slew, typical; port-register skew, slow
     - 101.75 ps; 0.323 / 0.054 ns
     - 90.08 ps; 0.330 / 0.053 ns
   * - IR drop
     - 0.146% / 0.126%
     - 0.131% / 0.118%
   * - cell area, wire length, power
     - 1.2787e6 um2, 6.890e6 um, 86.68 mW
     - 1.2664e6 um2, 6.864e6 um, 86.48 mW

ECO revision, ``signoff run signoff/oolong_qp_eco.toml -j 6`` (00:23 to 02:05, ``rP_eco_signoff.txt``)::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 4832, recorded as 4838 (within 0.02)
            fail setup_slack_ns: 0.17991, recorded as 0.45593 (within 0.174)
    SIGNOFF FAIL oolong_qp_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check of the layout passed here too (setup +0.180 ns, hold +0.050 ns, 0.224% of the cells
touched). The trial's clone still held run eco-2's ECO rows, so ``record`` compared with eco-2
(+0.456 ns), not with rel-1 (+0.145 ns). Neither revision of the trial is signed off until a
sign-off run of this flow records its figures.

Run rel-2
---------

The release run rel-2 (``release.rst``) built this flow from a clean clone at eight threads. Its
global route read -0.813 ns after repair (TNS -7.133 ns, 0 overflow), its routed layout extracted
at +0.180 ns with no slew or capacitance pin, both ECO rounds passed the database on unchanged, and
its databases from the antenna stage on equal trial rP's byte for byte. Both revisions signed off
with ``--record`` (setup +0.180 ns, hold +0.050 ns), so the first post-route ECO round is now empty
on a clean build with sign-off. The gate itself is still missed.

Open after run rel-2
--------------------

The gate is still missed, so ``make signoff`` still routes past it (``ROUTE_ANYWAY``). The best
figure is -0.457 ns (r11-7 and rel-1, eight threads); with trial rP's slew bound the same tree reads
-0.813 ns, while its routed layout extracts at +0.180 ns before any ECO. The worst paths leave the
sequencer's ``busy`` register through its fanout tree to C2's address pins and to
``perf_cycles[31]`` through the counter's ripple carry, which repair cannot restructure with the
RTL frozen. The estimate at global route is the remaining cause: it overstates short nets and the
clock tree by 1.5 to 2.5 times (table above), so the gate's figure no longer predicts the routed
layout. A length-dependent calibration of that estimate has not been tried.

The hold repair at global route now stops early (RSZ-0064) at ``u_core.u_c2.read_data[26]``'s scan
input, -0.264 ns at fast, and inserts 4 buffers where r11-6's inserted 164. After the incremental
route the fast corner reads -0.242 ns, TNS -0.381 ns. The hold ECO stages on extracted wires repair
it.

Trial gfit: the global route's estimate fitted by layer
-------------------------------------------------------

The estimate's single factor of 1.5 was replaced by one factor a layer, fitted by least squares
to the extraction of every signal and clock net of rel-2's routed layout: Metal2 0.88, Metal3 1.18,
Metal4 1.12, Metal5 2.70 times the platform's capacitance (``wire_calibration.rst``, "Fit by layer").
On rel-2's own repaired global route the fitted estimate reads +0.068 ns against +0.180 ns
extracted, where the single factor read -1.029 ns. Placement and the clock tree do not read the
layer figures.

Trial gfit ran ``flow/route.tcl`` with the fitted figures and without ``ROUTE_ANYWAY`` on rel-2's
``4_cts.odb`` at eight threads (09:46 to 10:04), and was stopped once detailed routing had begun:

.. list-table::
   :header-rows: 1

   * - Global route
     - rel-2 (single factor 1.5)
     - Trial gfit (fitted factors)
   * - before repair, slow setup
     - -3.288 ns, TNS -1,623.896 ns
     - -2.322 ns, TNS -265.521 ns
   * - slew repair to 1.0 ns
     - 1,166 buffers in 1,317 nets, 769 cells resized
     - 1,314 buffers in 1,274 nets, 680 cells resized
   * - setup repair: endpoints missing, then cells
     - 1,633; 64 buffers removed, 1,010 cells resized, 475 buffers, 269 pin swaps
     - 56; 22 cells resized, 35 buffers, 16 pin swaps
   * - chained rebuffer cells removed
     - 58
     - 0
   * - sizing pass
     - 15 cells resized, 19 pin swaps
     - 2 cells resized, 12 pin swaps
   * - hold repair
     - 174 buffers
     - 128 buffers, 1 cell resized
   * - after repair and the incremental route, slow setup
     - -0.813 ns, TNS -7.133 ns
     - -0.185 ns, TNS -0.207 ns (``busy`` to ``perf_cycles[31]``)
   * - after repair, hold slow / fast
     - +0.179 / -0.085 ns
     - +0.130 / +0.015 ns
   * - gate (-0.43 ns, no overflow)
     - missed, routed on request
     - met, detailed routing started

The gate is met with 245 ps to spare. With the estimate close to extraction the setup repair sees 56
endpoints where it saw 1,633, and sizes 22 cells where it sized 1,010, so the layout is no longer
repaired against wires that route shorter than estimated. Whether the routed layout still meets
setup before any ECO is judged on the clean build below.

Run fit-1: a clean build with the fitted estimate
-------------------------------------------------

Run fit-1 is ``make signoff BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of ac37994
(the fitted figures, ``ROUTE_ANYWAY`` gone from the sign-off target), from 09:52. Its
``3_place.odb`` and ``4_cts.odb`` differ from rel-2's in 28 bytes each, the four routing layers'
capacitance that ``set_layer_rc`` stores in the technology; placement and the tree are rel-2's. The
route stage (5,582 s) repeated trial gfit exactly::

   global route overflow markers 0
   global route     slow  setup WNS  -2.322 ns  TNS  -265.521 ns
   chained rebuffer cells removed 0
   repaired         slow  setup WNS  -0.185 ns  TNS    -0.207 ns
   repaired         fast  hold  WNS   0.015 ns  TNS     0.000 ns
   overflow markers after repair 0
   detailed route violations 0
   antenna violations 0

So the gate is met on a clean build, and ``make signoff`` routes without ``ROUTE_ANYWAY``. The
routed layout, extracted, misses setup, and the first ECO round repairs it and routes the whole
layout again (``5_2_eco.txt``)::

   routed, extracted      setup slow  -0.331 ns TNS    -1.145 ns, hold slow   0.105 ns, hold fast   0.015 ns, slew pins 1, cap pins 0
   electrical repair      setup slow  -0.518 ns TNS   -24.064 ns, hold slow   0.105 ns, hold fast   0.015 ns, slew pins 9, cap pins 0
   setup repair           setup slow   0.066 ns TNS     0.000 ns, hold slow   0.105 ns, hold fast   0.015 ns, slew pins 9, cap pins 0
   hold repair            setup slow   0.066 ns TNS     0.000 ns, hold slow   0.126 ns, hold fast   0.050 ns, slew pins 8, cap pins 0
   cells new, resized or moved 1832
   nets changed 713

.. list-table::
   :header-rows: 1

   * - Run
     - Global route after repair
     - Routed, extracted
     - ECO round 1: cells new, resized or moved
     - Nets changed
   * - r11-6
     - -2.968 ns
     - -0.959 ns
     - 6,291
     - 3,004
   * - rel-1
     - -0.457 ns
     - -1.354 ns
     - 6,152
     - 2,987
   * - rel-2
     - -0.813 ns
     - +0.180 ns
     - 0 (passed on)
     - 0
   * - fit-1
     - -0.185 ns
     - -0.331 ns
     - 1,832
     - 713

The electrical pass does most of the round's work: it repairs transitions to 1.0 ns less a 15%
margin (``flow/eco.tcl``), 332 buffers in 401 nets and 388 cells resized, where the global route's
repair had aimed at 1.0 ns with no margin; the setup pass then resized 7 cells.

Routing the whole layout again took 5,133 s (0 router violations, 0 antenna nets; the first
route's guides kept on 84,103 nets). The new routes gave back what the repair had gained, and the
second round found a miss of 3 ps and repaired again (``5_2b_eco.txt``)::

   routed, extracted      setup slow  -0.003 ns TNS    -0.003 ns, hold slow   0.091 ns, hold fast   0.035 ns, slew pins 0, cap pins 0
   electrical repair      setup slow  -0.020 ns TNS    -0.020 ns, hold slow   0.091 ns, hold fast   0.035 ns, slew pins 6, cap pins 0
   setup repair           setup slow   0.082 ns TNS     0.000 ns, hold slow   0.091 ns, hold fast   0.035 ns, slew pins 6, cap pins 0
   cells new, resized or moved 331
   nets changed 116

Run fit-1 was stopped there at 13:47, before round 2's routing, so it has no GDS and no sign-off.
A flow that meets the gate but needs two whole routes more is not the one to sign off: the next
step takes the cause of the first round's misses into the global route's repair.

Where the estimate errs
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/grt_endpoint_error.tcl`` reads every endpoint's setup slack at slow in the functional
mode on fit-1's ``5_1_grt.odb``, with the fitted estimate and with the extraction of the routed
layout (3,186 endpoints under 2 ns on the estimate). Extracted minus estimated slack:

.. list-table::
   :header-rows: 1

   * - Endpoints, estimated slack
     - Count
     - Mean
     - Median
     - 5th percentile
     - Worst
   * - under 2 ns
     - 3,184
     - +0.139 ns
     - +0.159 ns
     - -0.253 ns
     - -0.995 ns
   * - under 0.5 ns
     - 555
     - +0.234 ns
     - +0.223 ns
     - -0.155 ns
     - -0.315 ns

The estimate is pessimistic on the typical near-critical path by about 0.2 ns, as on rel-2's
layout, but 13 endpoints extract below zero, and the worst of them was estimated at +0.642 ns:
``u_seq.pick_b[32]`` to ``u_seq.lane0_b[25]`` runs through a fanout tree of ``sg13g2_buf_1`` cells
that each drive 0.09 to 0.16 pF, with transitions of 0.47 to 1.01 ns extracted. A weak driver on a
long net turns a small error in the net's capacitance into a large one in delay, and these nets
sat just under the 1.0 ns transition bound on the estimate, which the global route's repair met
with no margin.

Trial gslew: the ECO's transition margin at global route
--------------------------------------------------------

Trial gslew ran ``flow/route.tcl`` with the global route's electrical repair given the ECO stage's
margin (``repair_design -slew_margin 15 -cap_margin 15`` under the 1.0 ns bound), on fit-1's
``4_cts.odb`` at eight threads (12:19 to 13:57, 5,851 s, beside fit-1's first ECO round), and
then the first ECO round's judgement (``flow/eco.tcl``, 419 s):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run fit-1
     - Trial gslew
   * - global route, slew and capacitance repair
     - 1,314 buffers in 1,274 nets, 680 cells resized
     - 2,001 buffers in 1,522 nets, 995 cells resized
   * - global route, setup repair
     - 56 endpoints; 35 buffers, 22 cells resized
     - 48 endpoints; 28 buffers, 16 cells resized
   * - global route after repair, slow setup
     - -0.185 ns, TNS -0.207 ns
     - -0.165 ns, TNS -0.165 ns
   * - global route after repair, hold slow / fast
     - +0.130 / +0.015 ns
     - +0.130 / -0.111 ns (the hold repair stopped, RSZ-0064)
   * - overflow, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - routed, extracted, slow setup
     - -0.331 ns, TNS -1.145 ns, 13 endpoints below zero, 1 slew pin
     - -0.261 ns, TNS -0.643 ns, 6 endpoints below zero, no slew or capacitance pin
   * - routed, extracted, hold slow / fast
     - +0.105 / +0.015 ns
     - +0.069 / +0.013 ns
   * - ECO round 1: cells new, resized or moved; nets changed
     - 1,832; 713
     - 1,058; 272

The margin takes the weakly driven fanout trees out of the worst paths (``lane0_b[25]`` now extracts
with positive slack) and cuts the first ECO round's changes by 42% of cells and 62% of nets, but the
routed layout still misses setup, so the round still routes the whole layout again. The misses left
are the sequencer's recurrence control (``rec_height[11]`` estimated at +0.102 ns, extracted at
-0.261 ns; ``rec_carried[22]``, ``[21]``, ``[12]``, ``[17]``; ``c_enable[1]``), where extraction is
0.2 to 0.36 ns worse than the estimate while the typical near-critical path extracts 0.2 ns better
(``scripts/grt_endpoint_error.tcl``: 2,868 endpoints under 2 ns, median +0.197 ns, 5th percentile
-0.243 ns). The flow takes the margin (``flow/route.tcl``); the trial was stopped after the first
round's judgement and has no GDS.

Open after trial gslew
----------------------

- The gate is met on a clean build (fit-1, -0.185 ns; trial gslew on the same tree -0.165 ns),
  and ``make signoff`` no longer routes past it. Neither layout has been taken to GDS and signed
  off, so the flow as committed is not yet signed off; release 1.0 (rel-2, single factor,
  ``ROUTE_ANYWAY``) is.
- The first ECO round is not yet empty: with the fitted estimate the routed layout misses setup by
  0.26 to 0.33 ns on a few paths whose extracted delay exceeds the estimate, while the estimate is
  pessimistic on most paths. A repair at global route that keeps a setup margin for that spread
  (the 5th percentile above is -0.24 ns), or a fit of the resistance as well as the capacitance,
  are the next attempts, each to be judged by the first ECO round's verdict.

Trial gmargin: a setup margin at global route
---------------------------------------------

Trial gmargin takes the flow of trial gslew and gives the global route's two setup repairs a margin
of 0.25 ns, about the 5th percentile of the estimate's error above (``repair_timing -setup
-setup_margin 0.25``), on fit-1's ``4_cts.odb`` at eight threads, from 14:08:

.. list-table::
   :header-rows: 1

   * - Global route
     - Trial gslew
     - Trial gmargin
   * - setup repair: endpoints under the target, then cells
     - 48; 28 buffers, 16 cells resized
     - 289; 80 buffers, 103 cells resized, 49 pin swaps
   * - the repair's own figure, then after the incremental route
     - -0.155 ns, then -0.165 ns
     - +0.155 ns, then -0.007 ns, TNS -0.007 ns
   * - hold fast after repair
     - -0.111 ns
     - -0.111 ns

The margin costs 103 cells and 80 buffers more at global route and brings the gate's figure to
-0.007 ns. Whether the routed layout then meets setup before any ECO is the test of the idea; it
is not adopted until the first ECO round's verdict on its routed layout is read.
