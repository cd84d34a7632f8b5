First placements of the RTL
===========================

These runs take the RTL in the working tree at 21:53, after commit f8158a8, through synthesis, floorplan, grid, scan and
placement with ``make place``, then read the routing estimate with ``make congestion``. They
decide the outline and show where the placed timing stands against the 5% gate (worst setup slack
at least -0.43 ns).

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 111,053, of which 57,155 ABC buffers
   * - Cells without the buffers
     - 53,828 (the plan counts about 31,000)
   * - Cell area without the buffers
     - 740,257 um2 (the plan's estimate is 560,000)
   * - Macro area
     - 1,282,730 um2
   * - Die
     - 2,666.40 x 1,666.98 um (1.600:1)
   * - Core
     - 2,626.08 x 1,629.18 um, 20.16 um inside the die east and west, 18.90 um north and south
   * - Start utilization, core less the keep-out
     - 51.97%
   * - Sign-off's utilisation_pct basis, whole core
     - 47.28%
   * - AXI channel, south ECO stretch, east opening
     - 212.6 um, 464.7 um, 548.1 um

The floorplan check passes on the placed database: outline, utilization, keep-out, macro
orientations, pin sides, the free south stretch, routing layers and eight chains (seven of 872 or
873 flops on ``clk``, one of 88 on ``s_axi_aclk``). ``signoff run --early`` gives SIGNOFF PARTIAL
with lock, exceptions, constrained and sdc passed.

Placed timing
-------------

Slow corner, 5% OCV, 260 ps uncertainty, scan flops and clock gates, ideal clocks, functional mode
(``scan_en`` and ``test_mode`` held at 0), after electrical repair and legal placement:

.. code-block:: text

   functional mode, setup at slow: WNS -10.825 ns  TNS -7702.9 ns
     unit                       WNS ns    TNS ns endpoints
     top                        -7.355    -342.5       144
     u_core.g_lane              -1.782    -149.8       221
     u_core.u_divsqrt          -10.825   -1189.8       132
     u_core.u_scan             -10.466    -674.6        80
     u_core.u_seq               -8.619   -5327.6      1290
     u_host_regs                -0.784      -2.2         5
     u_load                     -0.825      -6.7        13
     u_result                   -0.560      -9.7        30

The worst path of each unit, counted in driven stages from the launching flop:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack
     - Stages (of them buffers)
   * - divide and square root
     - ``residual_carry[26]`` to ``residual_sum[19]``
     - -10.83 ns
     - 64 (24)
   * - constraint scan
     - ``entry1_r_negative[0]`` to ``best_r_one[1]``
     - -10.47 ns
     - 52 (18)
   * - sequencer
     - ``active_count[4]`` to ``r_read_address[4]``
     - -8.62 ns
     - 28 (5)
   * - sequencer (``rec_scaled_y[49]``, unnamed in this netlist)
     - ``phase[4]`` to ``rec_scaled_y[49]``
     - -7.35 ns
     - 32 (15)
   * - FMA lane
     - ``stage1_shift[1]`` to ``stage2_signed_sum[73]``
     - -1.78 ns
     - 45 (6)
   * - load
     - ``header_n[0]`` to ``loaded_n[2]``
     - -0.82 ns
     - 37 (4)

The divide, scan and FMA paths carry 39, 33 and 38 logic levels, against the 25 to 30 that one stage
holds at the slow corner. Placement cannot close them; the RTL must. The sequencer's address path
has only 22 logic levels but drives 0.11 to 0.14 pF from ``nand2_1``, ``a21oi_1`` and ``nand4_1``
with 1.3 to 2.0 ns slews, which setup repair can size and buffer.

With the flow's own constraints, where ``scan_en`` and ``test_mode`` are free, the test-mode reset
bypass (``test_mode`` through the reset multiplexer to every RESET_B, -3.1 ns) and ``scan_en`` to
the scan enables of the capture registers (-1.4 ns) also fail. Both ports are held constant in
``func`` and have 40 ns in ``shift``, so they are not repaired here.

Routing estimate
----------------

Global routing of the placed design, with 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 held back:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          241271        134107           55.58%             0 /  0 /  0
   Metal3          427240        265919           62.24%             2 /  0 / 19
   Metal4          584526        171633           29.36%             0 /  3 /  8
   Metal5          801739        239158           29.83%             2 /  0 / 47
   Total          2054776        810817           39.46%             4 /  3 / 74

55 of the 62 overflowing cells lie in the C channel above the east end of R_odd (x 2,000 to 2,045,
y 1,390 to 1,440), where the register file's word clocks and C's capture nets meet the east
opening. Setup read 0.9 ns worse with the estimated routes (WNS -11.76 ns).

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth (ORFS, Yosys)
     - 203 s
     - 0.54 GB
   * - floorplan
     - 9 s
     - 0.36 GB
   * - pdn
     - 7 s
     - 0.27 GB
   * - scan (global placement and stitching)
     - 51 s
     - 0.30 GB
   * - place (repair and legal placement)
     - 642 s
     - 0.66 GB
   * - congestion (global route estimate)
     - 500 s
     - 1.21 GB

The picture of this placement is ``place.png``: macros in grey, cells in blue, flops in green, the
keep-out in orange, soft blockages at the channel mouths in pale green and the block's pins in red.
