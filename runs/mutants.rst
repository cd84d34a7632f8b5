Mutant survivors 3, 29, 92 and 96
=================================

Sign-off's mutant check has left the same four survivors in every run since RTL revision r10
(run r11-6 among them). We read each one in the mutated netlist that the check writes
(``mutants/mutated.v``), made the same change in a copy of the RTL, and simulated the copy beside
an unchanged one. None of the four changes an output of the block for any input we could find.
Three of them cannot change one at all (survivors 3, 92 and 96), and the fourth (29) only moves
operations inside the drop's rotation phase without moving its end. We therefore added no test. A
test must fail on its mutant, and none can, so the bench, the case files and the generator are
unchanged and the survivors stay in the check's results.

Survivor 3: ``inf_b`` of lane 1
-------------------------------

The comparison ``b[22:0] == 23'd0`` at ``rtl/qp_fma.sv:53`` is stuck at 1 in lane 1, so
``inf_b`` is set for a NaN on the b input as well as for an infinity. The flag feeds ``invalid``,
``inf_product``, ``stage1_inf`` and ``stage1_inf_sign``. For a b that is not a NaN it is
unchanged. For a NaN b, ``nan_b`` sets ``any_nan`` and ``stage1_nan`` whatever ``inf_b`` is, and
the packing in stage 4 returns the quiet NaN 0x7FC00000 ahead of the infinity case.
``stage3_inf`` and ``stage3_inf_sign`` are read only while ``stage3_nan`` is clear. So ``result``
and ``out_valid`` are the same in every cycle, whatever problem data reach lane 1's b input, and a
case with NaN or infinite operands on that input passes on the mutant as it does on the RTL.

We proved it for the module with Yosys: a miter of ``qp_fma`` and a copy with the comparison
replaced by 1 (in both lanes, which covers the mutant), flattened and merged, then
``sat -tempinduct -prove trigger 0 -set-init-zero``. The base cases hold and the induction step
closes at length 4, the depth of the pipeline::

    Induction step proven: SUCCESS!

The same script on a copy that also ties ``nan_b`` to 0, so that a NaN b is taken as an infinity,
finds a counterexample in its base case (``model found for base case: FAIL!``). The scripts and
logs are in ``build/h_mut/proof``.

Survivor 29: lane 0 taken by -b X
---------------------------------

The mutant inverts a constant 0 in the multiplexer of ``rec_use_lane`` (the tool names the line
of the -b X branch, ``rtl/qp_seq.sv:1709``). In the cycle in which the recurrence issues -b X on
lane 1, it marks lane 0 as taken by the recurrence as well. The recurrence has no operation for lane
0 in that branch, and lane 0 gets the empty descriptor it would get anyway, because in
``PH_DROP_ROTATE`` the carry sweep's operations are built after stage 1. What changes is that the
sweep cannot issue its FMA or its product for an even column in that cycle and issues it later.

The schedule of the rotation phase is a function of q, k and the skipped rotations alone. Data
enter only through the zero test of the fresh element H[i+1][i], which is R[i+1][i+1]. A solve
cannot reach a drop with a zero diagonal element of R. An add writes R[q][q] = 0 only when d_q to
d_(n-1) are all zero, so s2 = 0. With a dependence tolerance of 0 or more that pass does not add,
and with a negative one it takes a full step with an infinite or NaN t2 and z = 0, which writes
NaN to x and ends the solve with a fault. A drop writes h = rt 2^e on the diagonal, with rt at
least 1, which is never zero. So every reachable drop with a rotation is one of the 496 pairs
2 <= q <= 32, 0 <= k <= q-2 with no skipped rotation. We built one problem for each pair. It has n = q, a diagonal J0 with entries
0.6 + 0.03 i, constraint rows e_0 to e_(q-1) with b_i = 2 - 0.01 i (added in index order), and a
last row e_k - 0.5 times the sum of the other rows, with b 0.01 above its value at that point.
That row lies in the span of the active normals, so t2 is infinite and r is positive in slot k
alone, and the model drops exactly slot k at q. The 496 solves (20.3 million cycles) ran as case
files on the unchanged RTL and on the mutated copy:

