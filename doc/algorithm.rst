Algorithm, numerics and sequencing
==================================

The engine runs the Goldfarb-Idnani dual active-set method on

   minimize 1/2 x'Gx + a'x subject to c_i'x >= b_i, i = 0..m-1,

with G^-1 = J0 J0' given through its factor J0 (memory ``H``). It keeps the working factor
J = J0 Q (memories ``J_even`` and ``J_odd``) and the upper triangular R of the active normals,
J0'N = Q [R; 0] (memories ``R_even`` and ``R_odd``). Every value is FP32, and every arithmetic
operation is one FMA, one divide, one reciprocal or one square root of the units described in
:doc:`plan`. The reference model ``model/qp_model.py`` performs the same operations in the same
order, so the result frame of the RTL matches the model bit for bit. This chapter fixes that order.

Solve
-----

A solve runs as follows. q is the number of active constraints, slot k of the active set holds a
constraint index and its multiplier u_k.

1. Copy J0 into J. Compute w = J0'a and x = -J0 w.
2. Scan every inactive constraint for its slack s_i = c_i'x - b_i. If the scan saw a NaN, end with
   a numerical fault. If no slack lies below -tol_violation, end optimal. Otherwise p is the most
   violated constraint, its partial multiplier u+ starts at +0, and a pass begins.
3. A pass: if the iteration count equals cfg_iteration_limit, end with the iteration limit.
   Otherwise count one iteration and compute d = J'c_p, the norms s2 = d2.d2 (entries q..n-1) and
   dd = d.d (all entries), s_p again from the current x, and r = R^-1 d1 (entries 0..q-1).
4. The full step t2 = -s_p / s2 is infinite when q = n or s2 <= tol_dependence * dd. The partial
   step t1 = u_k / r_k, where slot k has the smallest u_j/r_j over r_j > 0, is infinite when no
   r_j is above zero. The ratio scan compares the quotients u_j/r_j exactly, without rounding,
   ranks an infinite r_j as 2^128, and keeps the lower slot of two equal quotients. Both infinite
   ends the solve infeasible. A NaN seen by the ratio scan ends it with a numerical fault.
5. Take the full step when t2 is finite and t2 <= t1 (or t1 is infinite), else the partial step
   t = t1. When t2 is finite, x moves by t z with z = J2 d2. Every multiplier moves by -t r_j, and
   u+ by +t. Each result whose sign bit is set is replaced by +0.
6. A full step adds p in slot q with multiplier u+, and the solve goes back to 2. A partial step
   drops slot k, and the solve goes back to 3 with the same p and its u+. There is no scan after
   a drop.
7. At the end of every pass that added or dropped, a NaN or infinity written to x, u, J or R
   during the solve so far ends it with a numerical fault. The same holds after step 1. The d1
   entries that a pass writes into column q of R count only when the pass adds.

A multiplier clamped at 0 whose r_j is above zero gives t1 = 0 in the next pass, a zero step that
drops it. Step lengths themselves are never tested for NaN or infinity: an infinite t2 is a
legal outcome and leads to a partial step or to infeasible.

The iteration count (``perf_iterations``, and bits 25:16 of the result header) is the number of
passes begun. ``perf_adds`` and ``perf_drops`` count the passes that ended in an add or a drop. A
pass that ends infeasible or with a fault from the ratio scan is counted in the iterations only.
With a limit of 0 the solve ends after the first scan, optimal or at the limit.

Operation order
---------------

A dot product is one chain of FMAs in index order, acc = fma(a_j, b_j, acc), whose first
operation is the product fma(a_0, b_0, -0). Unless stated otherwise the index is the row of J or
the entry of d.

.. list-table::
   :header-rows: 1

   * - Value
     - Operations
   * - w_k, d_k
     - chain over rows r = 0..n-1 of J[r][k] * v[r] (v = a or c_p)
   * - x at the start
     - x_r = fma(-1, z_r, +0), z_r the chain over k = 0..n-1 of J0[r][k] * w_k
   * - slack s_i
     - acc = fma(c_i[0], x_0, -b_i), then acc = fma(c_i[j], x_j, acc) for j = 1..n-1
   * - s2, dd
     - chains of d_k * d_k over k = q..n-1 and k = 0..n-1
   * - dependence
     - t2 is infinite when q = n or s2 <= fma(tol_dependence, dd, -0)
   * - t2, t1
     - div(-s_p, s2) and div(u_k, r_k)
   * - r
     - acc_i = d_i; for j = q-1 down to 0: r_j = div(acc_j, R[j][j]), then
       acc_i = fma(-r_j, R[i][j], acc_i) for i < j
   * - x update
     - x_r = fma(t, z_r, x_r), z_r the chain over k = q..n-1 of J[r][k] * d_k
   * - multipliers
     - u_j = fma(-t, r_j, u_j) for j < q, u+ = fma(t, 1, u+), then the clamp

