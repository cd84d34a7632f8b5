Run cal-1: the whole flow on calibrated wires
=============================================

An experiment on the frozen RTL (d2d5c1d, the synthesized netlist of run rtl-8) with the flow of
commit 5d5246b and one change, in ``flow/setup.tcl`` after ``setRC.tcl``, from the measurements of
``eco_base.rst``: routing-layer capacitance (the global-route estimate) scaled by 1.5 and signal
wire capacitance (the placement estimate) by 1.3. Flow stages at six threads, clock tree and
routing at eight, under a lowered priority beside other runs. The change is not committed: the
layout signed off in this state of the project is rtl-8 with the ECO stage, and the committed flow
must rebuild it.

::

   # Calibration to extraction
   set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * 1.5}]
   set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * 1.5}]
   set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * 1.5}]
   set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * 1.5}]
   set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * 1.3}]

.. list-table::
   :header-rows: 1

   * - Stage
     - rtl-8 (platform wires)
     - cal-1 (calibrated wires)
   * - place, setup at slow after legalization
     - -0.255 ns, TNS -1.2 ns
     - -0.363 ns, TNS -3.9 ns (round 1 -0.606, round 2 -0.251 before legalization)
   * - cts, setup; hold slow / fast
     - -0.195 ns; +0.161 / +0.048 ns
     - -0.741 ns, TNS -4.2 ns; +0.241 / +0.051 ns
   * - global route before repair
     - -1.399 ns, TNS -175.7 ns
     - -3.226 ns, TNS -1,461.1 ns
   * - global route after repair; hold fast
     - -0.467 ns, TNS -0.6 ns; -0.084 ns
     - -0.575 ns, TNS -15.9 ns; -0.074 ns
   * - detailed route
     - 0 violations after 8 passes
     - 3 violations left (2 after 60 passes, then antenna rounds)
   * - route stage wall
     - 5,439 s
     - 8,002 s (shared machine)
   * - extracted as sign-off, setup at slow
     - -3.684 ns, TNS -440.5 ns
     - -1.078 ns, TNS -11.3 ns
   * - extracted, hold at slow / fast (``scan_en`` free)
     - +0.024 / -0.153 ns
     - +0.117 / -0.018 ns
   * - extracted, slew / capacitance pins over the limits
     - 394 / 104
     - 23 / 18

The extracted figures come from ``flow/eco_common.tcl``'s extraction (the ECO stage's, which
reproduced sign-off's -3.684 ns on rtl-8). Estimating the wires as they extract cuts the extracted
setup miss from 3.68 ns to 1.08 ns and the electrical misses by nearly twenty times before any ECO:
repair and placement see the long nets' real load. The global route now reads close to extraction
(-0.575 ns after repair against -1.078 ns extracted), where it read 3.2 ns optimistic before.

The ECO stage on this run's routed database (four threads) read, before routing again::

   eco: routed, extracted      setup slow  -1.078 ns TNS   -11.311 ns, hold slow   0.117 ns, hold fast  -0.018 ns, slew pins 23, cap pins 18
   eco: electrical repair      setup slow  -1.007 ns TNS    -8.347 ns, hold slow   0.117 ns, hold fast  -0.018 ns, slew pins 4, cap pins 4
   eco: setup repair           setup slow  -0.308 ns TNS    -0.510 ns, hold slow   0.117 ns, hold fast  -0.018 ns, slew pins 4, cap pins 4
   eco: hold repair            setup slow  -0.308 ns TNS    -0.510 ns, hold slow   0.191 ns, hold fast   0.053 ns, slew pins 4, cap pins 4
   eco: 531 cells new, resized or moved

ECO and sign-off, run cal-1-eco
-------------------------------

The calibration is adopted in ``flow/setup.tcl`` (commit e0f5d75), whose flow files equal those
of run cal-1, so cal-1's databases up to ``5_route.odb`` are that commit's. The ECO stage then ran
at eight threads on ``5_route.odb``, now with the fast corner read in sign-off's 0.88 pF unit,
which showed a fast hold miss that the 1.12 pF unit had hidden::

   eco: routed, extracted      setup slow  -1.078 ns TNS   -11.311 ns, hold slow   0.117 ns, hold fast  -0.003 ns, slew pins 23, cap pins 17
   eco: setup repair           setup slow  -0.308 ns TNS    -0.510 ns, hold slow   0.117 ns, hold fast  -0.003 ns, slew pins 4, cap pins 4
   eco: hold repair            setup slow  -0.308 ns TNS    -0.510 ns, hold slow   0.191 ns, hold fast   0.050 ns, slew pins 4, cap pins 4
   eco: 509 cells new, resized or moved
   eco: eco, extracted         setup slow  -0.915 ns TNS   -16.006 ns, hold slow   0.023 ns, hold fast  -0.043 ns, slew pins 47, cap pins 13

