Release 1.0: run rel-2
======================

Run rel-2 builds release 1.0 from commit fc16b23 in a clean clone, with ``build/`` a link to an
empty scratch folder and the checkout unchanged during the run, as one command::

    make release BACKEND_THREADS=8 SIGNOFF_ARGS=--record

It started at 02:39:32 and ended at 09:05:07, 23,135 s (6 hours 26 minutes) later, with a peak
of 10,042,692 kB in one process (``/usr/bin/time`` around the make). Synthesis to placement ran at six threads (``FLOW_THREADS``),
the later stages at eight; the two sign-off runs took six checks at a time each (``-j 6``). Beside
it ran a CI check of the same commit (``.ci/run``, 03:56 to 04:28, during the route stage) and,
from 06:15 to 06:22, four timing-model sessions of ``flow/views.tcl`` on trial rP's database in
a scratch folder (``views.rst``); nothing else ran in the run's clone or build folder. Every target of ``make release`` ran in that one make: the base to GDS, the
base's sign-off beside the ECO revision and then the ECO revision's sign-off, the project's checks,
the views of both revisions, their comparison and the two pictures.

The base's ``4_cts.odb`` equals rel-1's byte for byte, and from there on its databases equal
trial rP's (``5_3_antenna.odb``, ``5_5_hold.odb``, ``6_final.v``, ``6_final.def``;
``route_gate.rst``), which started from rel-1's ``4_cts.odb`` with the flow files of this commit
(the commits after cb40ed3 change only the README and ``runs/``) at the same thread count.

Stages
------

