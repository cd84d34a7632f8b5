Base level to GDS and sign-off, run rtl-8
==========================================

Run rtl-8 is the frozen RTL (d2d5c1d) taken from a clean checkout to GDS. The flow files are those
of commit 44ec022. Global placement (the scan stage) ran at five threads, placement at six and the
clock tree, routing and finish at eight. The flow now pins every flow stage at six threads, and CI's
placement of the same netlist at six (commit de3c742) read -0.158 ns, so a clean ``make signoff``
will not repeat this layout bit for bit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Peak memory
     - Result
   * - synth
     - 211 s
     - 0.66 GB
     - 62,764 cells without ABC buffers, 859,998 um2
   * - floorplan, pdn, scan
     - 18 s, 9 s, 70 s
     - 0.40 GB
     - 2,736.00 x 1,712.34 um, 51.90%; 199 C write registers set down in the channel; 8 chains
   * - place
     - 909 s
     - 0.80 GB
     - setup -0.255 ns, TNS -1.2 ns (round 1 -0.397 ns, round 2 -0.194 ns before legalization)
   * - cts
     - 614 s
     - 1.10 GB
     - setup -0.195 ns, hold +0.161 / +0.048 ns (slow / fast); SRAM clocks 0.82 to 2.52 ns ahead
   * - route
     - 5,439 s
     - 6.39 GB
     - global route 0 overflow, setup -1.399 ns before repair and -0.467 ns after (hold -0.084 ns
       at fast); routed on request; detailed route clean after 8 passes (34,060, 11,414, 10,420,
       150, 7, 5, 5, 0 violations); 54 antenna nets after it, 2 after one repair round, 0 after two
   * - finish
     - 56 s
     - 0.98 GB
     - fill, ``final.odb``, ``final.gds``
   * - signoff
     - 7,253 s
     - 7.77 GB
     - SIGNOFF FAIL: slack, electrical and rtl open; the rest pass or failed only on pending rows that no longer had a miss

Global routing after the clock tree read 1.2 ns worse than the tree's placement estimate, as
expected for this kit, and repair brought it to -0.467 ns, 32 ps short of the 5% gate (-0.435 ns),
with TNS -0.6 ns over three sequencer endpoints::

   functional mode, setup at slow: WNS -0.467 ns  TNS -0.6 ns
     u_core.u_seq               -0.467      -0.5         3  u_core.u_seq.rec_bank_n$_DFFE_PN1P_/Q -> u_core.u_seq.stage_writeback[447]$_DFF_PN0_/D

It was routed on request (``ROUTE_ANYWAY=1``). Two earlier attempts stopped: one at the gate as
intended, and one in antenna repair, which could not join a diode to the SRAM clock tap of C0
because the tree had fixed that net against timing repair (ODB-0373). The stage now releases those
nets before antenna repair. The gate itself had also read -4.28 ns, from the test-mode reset bypass
that the timing report had left free; it now reads the functional slack.

Clock trees
-----------

``scripts/check_clocks.tcl`` on ``4_cts.odb`` (placement estimates)::

   clock        corner registers    min ns   mean ns    max ns   skew ns
   clk          slow        7368     3.008     3.234     3.398     0.390
   s_axi_aclk   slow          88     3.096     3.265     3.317     0.221
   u_core.u_c2.u_macro          slow      0.740    0.043       101     3.259     3.335    2.518
   u_core.u_j_even.u_macro      slow      2.391    0.064        61     3.215     3.246    0.824
   CLOCKS PASS

Every SRAM is clocked 0.82 to 2.52 ns ahead of its registers at the slow corner. C2 took a tap one
level below the root, 110 um away, since that was the nearest tap that made the 0.75 ns aim; its
2.5 ns advance comes out of the time that C2's address and write data have into the macro.

Sign-off
--------

The command was ``signoff run signoff/oolong_qp.toml -j 10 --record`` on the checkout of run rtl-8.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, placement, grid, crossings, parasitics, corners, exceptions,
       constrained, sdc, macros, bench, coverage
     - pass
     - 62,764 logic cells (93,000 allowed); every instance legal; both resets' crossings
   * - structure, antenna, equiv, clocks, gatesim
     - pass
     - each failed only on its pending row, which no longer has a miss under it
   * - slack
     - fail
     - setup -3.684 ns at slow (790 of 15,515 endpoints, TNS -423.6 ns); recovery -0.447 ns (73 of
       2,168 reset endpoints); hold -0.074 ns at fast (3 endpoints), in both modes
   * - electrical
     - fail
     - slew over 2.507 ns on 394 pins at slow (worst 4.262 ns); capacitance over 300 fF on 101 pins
       at slow, 65 at typical and 50 at fast (worst ``u_core.u_c0.read_data[56]`` 631 fF)
   * - drc, lvs, routing, power, ir, mutants, goals
     - pass
     - DRC clean (7,239 s); LVS clean; 86.0 mW on the workload at typical; static drop 0.160% VDD,
       0.095% VSS from the generated sources
   * - rtl
     - fail
     - 216 of 7,619 registers' next states and 82 of 2,540 macro inputs differ from the RTL; not traced
   * - record
     - written
     - ``runs/signoff.csv`` recorded by this run

The layout is clean where the flow judged it itself: no router violation, no antenna violation, no
overflow. Timing and electrical fail for one reason. The extracted wires are far heavier than the
flow's estimates on the long nets: the worst setup path runs through five ``sg13g2_buf_1`` fanout
buffers of a sequencer select, each driving 110 to 220 fF, and ends on a ``nand4_1`` driving
150 fF at a 2.8 ns slew::

     4  157.8280    0.8170    0.9135    4.2724 v u_core.u_seq.pick_a_low[2]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8  219.4931    1.1234    1.1205    5.3929 v fanout13645/X (sg13g2_buf_1)
     1  174.1588    2.2793    1.9617   11.2814 ^ _139532_/Y (sg13g2_nor4_2)
     1  150.5432    2.7975    3.0692   14.3506 v _139551_/Y (sg13g2_nand4_1)
                                          -3.6842   slack (VIOLATED)

The reset tree's buffers (``buf_1`` and ``buf_2`` at 120 to 330 fF) give the recovery misses, and
the capture registers of C0 to C2 drive their read data out of the channel around the R row at up
to 631 fF. Global routing after repair had read -0.467 ns on the same netlist, so the estimate
missed by over 3 ns; the rtl-4 trial showed the same gap (-3.79 ns at global route, -7.34 ns
signed off). The next steps are to repair on extracted wires before the GDS (the ECO stage of
``eco_trial.rst``, not yet in the chain) and to hold the flow's wire model to sign-off's extraction.

The project's own checks on the same layout: the floorplan check passed (``check_floorplan: all
passed``), the clock check passed at placement estimates (above), the four-state simulation passed
(``XPROP PASS 187 cycles checked``) and the power sources match the grid. The scan shift simulation traced all eight chains (7,456 flops) and failed: ``SCAN FAIL 111 mismatches``, the first on chain 0 bit 30; not traced yet.