- every result frame, ``PERF_*`` register, ``irq`` edge and port level was the same;
- both lanes' operands and every write to J, R and V were the same in every cycle outside
  ``PH_DROP_ROTATE``, and every rotation phase ended in the same cycle;
- inside the phase the sweep's operations moved, and -b X went out one cycle earlier in 18
  rotations and never later;
- all 4,960 intervals between successive rotations were 38 cycles in both, the loop that the
  algorithm specification gives (Algorithm, numerics and sequencing, Recurrence).

The twelve bench runs give the same port traces on both copies. This is an exhaustive simulation
of the reachable drops, not a proof, and the skipped drop rotation is argued unreachable rather
than simulated.

Survivor 92: ``sweep_urgent_above``
-----------------------------------

The start condition of the sweep at ``rtl/qp_seq.sv:2721`` is inverted in the enable of
``sweep_urgent_above`` alone. That register is not written in the start branch, so under the
mutant it is never written and keeps its reset value 0. It is read only by the term of
``b_from_urgent`` that holds the urgent FMA (the first column of row L, which is X of the next
rotation) while the queue's first entry belongs to row ``sweep_urgent_above`` at a column no later
than its own.

That term is never true in the RTL either. The urgent entry of row L comes from ``lead_issue``,
which needs ``lead_clear``. For L > k, ``lead_clear`` needs a queue pop of row L-1 at column L+2
or later (``sweep_pop_row`` and ``sweep_pop_column`` are set to row 31 at the start of every drop
and written only by queue pops). The queue is in order, and the sweep's cursor pushes whole rows in
order, so from then on no entry of row L-1 at a column up to L+2, and no entry of an earlier row,
is queued or staged. For L = k, row k-1 is not swept. The mutant compares with row 0 instead. For
k = 0 and L >= 2, row 0 comes before row L-1 and the same reasoning applies. For L = 1 both forms
compare with row 0, for L = 0 row 0's queue entries start at column 3 and the urgent one is column
2, and for k >= 1 row 0 is never swept. Both forms of the term are therefore false in every cycle,
and the mutant is equivalent. A counter in the simulated copies saw neither form true in the twelve
bench runs or the 496 solves above, and the lane and write traces were equal in every cycle.

Survivor 96: ``gen_advance``
----------------------------

The mutant inverts the value that ``gen_advance`` takes when no item of the generator's case sets
it (the tool names the line of the last item that does, ``PH_DROP_SHIFT``). ``gen_advance`` then
becomes 1 in ``PH_IDLE``, ``PH_SCAN_WAIT``, ``PH_SET_P``, ``PH_PASS``, ``PH_T2``,
``PH_RATIO_WAIT``, ``PH_DECIDE``, ``PH_DROP_ROTATE``, ``PH_DROP_FINISH``, ``PH_DRAIN`` and
``PH_END``. Its readers are the column stream, which reads it only in ``PH_ADD`` and
``PH_DROP_STREAM`` where it is unchanged, and the increment of ``count_cycle``.

``PH_SET_P`` and ``PH_DECIDE`` assign ``count_cycle`` in every cycle, so the increment is
overridden. ``PH_SCAN_WAIT``, ``PH_T2`` and ``PH_RATIO_WAIT`` are entered with 0, set 1 in their
first cycle, read only ``count_cycle == 0`` and leave through an assignment of 0. The mutant counts
on from 1 instead of holding it and would reach 0 again only after 255 more cycles, while these
phases wait for the scan or the divider, which answer at a fixed latency (4, 13 and 4 cycles in
the traced runs). The other phases do not read ``count_cycle``, and every way out of them passes
an assignment of 0 (the end of a drain, or ``PH_PASS`` into ``PH_DOT``) before a phase that reads
it. ``PH_END`` and ``PH_IDLE`` lead to ``PH_COPY``, which does not read it, and then to a drain.
No output can change. The lane and write traces of the twelve bench runs and of the 496 solves were equal in
every cycle.