Wall times and peaks from ``/usr/bin/time`` in the make's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall, peak
   * - synthesis, floorplan, power grid, scan
     - 63,092 logic cells, 131,149 with ABC buffers (sign-off's count)
     - 184 s + 10 s + 5 s + 36 s
   * - placement
     - -0.311 ns, TNS -2.6 ns at slow (functional mode)
     - 1,002 s, 0.9 GB
   * - clock tree, after repair
     - -0.225 ns, TNS -0.443 ns; hold +0.174 ns slow, +0.051 ns fast (210 hold buffers); 43
       chained rebuffer cells removed
     - 473 s, 1.2 GB
   * - global route, after repair
     - -0.813 ns, TNS -7.133 ns at slow, 0 overflow; fast hold -0.085 ns; 58 chained rebuffer
       cells removed; routed past the gate (``ROUTE_ANYWAY``); detailed route 0 violations
     - 5,283 s, 6.7 GB
   * - ECO rounds 1 and 2
     - extracted +0.180 ns, hold +0.092 / +0.017 ns (slow / fast), 0 slew and 0 capacitance
       pins: no repair, database passed on, not routed again (both rounds)
     - 128 + 18 s, 131 + 17 s
   * - antenna stage
     - 0 nets over the ratio
     - 122 s, 1.8 GB
   * - clock ECO
     - 2 leaf buffers (register clock slew 0.482 ns at worst before, 0.136 ns after), 4 nets
       routed again; port registers at most 0.265 ns off their mean
     - 827 s, 6.6 GB
   * - hold ECO
     - H's and C1's ``A_ADDR[0]`` buffered for slew margin; hold fast -0.030 ns to +0.050 ns;
       92 nets routed again, 0 violations, 0 antenna nets; setup +0.180 ns
     - 917 s, 6.9 GB
   * - finish (fill, netlist, GDS)
     -
     - 47 s, 1.0 GB

Base to GDS: 02:39:32 to 05:12:51. The five SRAM input pins with the least slew margin at slow after
the hold ECO (``5_5_hold.txt``), against the macros' 0.5952 ns table edge::

    SRAM pin u_core.u_c2.u_macro/A_DIN[17]            slew 0.500 ns, 16.0% below 0.5952 ns
    SRAM pin u_core.u_c0.u_macro/A_DIN[15]            slew 0.499 ns, 16.1% below 0.5952 ns
    SRAM pin u_core.u_v.u_macro/A_DIN[24]             slew 0.490 ns, 17.7% below 0.5952 ns
    SRAM pin u_core.u_v.u_macro/A_DIN[25]             slew 0.485 ns, 18.5% below 0.5952 ns
    SRAM pin u_core.u_c1.u_macro/A_DIN[17]            slew 0.482 ns, 19.1% below 0.5952 ns

The ECO revision
----------------

``make eco-revision`` on the base's ``5_5_hold.odb``, beside the base's sign-off (05:13 to 05:59):
the load stage took 2,717 s with a peak of 8.8 GB, the finishing stage 47 s. Its report
(``build/flow/reports_eco``)::

    cells: 60 added, 0 resized, 67 port buffers moved and sized up, 0 others moved, 0 removed, of 86517
    ECO, extracted         setup slow   0.180 ns TNS     0.000 ns, hold slow   0.163 ns, hold fast   0.050 ns, slew pins 0, cap pins 0
    ECO, extracted         load inputs     setup slow   0.904 ns
    ECO, extracted         ld_ready        setup slow   3.141 ns
    ECO, extracted         result outputs  setup slow   1.280 ns

These equal trial rP's ECO revision (``route_gate.rst``).

Sign-off
--------

Base, ``signoff run signoff/oolong_qp.toml -j 6 --record`` (05:13 to 07:05, beside the ECO
revision's build and sign-off; ``rel-2_signoff.txt``)::

    SIGNOFF PASS oolong_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its 15 figures to ``runs/signoff.csv``, whose
base rows are now rel-2's. ``drc`` took 6,761 s of it. Every figure equals trial rP's sign-off of
the same layout (``rP_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - rel-2, base
   * - setup, slow, func
     - +0.180 ns, ``u_core.u_seq.stage3_operands[26]`` to ``u_core.u_seq.lane1_b[29]``; outputs
       +2.129 ns (``irq``)
   * - hold, fast, func and shift
     - +0.050 ns, ``u_core.u_seq.u_regfile.g_word[25].value[9]`` to the scan input (SCD) of
       ``u_core.u_seq.u_regfile.g_word[28].value[9]``; at slow +0.163 ns, word 19 to word 27's
       scan input; outputs +0.336 ns at fast (``ld_ready``)
   * - setup, shift, slow
     - +21.845 ns, ``rst_n`` to ``u_host_regs.acknowledge_rdata[22]``
   * - slew, capacitance, fanout
     - 0 pins over at every corner; worst slew at slow C2's ``A_DIN[17]`` 0.4999 ns (at most
       0.5952); worst capacitance V's ``A_DOUT[3]`` 55.63 fF (at most 64); fanout 8 (at most 8)
   * - register clock slew, typical
     - 90.08 ps (at most 150)
   * - port-register skew, slow
     - 0.330 ns ``clk`` (at most 0.5), 0.053 ns ``s_axi_aclk`` (at most 0.522)
   * - IR drop
     - 0.131% VDD (1.57 mV), 0.118% VSS (1.42 mV) (at most 3%)
   * - power, workload, typical
     - 86.48 mW
   * - cell area, wire length, utilization
     - 1.2664e6 um2, 6.864e6 um, 56.5%
   * - endpoints
     - 35,680 timed, 4,832 under the 8 exceptions

ECO revision, ``signoff run signoff/oolong_qp_eco.toml -j 6 --record`` (05:59 to 07:53, after the
ECO revision's build and beside the base's sign-off until 07:05; ``rel-2_eco_signoff.txt``)::

    SIGNOFF PASS oolong_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``drc`` took 6,834 s of it. The ECO rows of ``runs/signoff.csv`` (16 figures) are now rel-2's.

.. list-table::
   :header-rows: 1

   * - Item
     - rel-2, ECO revision
   * - setup, slow, func (the ECO's budgets)
     - +0.180 ns, ``u_core.u_seq.stage3_operands[26]`` to ``u_core.u_seq.lane1_b[29]``; outputs
       +1.284 ns (``res_data[19]``)
   * - hold, fast, func
     - +0.050 ns, the base's path (register file word 25 to word 28's scan input); outputs
       +0.334 ns (``ld_ready``)
   * - slew, capacitance, fanout
     - 0 pins over at every corner; worst slew at slow C2's ``A_DIN[17]`` 0.4999 ns (at most
       0.5952); worst capacitance V's ``A_DOUT[3]`` 55.63 fF (at most 64); fanout 8 (at most 8)
   * - port-register skew, slow
     - 0.328 ns ``clk``, 0.053 ns ``s_axi_aclk``
   * - IR drop
     - 0.131% VDD (1.57 mV), 0.118% VSS (1.42 mV)
   * - power, workload, typical
     - 86.49 mW
   * - frozen: ports, logic, clock tree, pins, pin order, outline
     - 0 changes each (the 67 load pins excepted)
   * - cells touched by the ECO
     - 0.224% (``eco_touched_pct``)
   * - LVS
     - 241,827 instances, 85,894 nets and 265 ports compared (base: 241,885, 85,834, 265)

Both revisions of release 1.0 sign off in one ``make release``.

The project's checks
--------------------

``make -k -j 3 check-floorplan check-clocks scan-sim eco-scan-sim check-eco-pins xprop
check-power-sources``, the last step of ``make signoff`` (07:53 to 08:57, status 0)::

    check_floorplan: all passed
    clocks: CLOCKS PASS
    SCAN PASS        (base, build/oolong_qp/6_final.v)
    SCAN PASS        (ECO, build/oolong_qp_eco/6_final.v)
    check_eco_pins: PASS 67 load pins on the south edge from 800.16 to 997.92 um, in the written order
    XPROP PASS 187 cycles checked

and ``diff signoff/oolong_qp.power.toml build/flow/reports/power_sources.toml`` printed nothing.
The scan shift simulation compared every bit of all eight chains (seven of 1,055 flops and one of
88, 7,473 in all) on each revision's final netlist.

Views
-----

``make -j 3 views eco-views`` (08:57 to 09:04), then ``make compare-views final-image eco-image``
(to 09:05). Each revision's common session took 165 s and 176 s (1.35 GB), and each of the twelve
model sessions, one mode and one corner each, 57 to 73 s. Every file of the hand-off list was
written for both revisions (``build/views``, 23 files, and ``build/views_eco``, 24 with
``func_budgets.sdc``): GDS (102,055,648 and 102,165,970 bytes), abstract LEF (45,448 and 45,392),
pin list (13,936 and 13,979, 263 pins), netlists with and without supplies, SPEF at slow, typical
and fast, the func and shift models at the three corners with their resolved SDCs, and the mode
SDCs. ``make compare-views``::

    compare_views: abstract: 67 pins differ, 67 of them ld_*, 0 others; 0 ld_* pins unchanged; other differences: none
    compare_views: pin list: 67 pins differ, 67 of them ld_*, 0 others; 0 ld_* pins unchanged; other differences: none
    compare_views: PASS exactly the 67 ld_* pins differ, in the abstract and in the pin list

This run's two images were ``final.png`` and ``final_eco.png`` in this folder until release 1.1's
(run r12c, ``r12.rst``) replaced them.
The figures that the integration notes take from these models are in ``views.rst``.

What did not run
----------------

- Nothing of ``make release`` was skipped or started by hand. The make's log was read for its
  verdict lines, stage walls and check lines; the sign-off logs under ``build/signoff`` were read
  only through ``report.json``.
- The run took 6 hours 26 minutes, longer than the five and a half that were estimated: the scan
  shift simulations of both netlists (08:01 to 08:57, after compiling from 07:53) run only once
  both sign-off runs have ended.
- The global route's gate is still missed (-0.813 ns), so the run routed past it
  (``ROUTE_ANYWAY``, ``route_gate.rst``).

Earlier run rel-1
-----------------

Run rel-1 built release 1.0 from commit f47aed1 with the flow before trial rP. Its record is kept
as it was written; run rel-2 above supersedes its figures. Run rel-1 built in a clean clone, with ``build/`` a link to an
empty scratch folder and the checkout unchanged during the run. It started as::

    make release BACKEND_THREADS=8 SIGNOFF_ARGS=--record

at 12:46:49 (synthesis to placement at six threads, ``FLOW_THREADS``, the later stages at eight).
The base revision reached GDS at 17:44:18, 4 hours 57 minutes later. At that pace the make's
remaining steps (the ECO revision, then both sign-off runs, then the project's checks, then the
views) would have ended after 20:00, so the make was stopped once the base's finishing stage had
ended (``make: *** ... Terminated`` while it copied the base database for the ECO revision; that
folder was removed), and the remaining targets of ``make release`` were started by hand in the
same clone, on the same build folder, some side by side:

.. code-block:: text

    17:44  make eco-revision BACKEND_THREADS=8
    17:44  signoff run signoff/oolong_qp.toml -j 6 --record
    (after eco-revision)
           signoff run signoff/oolong_qp_eco.toml -j 6 --record
           make views final-image BACKEND_THREADS=8
           make eco-views eco-image BACKEND_THREADS=8
           make compare-views
           make -k -j 3 check-floorplan check-clocks scan-sim eco-scan-sim check-eco-pins xprop \
             check-power-sources BACKEND_THREADS=8

These are the commands of the ``signoff`` and ``release`` recipes of the ``Makefile`` with the
same arguments, but for the base sign-off's ``-j 6`` in place of ``-j 8``, which sets only how
many checks run at once. ``make release`` as one command has therefore still not run end to end.

During its first hour the run shared the machine with a CI check of the next commit (four cores,
13:07 to 13:41) and with trial c2 (six threads, 13:50 to 14:20, ``route_gate.rst``), which
lengthened placement, the clock tree and the route stage. Its results do not depend on that: the
clock tree (-0.225 ns, TNS -0.443 ns), global route after repair (-0.457 ns, TNS -1.853 ns) and
the first ECO round (6,152 cells, 2,987 nets, +0.251 ns placed) equal run r11-7's figures.

Stages
~~~~~~

Wall times and peaks from ``/usr/bin/time`` in each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall, peak
   * - synthesis to scan
     - 63,094 cells without ABC buffers, 861,116 um2
     - 174 s + 14 s + 7 s + 40 s
   * - placement
     - -0.311 ns at slow (functional mode)
     - 1,087 s, 0.9 GB
   * - clock tree, after repair
     - -0.225 ns, TNS -0.443 ns; hold +0.174 ns slow, +0.051 ns fast; 43 chained rebuffer
       cells removed; SRAMs clocked 0.796 to 2.347 ns ahead of their registers (C2 the most)
     - 587 s, 1.2 GB
   * - global route, after repair
     - -0.457 ns, TNS -1.853 ns, 0 overflow; 57 chained rebuffer cells removed; fast hold
       -0.242 ns; routed past the gate (``ROUTE_ANYWAY``); detailed route 0 violations
     - 5,108 s, 6.5 GB
   * - ECO round 1
     - extracted -1.354 ns, TNS -8.956 ns, 35 slew and 15 capacitance pins; after electrical
       repair +0.251 ns; 6,152 cells new, resized or moved, 2,987 nets
     - 452 s, 2.0 GB
   * - ECO round 1, routing
     - two antenna rounds (107 + 4 + 1 diodes, 3 jumpers), 0 violations
     - 8,016 s, 9.3 GB
   * - ECO round 2
     - +0.149 ns, hold +0.144 ns slow, +0.024 ns fast: no repair
     - 185 s + 22 s
   * - antenna stage
     - 0 nets over the ratio
     - 169 s, 1.8 GB
   * - clock ECO
     - 2 leaf buffers (register clock slew 0.515 ns at worst before, 0.147 ns after), port
       registers at most 0.252 ns off their mean
     - 932 s, 6.6 GB
   * - hold ECO
     - hold fast -0.003 ns to +0.051 ns; V ``A_DIN[25]`` and C2 ``A_DIN[17]`` buffered for slew
       margin; 14 nets routed again, 0 violations, 0 antenna nets; setup +0.149 ns
     - 997 s, 7.2 GB
   * - finish (fill, netlist, GDS)
     -
     - 60 s, 1.0 GB

The five SRAM input pins with the least slew margin at slow after the hold ECO
(``5_5_hold.txt``), against the macros' 0.5952 ns table edge:

.. code-block:: text

    SRAM pin u_core.u_h.u_macro/A_ADDR[0]             slew 0.494 ns, 16.9% below 0.5952 ns
    SRAM pin u_core.u_c1.u_macro/A_ADDR[4]            slew 0.478 ns, 19.7% below 0.5952 ns
    SRAM pin u_core.u_c0.u_macro/A_DIN[15]            slew 0.474 ns, 20.4% below 0.5952 ns
    SRAM pin u_core.u_c1.u_macro/A_DIN[17]            slew 0.473 ns, 20.5% below 0.5952 ns
    SRAM pin u_core.u_c1.u_macro/A_DIN[18]            slew 0.462 ns, 22.4% below 0.5952 ns

The ECO revision
~~~~~~~~~~~~~~~~

``make eco-revision`` on the base's ``5_5_hold.odb`` (17:44 to 18:23, beside the base's sign-off):
the load stage took 2,273 s with a peak of 10.6 GB, the finishing stage 56 s. Its extracted
figures: setup +0.145 ns at slow, hold +0.142 ns slow and +0.051 ns fast; load inputs +0.414 ns,
``ld_ready`` +2.928 ns, result outputs +1.621 ns with the ECO's budgets. These equal run r11-7's
ECO revision.