The comparisons of the sequencer (the dependence test and t2 <= t1) order FP32 values as
sign-magnitude integers, with both zeros equal and the quiet NaN above positive infinity.

The scan sees the inactive constraints in groups of eight (indices 8g to 8g+7), the four even
indices of a group in increasing order before the four odd ones. A tie between two slacks keeps the
one seen first, so this order decides which of two equally violated constraints is added. The
ratio scan sees the slots in increasing order.

Givens rotations
----------------

A rotation moves the element z of a pair into the element y that stays:

1. e = max(E(y), E(z)), where E is the exponent field less 127 (-127 for a zero).
2. a = y * 2^-e and b = z * 2^-e, exact except that a result below 2^-126 becomes a signed zero.
3. ss = fma(v, v, fma(f, f, -0)), where v is the scaled element carried from the rotation before
   and f the other one. In an add v = b, in a drop v = a.
4. rt = sqrt(ss), ri = 1/rt, c = a * ri, s = b * ri, and the new y is h = rt * 2^e.

The scaling keeps ss between 1 and 8, so no pair overflows or flushes however large or small
its entries are. A rotation whose z is an exact zero is skipped: nothing is computed or written,
and the next rotation carries y unchanged.

Two columns (or rows) A and B turn into A' = fma(s, B, c A) and B' = fma(c, B, -s A), where c A
and -s A are products of their own.

Add. For j = n-1 down to q+1 the pair is (y, z) = (d_(j-1), d_j), where d_j is the h of the
rotation before (or the original d_j after a skip). Columns j-1 and j of J are rotated. Afterwards
R[i][q] = d_i for i < q and R[q][q] is the final d_q.

Drop. Removing slot k leaves the Hessenberg matrix H[r][c] = R[r][c+1] for c >= k. Rotation i
(i = k..q-2) acts on rows i and i+1 with the pair (y, z) = (g_i, H[i+1][i]). The carry g_c holds
row i of H as rotated so far, with g_c = H[k][c] before the first rotation. The rotation writes
the final row

   R'[i][i] = h, R'[i][c] = fma(s, H[i+1][c], c g_c) for c = i+1..q-2,