Mutated copies
--------------

Each copy is ``rtl/`` with one edit, in ``build/h_mut/sim/rtl_*``, built with the bench's own
Verilator command. For the traces, the copies of ``qp_seq.sv``, the unchanged one included, also
end in a monitor that prints both lanes' operands and the J, R and V writes in every busy cycle,
with the rotation starts and the two forms of the urgent-FMA hold. The 496 problems are in
``build/h_mut/sim/sw_part*.hex``, written by ``sweep.py`` there from the model.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Edit
   * - 3
     - ``assign inf_b = (field_b == 8'hFF) & 1'b1;``
   * - 29
     - ``rec_use_lane[0] = 1'b1;`` added to the -b X branch
   * - 92
     - ``sweep_urgent_above <= lead_row - 5'd1;`` removed
   * - 96
     - ``gen_advance = 1'b1`` after the generator's case in every phase that sets no value of its own

Every bench run passed on each copy. Under the check's own mutants it is the same: each of the
four is counted as survived, and its last run (``mutants/runs/N.log``, the long-drop run) ends in
``BENCH PASS``. No bench line fails under any of them.

Results
-------

The first run is ``build/h_mut/base``, ``signoff run signoff/oolong_qp.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit 17f6c1b with no tracked file changed. The
second is the same command into ``build/h_mut/signoff`` on commit 3c848f6, whose changes since
17f6c1b are in the flow, scripts and documents and touch no input of these checks. Its working tree
had no change to a tracked file, because this record, the only file added, was written after it.
The draw was the same, and ``mutants.csv`` is equal in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/h_mut/base``
     - ``build/h_mut/signoff``
   * - mutants, all
     - 28 of 30 (93.3%), 2 proved equivalent, 1 set aside
     - 28 of 30 (93.3%), 2 proved equivalent, 1 set aside
   * - mutants, control
     - 18 of 20 (90%), 2 proved equivalent
     - 18 of 20 (90%), 2 proved equivalent
   * - survivors
     - 3, 29, 92, 96
     - 3, 29, 92, 96
   * - coverage, lines and branches
     - 98.0%, 97.5%
     - 98.0%, 97.5%

Bench time
----------

Both runs are ``signoff run signoff/oolong_qp.toml --only lock,design,bench -j 4``:
``build/h_mut/bench_before`` on 17f6c1b and ``build/h_mut/bench`` on 3c848f6, with the same bench
and cases. The figures are Verilator's wall times. The machine carried other work during the
second run (load average 3 to 6 when it started), which accounts for the difference.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, s
     - After, s
   * - workload
     - 2.86
     - 3.26
   * - cases, review
     - 1.15
     - 1.19
   * - cases, numerics
     - 0.94
     - 1.12
   * - cases, long_drops
     - 5.09
     - 6.74
   * - frames
     - 0.22
     - 0.25
   * - reload
     - 0.09
     - 0.07
   * - backpressure
     - 3.34
     - 3.65
   * - axi
     - 0.18
     - 0.20
   * - reset_core
     - 0.36
     - 0.37
   * - reset_axi
     - 0.50
     - 0.86
   * - reset_both
     - 0.38
     - 0.48
   * - reset_stream
     - 0.20
     - 0.23
   * - total (``rtl_simulation_s``)
     - 15.3
     - 18.4

What is left
------------

Survivor 29 rests on simulation of every reachable drop and not on a proof. Survivors 92 and 96
rest on the arguments above, checked by simulation, and only survivor 3 is proved formally. The
check's own proof gives up on each of them after about a minute on the whole design, so the four
will keep appearing as survivors. The guard in ``b_from_urgent`` is dead logic
in the RTL as it stands.

The bench holds every rotation interval to at most 40 cycles. Every drop in the 496 solves ran at
exactly 38, so a check of 38 for successive drop rotations would be tighter. It would not catch
any of these four mutants.