Routing every signal wire again (84,357 nets, 4,274 s, 6.6 GB) ended with 0 router violations
and 2 antenna nets after two repair rounds. The new routes gave back most of what the repair had
gained, as on rtl-8-eco: the repair is judged on the old wires, and the router draws new ones.
Keeping the first route's guides for unchanged nets, so that only repaired nets move, is the next
step for this stage.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - rtl-8-eco
     - cal-1-eco
   * - setup at slow
     - -1.309 ns, 98 endpoints, TNS -22.8 ns
     - -0.915 ns, 94 endpoints, TNS -16.0 ns
   * - hold at fast
     - -0.028 ns, 1 endpoint
     - -0.043 ns, 5 endpoints (C1 write address to its macro)
   * - slew / capacitance pins at slow
     - 49 / 31
     - 47 / 13
   * - routing, antenna
     - 19,603 markers (patches lost), 3 nets
     - pass, 2 nets
   * - clocks
     - pass
     - 2 register clock pins at 374.9 ps at typical, against 150 ps
   * - DRC (KLayout deck)
     - not finished
     - clean (862 rules, 6,294 s)
   * - scan shift simulation
     - chain 0 failing (simulation without wires, ``scan_shift.rst``)
     - all eight chains clean, ``SCAN PASS`` (55 min 49 s)

Sign-off ran from commit e0f5d75 in its own build folder and ended ``SIGNOFF FAIL``: clocks fails
on the two clock pins above, and drc and routing failed only on pending rows that no longer had a
miss (both rows are now removed). LVS, IR (0.112% VDD, 0.109% VSS), power (86.9 mW), equivalence,
gate-level simulation, crossings, bench, coverage and mutants pass; slack, electrical and antenna
are open with the figures above, and ``rtl`` stays open on the register merges of
``rtl_compare.rst``. ``runs/signoff.csv`` holds this run's figures, taken from its
``report.json``; its ``record`` check had compared them with rtl-8's.

Fit by layer: run rel-2's routed layout
---------------------------------------

The single factor of 1.5 on the global route's layer figures was fitted to long nets. On run rel-2
(``route_gate.rst``) the global route read -0.813 ns after repair while the routed layout extracted
at +0.180 ns before any ECO. ``scripts/grt_layer_fit.tcl`` global-routes rel-2's ``5_1_grt.odb``
with the route stage's settings and estimates every signal and clock net once for each routing
layer, with only that layer's platform capacitance set, then reads the slow corner's extraction of
rel-2's routed layout (``5_2_eco_before_slow.spef``, which the ECO rounds passed on unchanged).
``scripts/wire_layer_fit.py`` fits one factor a layer by least squares over the 85,347 nets with an
estimate (85,351 in the file; the estimate uses no Metal1)::

   single factor: factors Metal2 1.500, Metal3 1.500, Metal4 1.500, Metal5 1.500
     class     old estimate fF   nets   estimate  extracted  ratio median
     signal                all  83508  1746031.4  1381325.6  0.791  0.525
     signal                0-5  29671    96756.5    40044.8  0.414  0.401
     signal               5-20  33097   313240.9   164060.9  0.524  0.484
     signal              20-50  11643   380230.9   283913.2  0.747  0.685
     signal             50-100   5901   407455.3   336179.5  0.825  0.756
     signal               100-   3196   548347.7   557127.2  1.016  0.922
     clock                 all   1839    83130.0    56266.5  0.677  0.642
     clock                 0-5     19       62.1       33.9  0.545  0.498
     clock                5-20    123     1605.7      906.4  0.564  0.555
     clock               20-50   1224    42139.3    26604.5  0.631  0.621
     clock              50-100    415    29204.3    20354.5  0.697  0.696
     clock                100-     58    10118.5     8367.1  0.827  0.762
   fitted: factors Metal2 0.875, Metal3 1.179, Metal4 1.123, Metal5 2.705
     class     old estimate fF   nets   estimate  extracted  ratio median
     signal                all  83508  1440469.6  1381325.6  0.959  0.805
     signal                0-5  29671    60286.1    40044.8  0.664  0.650
     signal               5-20  33097   207296.6   164060.9  0.791  0.740
     signal              20-50  11643   289895.7   283913.2  0.979  0.982
     signal             50-100   5901   332527.0   336179.5  1.011  1.024
     signal               100-   3196   550464.1   557127.2  1.012  1.028
     clock                 all   1839    59859.1    56266.5  0.940  0.925
     clock                 0-5     19       40.6       33.9  0.833  0.816
     clock                5-20    123     1065.1      906.4  0.851  0.850
     clock               20-50   1224    29281.2    26604.5  0.909  0.911
     clock              50-100    415    21214.6    20354.5  0.959  0.960
     clock                100-     58     8257.6     8367.1  1.013  0.965

Metal5, whose platform figure is half that of the layers below it, extracts at 2.7 times it; Metal2,
which carries the short connections near the pins, at 0.88 times. With the fitted figures, nets
above 20 fF and the clock tree come within 10% of extraction, and the shortest nets stay 1.5 times
over (against 2.4): the remainder is a per-net overhead of the estimate that no layer figure can
take out. The flow takes the fitted factors rounded to 0.88, 1.18, 1.12 and 2.70
(``flow/setup.tcl``). Placement and the clock tree do not use the layer figures, and the
resistance is left at the platform's.

``scripts/grt_estimate_slack.tcl`` reads the setup slack at slow in the functional mode on rel-2's
repaired global route (``5_1_grt.odb`` routed globally again from scratch) with each set of figures,
and then with the extraction of the routed layout (four threads)::

   grt_estimate_slack: fitted factors (setup.tcl)   setup slow WNS 0.068 ns TNS 0.000 ns
   grt_estimate_slack: single factor 1.5            setup slow WNS -1.029 ns TNS -15.330 ns
   grt_estimate_slack: extracted                    setup slow WNS 0.180 ns TNS 0.000 ns

The fitted estimate is 0.11 ns pessimistic on this layout, where the single factor was 1.2 ns
pessimistic.
