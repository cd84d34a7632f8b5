Setup repair: chained rebuffer cells
====================================

With the RTL at 6598166 (60,926 cells without ABC buffers, 826,847 um2), placement at 0.65 with
setup repair read WNS -4.78 ns. The worst path, the sequencer's ``rec_index[0]`` to
``rec_shift[3]``, ran through 91 cells, 81 of them buffers, 75 of those named ``rebuffer``: the
repair had strung buffers in series and then given up on the path.

.. code-block:: text

   (sg13g2_sdfrbpq_1) u_core.u_seq.rec_index[0]$_DFFE_PN0P_/Q
   (sg13g2_buf_2) rebuffer9635/X
   (sg13g2_buf_8) fanout6282/X
   (sg13g2_buf_8) rebuffer9902/X
   (sg13g2_buf_8) rebuffer9897/X
   ...
   [WARNING RSZ-0062] Unable to repair all setup violations.

Fix
---

After the repair, every ``rebuffer`` cell whose only load is another ``rebuffer`` cell is removed
(361 on this netlist), electrical repair runs again, and a second setup repair sizes and swaps
without buffering. Removing the chains alone took WNS from -4.78 to -2.46 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Repair only: WNS ns, TNS ns
     - Chains removed, sizing pass: WNS ns, TNS ns
   * - whole design
     - -4.775, -1,084.4
     - -1.998, -249.9
   * - FMA lanes
     - -2.243, -104.7
     - -0.723, -5.3
   * - divide and square root
     - -2.456, -174.5
     - -0.568, -1.2
   * - constraint scan
     - -2.103, -30.0
     - -0.568, -9.4
   * - sequencer
     - -4.775, -759.6
     - -1.998, -232.5
   * - host registers
     - -2.175, -14.1
     - met
   * - result stream
     - -0.291, -1.4
     - -0.301, -1.5
   * - J_odd read capture
     - -0.116, -0.1
     - -0.116, -0.1

The paths that still fail carry more logic than a stage holds:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Logic levels
   * - sequencer ``s2[0]`` to ``divsqrt_b[8]``
     - -2.00 ns
     - 37
   * - scan ``entry1_doubled_copy[8]`` to ``took_copy[2]``
     - -0.57 ns
     - 37
   * - divide ``chunk_up[0]`` to ``result[21]``
     - -0.57 ns
     - 38
   * - sequencer ``lane_chain_q[0]`` to lane 1 ``stage1_carry_in``
     - -0.72 ns
     - 25, across the band

The routing estimate of the run before the fix was clean (no overflow on any layer) and read setup
0.7 ns worse than the placement estimate (WNS -5.49 ns).

The flow now does this at every placement. The rebuilt placement (rtl-6b) removed the same 361
links and reads WNS -1.855 ns and TNS -244.8 ns; the place stage takes 1,898 s with 5 threads and
0.76 GB.

Its routing estimate has no overflow on any layer (usage 54% on Metal2, 60% on Metal3, 28% on
Metal4, 32% on Metal5). With the estimated routes setup reads WNS -3.456 ns and TNS -697.1 ns, the
sequencer worst (-3.46 ns), then the lanes (-1.22 ns), the divide (-1.08 ns), the result stream
(-1.00 ns) and the scan (-0.95 ns). ``make check-floorplan`` passes and ``signoff run --early``
gives SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed.