and moves the carry down, g_c = fma(c, H[i+1][c], -s g_c) for c >= i+2. The next diagonal g_(i+1)
is produced inside the recurrence as fma(a, Y, -b X) * ri, with X = g_(i+1) before the rotation and
Y = H[i+1][i+1], so that the recurrence never waits for the column stream. Columns i and i+1 of J
are rotated with the same c and s. A skipped rotation keeps the row (R'[i][c] = g_c) and takes
row i+1 unchanged as the new carry. Rows 0..k-1 of R shift left by one column from column k on.
The list entries of slots k+1..q (slot q holds p) and the multipliers of slots k+1..q-1 move
down by one slot. u+ keeps its own word in ``V``.

Micro-architecture
------------------

Every operation is issued through one pipeline. A generator decides in cycle g which words the nine
macros read and what each lane issues. The read address is registered in g+1, the macro output is
captured in the wrapper in g+3, and the lane operand registers load at the end of g+3, so the lane
issues in g+4. The operand select in g+3 chooses among the nine capture registers, the two register
file read ports, the scalar registers, the lane's own result and the divide output. Its selects are
decoded in g+2 into one registered flag for each source and lane, so every operand bit is an AND-OR.
The result appears in g+8. It is written to the register file at the end of g+8, and to a macro
through a write register in g+9.

A chained FMA takes its addend from the lane's own result through a 2-to-1 mux in front of the
FMA's c input, so the next link of a chain issues exactly four cycles after the one before. This mux
is the one level of logic between an operand register and ``qp_fma``. Each lane therefore
interleaves four independent chains.

The register file holds 32 words (d, then r in place of d1, or the carries of a drop). Lane 0 writes
the even words and lane 1 the odd ones, and every word is a clock-gated group. In the same way lane
0 writes ``J_even`` and ``R_even``, and lane 1 ``J_odd`` and ``R_odd``, so no write port has a data
mux. Each lane has its own 32-to-1 read port, read in g+2 into a register. A write in the same cycle
is passed around the file into that register, so stage g+3 sees the word as a read of its own would.
Copies go through a lane as fma(v, 1, -0), which returns every value unchanged apart from NaN
payloads and subnormals, both of which every later operation reads the same way.

The operands of ``qp_divsqrt`` and the inputs of ``qp_scan`` are registered in the sequencer,
because both units decode their inputs in their first stage. A divide or square root therefore
starts one cycle after the sequencer decides it, and the scan sees a slack one cycle after the lane
returns it.

Between phases the pipeline drains for 12 cycles, so that every result of one phase is written
before the next phase reads it.

Phases
------

The figures below were measured in the RTL at n = 32, m = 96, q = 0, the worst case for an add.
Each count includes the drain that follows the phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane work
     - Cycles
   * - scan
     - 12 groups of 8 constraints, 4 pairs from one C word a cycle and 4 chains a lane. A group
       takes n + 3 beats of 4 cycles: two beats load -b from the single-port V (lane 1, then
       lane 0), and lane 1 ends with one hold operation fma(+0, -0, acc), so that the two lanes
       hand their slacks to the scan in different cycles.
     - 1,698
   * - d
     - 4 groups of 8 columns. Both J macros are read at one address, lane 0 takes the even column
       and lane 1 the odd one. c_p[r] is read from C once a beat. Entries below q also go to
       column q of R.
     - 527
   * - norms
     - dd and s2 on lane 0, s_p on lane 1, n + 1 beats
     - 144
   * - steps
     - dependence product, t2, back substitution, ratio scan, t1, decision
     - 34
   * - z and x
     - 4 groups of 8 rows, lane 1 one column behind lane 0 so that each J macro gives one word a
       cycle. Each row chain ends with fma(t, z_r, x_r), reading and writing x in V.
     - 560
   * - multipliers
     - u_j from V, eight reads then eight writes
     - 28
   * - add
     - 31 rotations of 64 cycles on the lanes. The recurrence runs ahead, writes c and s to scratch
       words of R and takes a generator cycle between column units.
     - 2,180
   * - total
     - scan start to the last write of the add
     - 5,169 of 6,000

At q > 0 the scan, z and add phases shrink and the back substitution grows (24 cycles a slot),
so q = 0 stays the longest add. The longest add iteration over every case in ``tests/cases`` is
5,169 cycles.

Recurrence
----------

An add rotation needs its sum of squares (one FMA, 8 cycles through the pipeline), the square
root and the reciprocal (11 cycles each in ``qp_divsqrt``, plus the operand register), and the
products c and s. The square root of the next rotation can start only when the reciprocal is done,
and its sum of squares is timed so that it reaches the unit as the unit frees. The square of the
fresh element is normalized (exponent field 127) and fetched one rotation ahead. Its product is
scaled afterwards by 2^(2(E - e)), which gives the same bits as squaring the scaled element. The
measured interval is 23 to 28 cycles, the upper figure when the sum waits for the end of a column
unit.

A drop rotation has the products c, s and the next diagonal on its loop. They are generated three
cycles before the reciprocal is done, so that their operand select meets its result. The term
-b X is issued as soon as the carry sweep has written X, and a Y - b X follows four cycles later
through the chain mux. The next pair is scaled in the cycle its diagonal leaves the lane. The
loop is then 8 (sum) + 12 (root) + 12 (reciprocal) + 6 (products and scaling) = 38 cycles. The
figure assumes that X is ready when the recurrence needs it, which the carry sweep ensures (see
Drop). It is also the longest interval measured over every case in ``tests/cases``.

Drop
----

A drop runs in three parts, none of which counts toward the add figure:

1. The active list and the multipliers of slots k+1..q-1 move down in V, one word every two
   cycles, and the active flag of the dropped constraint is cleared. The carries g_c are loaded
   from row k of R into the register file, and rows 0..k-1 of R shift left from column k on.
2. The recurrence runs beside a carry sweep. For each column the sweep issues the product -s g_c
   into the register file and, at least six cycles later, the FMA that completes the carry, so
   neither operation depends on the chain mux and the recurrence can take any cycle. The two
   halves are decoupled by an 8-entry queue. A product waits until the previous rotation's FMA
   for its column is six cycles old, which is also the case once six higher columns of that row
   have gone out. The new carry is also written below the diagonal of R, at row c and column
   i+1, where the third part finds it. c and h go to V, s to ``R_odd``.

   The first column of each row (c = i+2) is the X of the next rotation. Its product is issued
   as soon as c and s of rotation i are written, ahead of the rest of row i-1, and its FMA
   follows six cycles later from a slot of its own, ahead of the queue. The product needs only
   the FMA of row i-1 for the same column to be six cycles old, and that is the second column of
   row i-1, one of the first to go out. The rest of row i follows once row i-1 has issued all its
   products. Rows of 27 or more columns (rows 0 to 2 at q = 32) take longer than a rotation, so
   without the early first column the next rotation would wait for them (42 cycles between
   rotations 3 and 4 at q = 32, k = 0).

   Rotation i+2 overwrites the c and s registers that row i reads. No interlock holds it back,
   so row i must have issued all its operations by then. At q = 32 and k = 0, where the rows are
   longest, the last read comes 21 cycles before the overwrite.
3. The column stream rotates J as in an add, and each row of R is finished from the saved carries
   and the row below.

Performance counters
--------------------

.. list-table::
   :header-rows: 1

   * - Counter
     - Definition
   * - ``perf_cycles``
     - grows by one at each edge from X+3 through D-1 (X the edge that performs the START write, D
       the edge at which ``BUSY`` falls), so it reads D - X - 3 after the solve
   * - ``perf_iterations``
     - passes begun (see Solve)
   * - ``perf_adds``, ``perf_drops``
     - passes that ended in an add or a drop
   * - ``perf_max_add_cycles``
     - the longest add iteration, from the first cycle of its scan (or, when the pass follows a
       drop, from the cycle after the drop finishes, two cycles before its d phase) to the cycle
       of the last write of the add (the write of R[q][q]), inclusive
   * - ``perf_max_rotation_cycles``
     - the longest interval between the starts of two successive rotation recurrences of one add or
       one drop, a start being the cycle that generates its sum of squares. Skipped rotations have
       no start.

Memory use
----------

.. list-table::
   :header-rows: 1

   * - Memory
     - Words
     - Contents
   * - ``V``
     - 0..31, 32..63
     - a, x
   * - ``V``
     - 64+i, 128+i
     - c and h of drop rotation i
   * - ``V``
     - 159
     - u+ of the constraint being added, moved to 160+q by the add
   * - ``V``
     - 160..191, 192..287, 384..416
     - u of the active slots, b, the active list (slot q holds p during its passes)
   * - ``R_even``
     - row 30, column j-1
     - c of add rotation j
   * - ``R_odd``
     - row 31, column j-1 (add) or i (drop)
     - s of the rotation
   * - ``R_even``, ``R_odd``
     - row c, column i+1, below the diagonal
     - carry g_c after drop rotation i

The scratch words of R lie below the diagonal or beyond the active triangle while they are used.
R[30][30] holds c of rotation 31 only in an add with q <= 29, and column q of R is written in the
d phase only when q < n.

Reference model and cases
-------------------------

``model/qp_model.py`` is the solver as the engine computes it, through the FP32 functions of
``model/fp32.py``. For every optimal result ``model/gen_cases.py`` also runs a float64 KKT check
with G recomputed from J0, and refuses to write a case that fails it. The check accepts a
stationarity residual up to 1e-3 of the largest term, each slack down to -(tol_violation + 1e-3
of its row's terms), the same bound on the slack of every active constraint, and no negative
multiplier. The generator is deterministic, and ``model/gen_cases.py --check`` compares the
committed files with a fresh run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``workload.hex``
     - five random problems at n = 32, m = 96 with 15 to 27 adds and 1 to 3 drops each, about
       540,000 engine cycles in all
   * - ``review.hex``
     - the drop that must not rescan, both q = n cases, the stiff Hessian, duplicated and
       parallel rows, a diagonal J0 with a single bound, exact and rounded ties of multipliers,
       iteration limits 2 and 0, and an infeasible problem at full size
   * - ``numerics.hex``
     - constraint rows scaled by 1e30 and 1e-30, rotations on pairs far below 2^-63, m = 0, NaN in
       b, infinity in H, odd sizes
   * - ``frames.hex``
     - bad frames (wrong code, wrong count, early ``ld_last``, n = 0, m = 97) between small good
       problems