Views
~~~~~

``make views final-image`` (18:23 to 18:33) and ``make eco-views eco-image`` (18:33 to 18:43):
each revision's common session (172 s and 138 s, 1.36 GB) and six model sessions, one mode and one
corner each (54 to 86 s). Every file of the hand-off list was written for both revisions
(``build/views``, ``build/views_eco``): GDS (103,507,900 and 103,623,270 bytes), abstract LEF
(45,448 and 45,392), pin list (13,936 and 13,979), netlists with and without supplies, SPEF at
slow, typical and fast, the func and shift models at the three corners with their resolved SDCs,
and the mode SDCs (the ECO's with ``func_budgets.sdc``). ``make compare-views``::

    compare_views: abstract: 67 pins differ, 67 of them ld_*, 0 others; 0 ld_* pins unchanged; other differences: none
    compare_views: pin list: 67 pins differ, 67 of them ld_*, 0 others; 0 ld_* pins unchanged; other differences: none
    compare_views: PASS exactly the 67 ld_* pins differ, in the abstract and in the pin list

Those two images were in this folder as ``final.png`` and ``final_eco.png`` until run rel-2's
replaced them.

Clock tree path arcs of rel-1's func models (the first value of each ``cell_rise`` table of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins, read from the .lib
files with a short Python script that is not committed), in ns:

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` min
     - ``clk`` max
     - ``s_axi_aclk`` min
     - ``s_axi_aclk`` max
   * - base, slow
     - 0.359
     - 2.922
     - 2.993
     - 3.063
   * - base, typ
     - 0.239
     - 1.980
     - 1.893
     - 1.955
   * - base, fast
     - 0.169
     - 1.451
     - 1.283
     - 1.327
   * - ECO, slow
     - 0.359
     - 2.922
     - 2.993
     - 3.063

``doc/integration.rst`` still gives r11-6's (0.382, 2.984, 2.966 and 3.026 ns at slow); the two
differ by at most 0.062 ns.

Sign-off
~~~~~~~~

Base, ``signoff run signoff/oolong_qp.toml -j 6 --record`` (17:44 to 19:37, 6,745 s, 8.3 GB;
``rel-1_signoff.txt``)::

    SIGNOFF PASS oolong_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures to ``runs/signoff.csv`` (the base
rows of that file are now rel-1's). DRC took most of the run (about 97 minutes in one deck). Its
figures:

.. list-table::
   :header-rows: 1

   * - Item
     - rel-1, base
   * - setup, slow, func
     - +0.149 ns, ``u_core.u_seq.rec_state[1]`` to ``u_core.u_seq.divsqrt_b[11]``
   * - hold, fast, func and shift
     - +0.052 ns, ``u_core.u_c1.macro_write_data[26]`` to ``u_core.u_c1.u_macro/A_DIN[26]``
       (the same endpoint is the worst hold at slow, +0.142 ns)
   * - setup, shift, slow
     - +22.813 ns, ``rst_n`` to ``u_host_regs.acknowledge_rdata[22]``
   * - slew, capacitance, fanout
     - 0 pins over at every corner; worst slew at slow H's ``A_ADDR[0]`` 0.4944 ns (at most
       0.5952); worst capacitance V's ``A_DOUT[14]`` 62.08 fF (at most 64); fanout 8 (at most 8)
   * - register clock slew, typical
     - 101.75 ps (at most 150)
   * - port-register skew, slow
     - 0.323 ns ``clk`` (at most 0.5), 0.054 ns ``s_axi_aclk`` (at most 0.522)
   * - IR drop
     - 0.146% VDD, 0.126% VSS (at most 3%)
   * - power, workload, typical
     - 86.68 mW
   * - endpoints
     - 35,676 timed, 4,824 under the 8 exceptions

ECO revision, ``signoff run signoff/oolong_qp_eco.toml -j 6 --record``. The first start (from
18:23) had passed 29 checks when the machine's session ended during ``drc``. It was started again
on the same clone and databases, unchanged, from 20:53 to 22:50 (7,011 s, 9.8 GB;
``rel-1_eco_signoff.txt``)::

    SIGNOFF PASS oolong_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``drc`` took 6,992 s of it. The ECO rows of ``runs/signoff.csv`` are now rel-1's.

.. list-table::
   :header-rows: 1

   * - Item
     - rel-1, ECO revision
   * - setup, slow, func (the ECO's budgets)
     - +0.145 ns, ``u_core.u_seq.rec_state[1]`` to ``u_core.u_seq.divsqrt_b[11]``; outputs
       +1.629 ns (``res_data[30]``)
   * - hold, fast, func
     - +0.051 ns, ``u_core.u_c1.macro_write_data[26]`` to ``u_core.u_c1.u_macro/A_DIN[26]``;
       outputs +0.340 ns (``scan_out[6]``)
   * - slew, capacitance, fanout
     - 0 pins over at every corner; worst slew at slow H's ``A_ADDR[0]`` 0.4952 ns (at most
       0.5952); worst capacitance V's ``A_DOUT[14]`` 62.08 fF (at most 64); fanout 8 (at most 8)
   * - IR drop
     - 0.146% VDD, 0.126% VSS (at most 3%)
   * - power, workload, typical
     - 86.70 mW
   * - cells touched by the ECO
     - 0.225% (``eco_touched_pct``)

Both revisions of rel-1 therefore sign off, each in a ``signoff run`` of its own on the databases
of one clean build. They did not come from one ``make release`` (below).

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make -k -j 3 check-floorplan check-clocks scan-sim eco-scan-sim check-eco-pins xprop
check-power-sources`` (18:43 to 19:38, status 0)::

    check_floorplan: all passed
    clocks: CLOCKS PASS
    SCAN PASS        (base, build/oolong_qp/6_final.v)
    SCAN PASS        (ECO, build/oolong_qp_eco/6_final.v)
    check_eco_pins: PASS 67 load pins on the south edge from 800.16 to 997.92 um, in the written order
    XPROP PASS 187 cycles checked

and ``diff signoff/oolong_qp.power.toml build/flow/reports/power_sources.toml`` printed nothing.

What did not run
~~~~~~~~~~~~~~~~

- ``make release`` as one command, end to end (stopped after the base's GDS, as above).
- The ECO revision's sign-off did not end in the run's own session; its verdict above comes from
  a second start on the unchanged databases.
