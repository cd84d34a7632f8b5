Placement in CI, RTL 6598166
============================

This is the flow as ``make ci`` runs it from a clean checkout of commit 31b34f7: ORFS synthesis,
floorplan, grid, scan stitching, then global placement at a target density of 0.65 with electrical
repair and setup repair in the functional mode, and legal placement. It is the first run on the RTL
after the rework of the FMA lanes, the divide unit and the scan (``runs/place_settings.rst`` has the
runs that chose the density and the repair).

.. code-block:: text

   stage synth: wall 173.89 s
   stage floorplan: wall 7.40 s, peak 388380 kB
   stage scan: wall 43.67 s, peak 326832 kB
   stage place: wall 1473.68 s, peak 721748 kB
   timing: functional mode setup slow WNS -4.435 ns TNS -2046.3 ns
   timing: functional mode u_core.g_lane            WNS -2.883 TNS -288.9 endpoints 210
   timing: functional mode u_core.u_divsqrt         WNS -3.172 TNS -244.6 endpoints 130
   timing: functional mode u_core.u_scan            WNS -3.595 TNS -491.2 endpoints 228
   timing: functional mode u_core.u_seq             WNS -4.435 TNS -1007.0 endpoints 856
   timing: functional mode u_host_regs              WNS -2.036 TNS -13.4 endpoints 12
   check_floorplan: all passed

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold
     - Overflow
     - DRC
     - Area um2
   * - rtl-4 (``place_rtl.rst``)
     - working tree after f8158a8
     - place, no setup repair
     - -10.83
     - -7,702.9
     - not run
     - 74
     - not run
     - 2,194,257
   * - ci-1
     - 6598166
     - place, setup repair
     - -4.44
     - -2,046.3
     - not run
     - not run
     - not run
     - 2,304,885

At the start of setup repair the worst endpoint was the recurrence's square-sum register
(``rec_square_adjusted``) in the sequencer, at -7.78 ns. After repair the sequencer is still the
worst unit, and every arithmetic unit is 2.9 to 3.6 ns short. The unit-level runs of the rework gave -2.0 ns for the divider and -0.8 ns for
the scan's entry stage, so wires and placement in the full design cost another 1 to 3 ns. The
placed design is still 4 ns from the 5% gate, so the clock tree and routing were not started on it.
The whole ``.ci/run`` took 37 minutes, against the 20 aimed at, most of it in setup repair.

The flow has moved on since this run: removing the chained rebuffer cells that setup repair leaves
took the same RTL to -1.86 ns (``place_chains.rst``).
The same flow from a clean checkout of be95796 (``make place early check-floorplan``, 5 threads, 33
minutes) read ``functional mode setup slow WNS -3.230 ns TNS -397.4 ns``, with the floorplan check
and the early run passing. The run-to-run spread against rtl-6b (-1.86 ns) is not explained yet.
