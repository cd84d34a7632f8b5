Clock tree: SRAM clock taps and the AXI tree
============================================

The clock tree stage (``flow/cts.tcl``) builds the ``clk`` and ``s_axi_aclk`` trees with the
kit's fanout limit of 8 (leaf clusters of 8, 60 um diameter, trunk buffered every 100 um). The nine
SRAM clock pins are taken off the ``clk`` net before the tree is built and hung afterwards on a tap
of the ungated trunk, so that each macro is clocked at least 0.6 ns before the registers around it
(the capture flops on its outputs and the flops that reach its inputs through at most eight gates).

First attempt: one tap buffer at the macro
------------------------------------------

On the stand-in netlist the tree's leaves arrive at 2.6 ns (slow corner, placement estimates), and
the trunk nets near the far macros are already at 2.3 to 2.4 ns. The nearest net early enough for
``C0`` was 1,428 um away. One ``sg13g2_buf_16`` at the macro, driving the whole wire back to the tap,
gave a clock slew of 0.77 ns at the macro pin::

    slew_max_rise 0.766192

which breaks the macro's own 0.595 ns limit and the 0.2 ns we allow for its clock.

Second attempt: a buffer every 200 um
-------------------------------------

A buffer every 200 um kept the slew down, but each stage cost 0.18 ns, so the chain from the trunk
to ``C0`` arrived as late as the H-tree and the retry found no earlier tap::

    cts: u_c0     tap net15041   level  1,  1428 um, 8 buffers, macro 2.013 ns slew 0.048 ns, registers from 2.606 ns, advance 0.593 ns
    Error: cts.tcl, 306 cts: no tap on the clk tree reaches u_core.u_c0.u_macro 0.750 ns ahead

Fix: a buffer every 400 um
--------------------------

With ``sg13g2_buf_16`` every 400 um a stage costs about 0.15 ns and the slew stays under 0.12 ns.
The trunk is buffered every 100 um, so a dedicated chain reaches a distant macro sooner than the
H-tree reaches the registers beside it. The stage picks the tap with the fewest buffers that can
make the register arrival less 0.75 ns, measures, and tries an earlier tap if it falls short.

The AXI tree (88 registers at the north-east corner) arrived 1.1 ns before the core tree on the
real netlist, which made every crossing a hold repair. A chain of eleven ``sg13g2_buf_2`` at the
``s_axi_aclk`` port now brings its mean arrival to within 2 ps of ``clk``'s at the slow corner.

Results on the full design
--------------------------

Database ``build/oolong_qp/4_cts.odb`` from the first placed full-size netlist, measured by
``scripts/check_clocks.tcl`` (placement estimates; the same script runs on the routed database).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` registers, mean insertion delay
     - 3.120 ns
     - 1.686 ns
   * - ``clk`` skew (max less min over 6,109 registers)
     - 0.482 ns
     - 0.276 ns
   * - ``s_axi_aclk`` mean insertion delay (88 registers)
     - 3.095 ns
     - 1.543 ns
   * - SRAM clock advance, least of the nine (``C2``)
     - 0.742 ns
     - 0.306 ns
   * - SRAM clock advance, most of the nine (``J_even``)
     - 0.942 ns
     - 0.447 ns
   * - SRAM clock slew, worst (``C1``)
     - 0.110 ns
     -
   * - Port registers, worst distance from the mean (bar 0.5 ns)
     - 0.251 ns
     - 0.127 ns

After the tree the SDC is read again with ``clock_tree_built`` set, and setup and hold are repaired
(hold with 50 ps to spare at both corners):

.. list-table::
   :header-rows: 1

   * - Check
     - Before repair
     - After repair
   * - Setup WNS, slow
     - -10.849 ns
     - -2.892 ns
   * - Setup TNS, slow
     - -13,841 ns
     - -3,792 ns
   * - Hold WNS, slow / fast
     -
     - 0.127 / 0.050 ns

The stage took 19 minutes and 0.93 GB on eight threads, most of it in setup repair. The setup
misses are logic depth in ``qp_divsqrt``, ``qp_scan`` and ``qp_seq`` (60 levels on the worst
divider path at placement), which the tree does not change.

Not checked here: the advance and slews with extracted wires, which ``check_clocks.tcl`` measures
on the routed database.

Fanout and leaf placement
-------------------------

Sign-off on the routed database (``signoff_first_route.rst``) found two clock buffers at 16 loads,
on the load stream's entry gates, and 27 clock pins over 150 ps of slew at typical. The second came
from leaf buffers of ``u_result``'s gated trees that the builder had put over ``R_even``, so that
legalization moved them into the C channel, 600 um from their flops::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_load.g_entry[0].u_entry_gate.gated_clk/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 451.77 ps (at most 150), u_result.beat_high[0]$_SDFF_PP0_/CLK; 27 of 6197 pins over

The tree is now built with ``-obstruction_aware``, and a clock net over 8 loads is split into groups
of 8 neighbouring loads behind a buffer each. On the rtl-6b placement the split inserted 4 buffers
and left no clock buffer over 8 loads, and the farthest load of a gated tree's buffer fell from
about 640 um to under 470 um. This was checked on the tree alone; the typical slew has not yet been
measured through routing.

On rtl-6b the whole stage took 12 minutes and 1.05 GB on seven threads. Every SRAM is clocked
0.803 to 1.164 ns ahead of its registers at the slow corner with at most 0.102 ns of clock slew,
``clk`` skew is 0.397 ns and the port registers are within 0.174 ns of the mean
(``CLOCKS PASS``). Setup is -2.116 ns (TNS -428 ns) and hold +0.054 / +0.051 ns after repair, so
the database still misses the routing gate.
