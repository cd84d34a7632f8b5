Placement settings: density, timing-driven mode and setup repair
================================================================

All runs start from one netlist (RTL working tree at 22:29, after a423627: 110,231 cells after
synthesis, 53,390 without ABC buffers) and one floorplan and grid. Each was read at placement: the
routing estimate of ``flow/congestion.tcl``, the worst paths by unit, and the picture.

Timing-driven global placement
------------------------------

``global_placement -timing_driven``, also with the reweighting overflows given explicitly, printed
no timing-driven iteration and ended at iteration 452 with the same HPWL (3.254455e+06 um) as without
it; the stitched databases were identical to the byte. The option has no effect in this build, so
the flow does not set it.

Target density
--------------

At 0.55 the placer spreads the cells over every free row, the channels and their mouths included.
At 0.65 the logic gathers in the band between the macro rows:

.. code-block:: text

   density 0.55   Total          2056417        837216           40.71%             4 /  2 / 596
   density 0.65   Total          2056417        789611           38.40%             2 /  0 / 11

Estimated wire length fell from 7.52 m to 7.13 m.

Setup repair at placement
-------------------------

After electrical repair the sequencer's paths were slow mostly from weak gates driving long nets
(``nand2_1`` into 0.14 pF with a 1.3 ns slew), not from depth. ``repair_timing -setup`` in the
functional mode (``scan_en`` and ``test_mode`` held at 0, as in ``func``) sizes and buffers them:

.. code-block:: text

   [INFO RSZ-0059] Removed 244 buffers.
   [INFO RSZ-0040] Inserted 802 buffers.
   [INFO RSZ-0051] Resized 1411 instances: 1411 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Results
-------

Functional mode, slow corner, OCV and uncertainty, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Density, repair
     - WNS ns
     - TNS ns
     - Overflow
     - Place stage
   * - 0.55, none
     - -12.47
     - -6,963
     - 596
     - 907 s (5 threads)
   * - 0.65, none
     - -11.17
     - -5,517
     - 11
     - 755 s (1 thread)
   * - 0.55, setup repair
     - -4.39
     - -1,437
     - not run
     - 1,655 s (2 threads)
   * - 0.65, setup repair
     - -3.45
     - -1,170
     - not run
     - 1,381 s (3 threads)

By unit, with 0.65 and setup repair:

.. code-block:: text

   unit                       WNS ns    TNS ns endpoints  worst path
   u_core.g_lane              -3.174    -278.3       280  stage1_shift[2] -> stage2_signed_sum[73]
   u_core.u_divsqrt           -1.438     -28.4        65  residual_sum[3] -> result[19]
   u_core.u_scan              -2.314    -156.2        78  best_u[12] -> best_exponent[0]
   u_core.u_seq               -3.453    -698.5       737  s2[1] -> divsqrt_b[16]
   u_host_regs                -1.525      -8.4         9  u_load.loaded -> solve_count[31]

The flow now places at 0.65 and repairs setup at placement. The remaining failures are paths with
more logic than one stage holds (the FMA's stage 1 to 2 with 38 levels, the scan's compare, the
sequencer's divide operand select) and ``solve_count``, a 32-bit incrementer that synthesis mapped as
a ripple of 30 gates. They are still 3.0 ns beyond the 5% gate (-0.43 ns); placement alone will not
close them.

Not yet done: the routing estimate with setup repair, and the load and result paths against the
ECO's budgets.
