Sign-off on the first routed database
=====================================

The first full-size database to reach GDS was routed to show sign-off every class of violation. It
is built from the rtl-4 netlist (RTL working tree at 21:53), clock tree as in ``cts_sram_clock.rst``,
global route with the adjustments of ``route_layers.rst``, and detailed route with
``ROUTE_ANYWAY=1 ROUTE_REPAIR=0``: no timing repair after the tree and no antenna repair. Fill is
plain ``sg13g2_fill_*``. The command was::

    signoff run signoff/oolong_qp.toml -j 8 --out build/signoff/full

It ended ``SIGNOFF FAIL``. By the time it ran, ``build/oolong_qp/1_synth.v`` and the RTL were
already a later synthesis, so the logic checks compare the layout with a different netlist.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Peak memory
     - Result
   * - cts
     - 19 min (26 min when the machine was shared)
     - 0.93 GB
     - setup WNS -2.89 ns, hold +0.13 / +0.05 ns (slow / fast)
   * - route, global
     - 2 min
     -
     - overflow 0, setup WNS -3.79 ns, hold -0.29 / -0.49 ns
   * - route, detailed
     - 35 min (53 min for the stage)
     - 5.8 GB
     - 0 violations after 64 passes; 399 nets over the antenna ratio
   * - finish
     - 37 s
     - 0.85 GB
     - fill, ``final.odb``, ``final.gds`` with the SRAM GDS merged

Results by check
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup
     - -7.337 ns at slow (2,209 of 12,991 endpoints, TNS -3,846 ns); -0.542 ns at typical; +1.73 ns at fast
     - logic depth of the rtl-4 netlist, no repair after the tree; worst path
       ``u_seq.stage3_c_macro[0]`` to ``u_seq.lane1_a[9]``
   * - hold
     - -0.132 ns slow, -0.198 ns typical, -0.231 ns fast (51 endpoints, TNS -5.9 ns)
     - no hold repair on the routed wires
   * - clocks
     - clock-pin slew 452 ps at typical (27 of 6,197 pins over 150 ps); latency 3.54 ns; port skew 0.41 ns
       (bar 0.5 ns)
     - two leaf buffers of ``u_result``'s gated trees placed in the C channel, 600 um from their flops
   * - electrical
     - slew: 6,274 pins over at slow (SRAM ``A_BM`` pins at 166 ns, on tie nets); capacitance: 95 pins
       (``u_core.host_select_delay[0]`` 533 fF); fanout: 2 clock buffers at 16
     - one tie cell per wrapper drives every mask pin; no repair on routed wires; the tree builder left
       16 loads on the two load-stream entry gates
   * - DRC
     - 0 markers, 862 rules (main and extra)
     -
   * - LVS
     - clean: 210,858 instances, 66,168 nets, 265 ports
     -
   * - routing
     - 0 router violations; 5.95 m of wire, 498,207 vias
     -
   * - antenna
     - 399 nets (worst ratio 1,245 against 200, ``net7573`` on Metal3)
     - antenna repair was skipped
   * - IR, power
     - not run
     - the workload fails on the final netlist: the bench expects ``scan_out`` low, and the chains drive it
   * - other
     - equiv 1,585 and rtl 1,839 registers differ; gatesim, bench, coverage and mutants fail on the
       ``long_drops`` case
     - stale netlist for equiv and rtl; a sequencer fault for the rest
   * - placement, grid, parasitics, crossings, corners, macros
     - pass
     - each fails only on a pending row that no longer has a failure under it

Own checks on the same database
-------------------------------

``scripts/check_clocks.tcl`` on ``final.odb`` with extracted wires: every SRAM is clocked 0.748 to
0.965 ns ahead of its registers at the slow corner (0.323 to 0.445 ns at fast), the worst SRAM clock
slew is 0.192 ns (``C1``), ``clk`` skew is 0.753 ns at slow, and the port registers are within 0.292
ns of the mean. ``CLOCKS PASS``.

``scripts/scan_shift_sim.sh`` on ``6_final.v`` with the fast corner's cell delays traced all eight
chains (872, 873, 873, 872, 873, 873, 873 and 88 flops, every one of the 6,197 scan flops on a chain)
and then failed: 306 of 2,387 compared bits were wrong, the first on chains 1, 2 and 3 from their
first bits::

    SCAN FAIL chain 2 bit 0: scan_out 0, expected 1
    SCAN FAIL chain 3 bit 1: scan_out 1, expected 0
    SCAN FAIL 306 mismatches

This agrees with sign-off's 51 shift-mode hold misses at the fast corner on scan inputs (for example
``u_host_regs.cfg_iteration_limit[2]`` to ``u_result.skid_data[33]/SCD``, -0.231 ns) on a database
that had no hold repair after the tree; it has not been traced to the flop yet. The run took 27
minutes.
