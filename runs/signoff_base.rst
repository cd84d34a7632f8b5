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
     - still running
     - 
     - global route 0 overflow, setup -1.399 ns before repair and -0.467 ns after (hold -0.084 ns
       at fast); routed on request; detailed routing at 10,420 violations after its third pass
   * - finish, signoff
     - not reached
     -
     -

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

Not reached: detailed routing was still in its passes (34,060 violations after the first, 11,414
after the second and 10,420 after the third, about ten minutes each at eight threads), so no
extracted timing, DRC, LVS, antenna, IR or electrical result exists for the frozen RTL.
