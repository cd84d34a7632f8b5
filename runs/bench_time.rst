Bench run time
==============

The twelve bench runs took 78 s together in ``build/signoff/tb_base`` (``signoff run
signoff/oolong_qp.toml --only lock,design,bench -j 3``, RTL working tree at 22d91ae), against the
40 s that the requirements allow. A profile of the workload run put 88% of the time in the design's
clocked logic and under 4% in the bench. Verilator evaluates the lanes, the scan products and the divider
residual at every ``clk`` edge, busy or idle, so a run costs its clock cycles, at 13,000 to 18,000
a second on this machine depending on its load. The runs held 1.23 million cycles, of which
540,000 were the five workload solves and 166,000 the full-size infeasible review case.

Fix
---

We cut cycles, not checks:

- The workload is one full-size problem with 15 adds and a drop of slot 8 at q = 12, 16
  iterations in 77,000 cycles, which is the control period's worth of solving that the throughput
  figure is about. Its first add is the q = 0 worst case, so the figures stay at 5,169 cycles per
  add iteration and 38 cycles per rotation. A first choice that dropped slot 0 left the shift of
  the rows above the dropped slot untested, which a surviving mutant showed.
- The full-size infeasible review case adds two violated rows and then meets a third that is their
  negated sum. It is dependent on them and its r has no positive entry, so the solve ends
  infeasible after 3 iterations (14,000 cycles) instead of 39.
- The long-drop cases use a diagonal J0 and constraint rows that are zero beyond their own index,
  so most add rotations are skipped while R still fills its upper triangle. Both records fail on
  the sequencer before the drop fix (``qp_seq.sv`` of 22d91ae), as the previous ones did, at
  n = 31 in the last bits of one multiplier and at n = 32 in every multiplier.
- The solves that a START or a core reset meets in the ``frames`` and ``reset_core`` runs use the
  small problem with the most iterations in their file (1,063 and 1,651 cycles) instead of the
  n = 17 problem (14,702 cycles).
- The result stall of the ``backpressure`` run is timed as 1 ms plus 100 cycles at the applied
  period, and checked in time rather than as a cycle count.

Results
-------

The second run is ``build/signoff/tb_time``, with the same command on the RTL working tree at
259693e, and the third is ``build/signoff/tb_final`` on the final cases (workload dropping slot 8,
numerics with two more problems) and the RTL working tree after 32e26e0. Every run passed in the
second and third, and every run but the long-drop run, before the drop fix, in the first.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Seconds before
     - Cycles after
     - Seconds, tb_time
     - Seconds, tb_final
   * - workload
     - 557,297
     - 30.7
     - 80,651
     - 6.4
     - 6.8
   * - cases, review
     - 191,897
     - 12.9
     - 39,785
     - 3.1
     - 3.1
   * - cases, numerics
     - 23,163
     - 2.7
     - 27,243
     - 1.9
     - 2.4
   * - cases, long_drops
     - 227,427
     - 16.1
     - 178,407
     - 13.8
     - 15.4
   * - frames
     - 35,923
     - 3.1
     - 7,883
     - 0.6
     - 0.7
   * - reload
     - 2,147
     - 0.1
     - 2,147
     - 0.2
     - 0.2
   * - backpressure
     - 118,979
     - 8.6
     - 118,021
     - 9.6
     - 10.7
   * - axi
     - 5,671
     - 0.3
     - 5,671
     - 0.4
     - 0.5
   * - reset_core
     - 26,759
     - 1.4
     - 12,737
     - 1.0
     - 1.1
   * - reset_axi
     - 18,005
     - 1.1
     - 18,005
     - 1.5
     - 1.7
   * - reset_both
     - 13,213
     - 0.7
     - 13,213
     - 1.1
     - 1.2
   * - reset_stream
     - 7,015
     - 0.5
     - 7,015
     - 0.5
     - 0.7
   * - total
     - 1,227,496
     - 78.1
     - 510,778
     - 39.8
     - 44.5

The cycle counts of tb_time differ from the column above only in the workload (81,449) and
numerics (23,163). The runs after the cut went at 12,700 and 11,500 cycles a second, against
15,700 in the first run, because placement and routing jobs shared the machine. At the first
run's rate the same cycles take 33 s, and on an idle machine (18,000 cycles a second) 28 s. The
40 s are therefore met only while the machine is lightly loaded, and the figure stays open.

Three numerics cases for fault paths, and an n = 7 problem that drops an odd slot, came after
tb_final. They bring the numerics run to 31,119 cycles and the total to 514,654, which took 42.1 s in
``build/signoff/tb_mut3`` and 34.9 s in ``build/signoff/tb_cov3``, both beside the mutant or
coverage builds of the same command.

The profile points at the RTL's own coding. Most of the time goes to the FMA lanes, first to the
bit loops of ``qp_prefix_adder`` and then to those of ``qp_lzc``, which Verilator runs as loops
at every edge. A trial copy of the prefix adder written with vector shifts and masks (the same
logic) ran the workload in 4.7 to 5.2 s instead of 6.8 s, with every check and figure the same.

What is left is mostly fixed by the tests themselves. The 1 ms result stall is 115,000 cycles,
and the two drops at q = n need 32 and 33 adds first. Together they are 58% of the cycles.
Dropping the n = 31 case would save 83,000 cycles, but it is the only drop at q = n with an odd n.

Second workload solve
---------------------

The workload then gained a second full-size problem (seed 20, three adds), loaded and started as
soon as the first result is read, so the run holds back-to-back solves as the requirements ask.
Every record of every run now also fails if its longest rotation interval is over 40 cycles, not
only the full-size ones. In ``build/signoff/lead_test`` (lock, design, bench, coverage and mutants
on the RTL of d2d5c1d) the twelve runs took 41 s, coverage read 98.0% of lines and 97.4% of
branches, and mutants 28 of 30 (93.3%) and 17 of 20 in control (85%).

RTL revision r9
---------------

Sign-off's bench check reports the twelve runs' simulation time as ``rtl_simulation_s``, the sum
of Verilator's wall times of the runs. With RTL r9 and the same twelve runs it read 18.1 s (run
r9-2's sign-off), 17.5 s (r9-2a's) and 24.0 s (r9-2c's, beside another sign-off run and the scan
shift simulation), all under 40 s. In r9-2c's run the workload took 5.4 s for 892 us of simulated
time (19,200 cycles a second) and the long-drop run 9.5 s. The bench time is therefore no longer
listed as open. The earlier 35 to 45 s were read on the machine of the runs above, under heavier
load, and were not measured again here.
