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
   r_j is above zero. Both infinite ends the solve infeasible. A NaN seen by the ratio scan ends
   it with a numerical fault.
5. Take the full step when t2 is finite and t2 <= t1 (or t1 is infinite), else the partial step
   t = t1. When t2 is finite, x moves by t z with z = J2 d2. Every multiplier moves by -t r_j, and
   u+ by +t. Each result whose sign bit is set is replaced by +0.
6. A full step adds p in slot q with multiplier u+, and the solve goes back to 2. A partial step
   drops slot k, and the solve goes back to 3 with the same p and its u+. There is no scan after
   a drop.
7. At the end of every pass that added or dropped, a NaN or infinity written to x, u, J or R
   during the solve so far ends it with a numerical fault. The same holds after step 1.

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
The active list and the multipliers of slots k+1..q move down by one slot.

Micro-architecture
------------------

Every operation is issued through one pipeline. A generator decides in cycle g which words the
nine macros read and what each lane issues. The read address is registered in g+1, the macro
output is captured in the wrapper in g+3, and the lane operand registers load in g+4, the issue
cycle. The operand select in g+3 chooses among the nine capture registers, the two register file
read ports, the scalar registers and the lane results. The result appears in g+8. It is written to
the register file at the end of g+8, and to a macro through a write register in g+9.

A chained FMA takes its addend from the lane's own result through a bypass in front of the FMA's
c input, so the next link of a chain issues exactly four cycles after the previous one. This mux
is the one level of logic between an operand register and ``qp_fma``. Each lane therefore
interleaves four independent chains.

Register file and lanes. The register file holds 32 words (d, later r in place of d1, or the
carries of a drop). Lane 0 writes the even words and lane 1 the odd ones, and every word is a
clock-gated group. Each lane has its own 32-to-1 read port. For the same reason lane 0 writes
``J_even`` and ``R_even``, and lane 1 ``J_odd`` and ``R_odd``. Copies go through a lane as
fma(v, 1, -0), which returns every value unchanged apart from NaN payloads and subnormals, both
of which every later operation reads the same way.

Phases
------

The cycle counts are at n = 32, m = 96, q = 0, the worst case for an add.

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane work
     - Cycles
   * - scan
     - 12 groups of 8 constraints (4 pairs from one C word a cycle, 4 chains a lane). Each group
       opens with two beats that load -b from V, since the single-port V gives one word a cycle.
     - 1,632
   * - d
     - 4 groups of 8 columns. Both J macros are read at one address, lane 0 takes the even
       column and lane 1 the odd one. c_p[r] is read from C once a beat.
     - 520
   * - norms
     - dd and s2 interleaved on lane 0, s_p on lane 1
     - 140
   * - steps
     - dependence, t2, back substitution, ratio scan, t1, decision
     - 40
   * - z and x
     - 4 groups of 8 rows, lane 1 one column behind lane 0 so that each J macro gives one word a
       cycle. Each row chain ends with fma(t, z_r, x_r).
     - 590
   * - multipliers
     - u_j from V, eight reads then eight writes
     - 20
   * - add
     - 31 rotations of 64 cycles on the lanes. The recurrence runs ahead and writes c and s to
       scratch words of R. The column stream works in units of 8 cycles (four products, then
       the four FMAs that take them) and gives the recurrence a cycle between units.
     - 2,100
   * - total
     -
     - about 5,100 of 6,000

The add recurrence needs the square root and the reciprocal one after the other (2L cycles, L the
latency of ``qp_divsqrt``) and two register stages, so a new rotation starts every 2L + 2 cycles
when the lanes let its sum of squares through. The lane operation that squares the carried element
waits at most 8 cycles for the end of a column unit, which the interval absorbs. The drop
recurrence also runs the reciprocal before the products that form the next diagonal, so its
interval is 2L + 12 cycles. At L = 12 these are 26 and 36 cycles.

Drop
----

A drop runs in three parts, none of which counts toward the add figure:

1. The active list and multipliers move down in V, and the carries g_c are loaded from row k of R
   into the register file.
2. The recurrence runs beside a carry sweep. For each column the sweep issues the product -s g_c
   into the register file and, seven cycles later, the FMA that completes the carry, so neither
   operation depends on a bypass and the recurrence can take any cycle. The new carry is also
   written to R[c][i+1], below the diagonal, where the third part finds it. c, s and h go to V.
3. The column stream rotates J as in an add, and each row of R is finished from the saved carries,
   followed by the shift of rows 0..k-1.

Performance counters
--------------------

.. list-table::
   :header-rows: 1

   * - Counter
     - Definition
   * - ``perf_cycles``
     - cycles from the one after start to done
   * - ``perf_iterations``
     - passes begun (see Solve)
   * - ``perf_adds``, ``perf_drops``
     - passes that ended in an add or a drop
   * - ``perf_max_add_cycles``
     - the longest add iteration, from the first cycle of its scan (or of its d phase when the
       pass follows a drop) to the last write of the add, inclusive
   * - ``perf_max_rotation_cycles``
     - the longest interval between the starts of two successive rotation recurrences of one add
       or one drop, a start being the cycle that generates its sum of squares. Skipped rotations
       have no start.

Memory use
----------

``V`` holds a (0..31), x (32..63), the drop table (c_i at 64+i, s_i at 96+i, h_i at 128+i), u
(160..191), b (192..287) and the active list (384..415). During an add, c_j is kept at
``R_even`` row 30 and s_j at ``R_odd`` row 31, column j-1, which are unused below the diagonal
while no drop runs.
