"""Reference model of the oolong-qp solver.

The model performs exactly the FP32 operations of the engine, in the same
order, through fp32.py, so its results match the RTL bit for bit.  The
operation order is specified in doc/algorithm.rst.  All FP32 values are
32-bit integer encodings.
"""

import math

import fp32 as F

STATUS_NONE = 0
STATUS_OPTIMAL = 1
STATUS_INFEASIBLE = 2
STATUS_LIMIT = 3
STATUS_FAULT = 4

NEG_ONE = 0xBF800000


class Problem:
    """One QP: minimize 1/2 x'Gx + a'x subject to C x >= b, G^-1 = J0 J0'."""

    def __init__(self, n, m, j0, a, c, b, tol_violation, tol_dependence, iteration_limit):
        self.n = n
        self.m = m
        self.j0 = [[v & 0xFFFFFFFF for v in row] for row in j0]
        self.a = [v & 0xFFFFFFFF for v in a]
        self.c = [[v & 0xFFFFFFFF for v in row] for row in c]
        self.b = [v & 0xFFFFFFFF for v in b]
        self.tol_violation = tol_violation & 0xFFFFFFFF
        self.tol_dependence = tol_dependence & 0xFFFFFFFF
        self.iteration_limit = iteration_limit & 0xFFFF


class Result:
    def __init__(self):
        self.status = STATUS_NONE
        self.x = []
        self.active = []
        self.u = []
        self.iterations = 0
        self.adds = 0
        self.drops = 0


# SEQUENCER ARITHMETIC

def order_key(value):
    """Order used by the sequencer's comparators: sign and magnitude as integers.

    Both zeros are equal, and the quiet NaN sorts above positive infinity.
    """
    magnitude = value & 0x7FFFFFFF
    if magnitude < 0x00800000:
        return 0
    return -magnitude if value >> 31 else magnitude


def seq_le(a, b):
    return order_key(a) <= order_key(b)


def clamp(value):
    """Multipliers with the sign bit set become +0."""
    if value >> 31:
        return F.POS_ZERO
    return value


def chain(pairs):
    """Dot product as one FMA chain in the given order, starting from the first product."""
    acc = None
    for left, right in pairs:
        if acc is None:
            acc = F.mul(left, right)
        else:
            acc = F.fma(left, right, acc)
    return acc


def slack(problem, index, x):
    """s_i = c_i'x - b_i, a chain that starts from -b_i."""
    acc = F.neg(problem.b[index])
    for j in range(problem.n):
        acc = F.fma(problem.c[index][j], x[j], acc)
    return acc


def scan_order(m):
    """Order in which the scan sees the constraints: groups of eight, even indices first."""
    order = []
    for group in range(0, m, 8):
        order += [i for i in range(group, min(group + 8, m)) if i % 2 == 0]
        order += [i for i in range(group, min(group + 8, m)) if i % 2 == 1]
    return order


def givens(stay, zero, carried_is_stay):
    """Scaled rotation that moves zero into stay.

    Returns (c, s, h, a, b, ri) with a and b the scaled pair and ri the
    reciprocal of the scaled norm.  The loop-carried element is squared by
    the FMA itself, the other one by a plain product.
    """
    e = max(F.exponent(stay), F.exponent(zero))
    a = F.scale_pow2(stay, -e)
    b = F.scale_pow2(zero, -e)
    if carried_is_stay:
        ss = F.fma(a, a, F.mul(b, b))
    else:
        ss = F.fma(b, b, F.mul(a, a))
    rt = F.sqrt(ss)
    ri = F.recip(rt)
    c = F.mul(a, ri)
    s = F.mul(b, ri)
    h = F.scale_pow2(rt, e)
    return c, s, h, a, b, ri


def rotate_pair(c, s, first, second):
    """New (first, second) of a column or row pair under the rotation (c, s)."""
    new_first = F.fma(s, second, F.mul(c, first))
    new_second = F.fma(c, second, F.mul(F.neg(s), first))
    return new_first, new_second


# SOLVER

class Solver:
    def __init__(self, problem, log=None):
        self.p = problem
        self.fault = False
        self.log = log

    def record(self, address, value):
        """Optional trace of the words written to V, in the order the engine writes them."""
        if self.log is not None:
            self.log.append((address, value))
        return value

    def check(self, value):
        if not F.is_finite(value):
            self.fault = True
        return value

    def column_dot(self, vector, k):
        """d_k = J[:,k]' vector over rows 0..n-1."""
        return chain((self.j[row][k], vector[row]) for row in range(self.p.n))

    def row_dot(self, row, d, first):
        """z_row = J[row, first:n] d[first:n]."""
        return chain((self.j[row][k], d[k]) for k in range(first, self.p.n))

    def solve(self):
        p = self.p
        n = p.n
        res = Result()

        # START OF SOLVE
        self.j = [[self.check(v) for v in row] for row in p.j0]
        w = [self.column_dot(p.a, k) for k in range(n)]
        x = [self.check(F.fma(NEG_ONE, self.row_dot(row, w, 0), F.POS_ZERO)) for row in range(n)]
        r_factor = [[F.POS_ZERO] * n for _ in range(n)]
        active = [False] * p.m
        slots = []
        u = []
        q = 0
        status = STATUS_NONE
        if self.fault:
            status = STATUS_FAULT

        while status == STATUS_NONE:
            # SCAN
            entries = [(i, slack(p, i, x)) for i in scan_order(p.m) if not active[i]]
            found, index, nan = F.scan_violation(p.tol_violation, entries)
            if nan:
                status = STATUS_FAULT
                break
            if not found:
                status = STATUS_OPTIMAL
                break
            normal = p.c[index]
            u_plus = F.POS_ZERO

            while True:
                # PASS
                if res.iterations == p.iteration_limit:
                    status = STATUS_LIMIT
                    break
                res.iterations += 1

                d = [self.column_dot(normal, k) for k in range(n)]
                dd = chain((d[k], d[k]) for k in range(n))
                if q < n:
                    s2 = chain((d[k], d[k]) for k in range(q, n))
                s_p = slack(p, index, x)
                t2_infinite = q == n or seq_le(s2, F.mul(p.tol_dependence, dd))
                if not t2_infinite:
                    t2 = F.div(F.neg(s_p), s2)

                acc = d[:q]
                r = [None] * q
                for j in range(q - 1, -1, -1):
                    r[j] = F.div(acc[j], r_factor[j][j])
                    for i in range(j):
                        acc[i] = F.fma(F.neg(r[j]), r_factor[i][j], acc[i])

                found1, k, nan1 = F.scan_ratio([(j, u[j], r[j]) for j in range(q)])
                if nan1:
                    status = STATUS_FAULT
                    break
                if not found1 and t2_infinite:
                    status = STATUS_INFEASIBLE
                    break
                if found1:
                    t1 = F.div(u[k], r[k])
                full = not t2_infinite and (not found1 or seq_le(t2, t1))
                t = t2 if full else t1

                # STEP
                if not t2_infinite:
                    for row in range(n):
                        z = self.row_dot(row, d, q)
                        x[row] = self.record(32 + row, self.check(F.fma(t, z, x[row])))
                minus_t = F.neg(t)
                for j in range(q):
                    u[j] = self.record(160 + j, self.check(clamp(F.fma(minus_t, r[j], u[j]))))
                u_plus = self.record(159, self.check(clamp(F.fma(t, F.ONE, u_plus))))

                if full:
                    self.add(d, q, r_factor)
                    slots.append(index)
                    u.append(u_plus)
                    active[index] = True
                    q += 1
                    res.adds += 1
                    if self.fault:
                        status = STATUS_FAULT
                    break

                dropped = slots.pop(k)
                u.pop(k)
                active[dropped] = False
                self.drop(k, q, r_factor)
                q -= 1
                res.drops += 1
                if self.fault:
                    status = STATUS_FAULT
                    break

        res.status = status
        res.x = x
        res.active = slots
        res.u = u
        return res

    def add(self, d, q, r_factor):
        n = self.p.n
        for j in range(n - 1, q, -1):
            if F.is_zero(d[j]):
                continue
            c, s, h, _, _, _ = givens(d[j - 1], d[j], False)
            d[j - 1] = h
            d[j] = F.POS_ZERO
            for row in range(n):
                first, second = rotate_pair(c, s, self.j[row][j - 1], self.j[row][j])
                self.j[row][j - 1] = self.check(first)
                self.j[row][j] = self.check(second)
        for i in range(q + 1):
            r_factor[i][q] = self.check(d[i])

    def drop(self, k, q, r_factor):
        """Remove column k of R and restore it to upper triangular form."""

        def shifted(row, col):
            return r_factor[row][col + 1] if col >= k else r_factor[row][col]

        last = q - 1
        new_rows = {}
        for row in range(k):
            new_rows[row] = [shifted(row, col) for col in range(k, last)]
        carry = {col: shifted(k, col) for col in range(k, last)}
        for i in range(k, last):
            final = {}
            zero = shifted(i + 1, i)
            stay = carry[i]
            if F.is_zero(zero):
                for col in range(i, last):
                    final[col] = carry[col]
                for col in range(i + 1, last):
                    carry[col] = shifted(i + 1, col)
            else:
                c, s, h, a, b, ri = givens(stay, zero, True)
                final[i] = h
                if i + 1 < last:
                    x_old = carry[i + 1]
                    y_old = shifted(i + 1, i + 1)
                    next_diagonal = F.mul(F.fma(a, y_old, F.mul(F.neg(b), x_old)), ri)
                for col in range(i + 1, last):
                    old = carry[col]
                    below = shifted(i + 1, col)
                    final[col] = F.fma(s, below, F.mul(c, old))
                    if col >= i + 2:
                        carry[col] = F.fma(c, below, F.mul(F.neg(s), old))
                if i + 1 < last:
                    carry[i + 1] = next_diagonal
                for row in range(self.p.n):
                    first, second = rotate_pair(c, s, self.j[row][i], self.j[row][i + 1])
                    self.j[row][i] = self.check(first)
                    self.j[row][i + 1] = self.check(second)
            new_rows[i] = [final[col] for col in range(i, last)]
        for row in range(k):
            for col in range(k, last):
                r_factor[row][col] = self.check(new_rows[row][col - k])
        for row in range(k, last):
            for col in range(row, last):
                r_factor[row][col] = self.check(new_rows[row][col - row])


def solve(problem):
    return Solver(problem).solve()


# FLOAT64 CHECK OF AN OPTIMAL RESULT

KKT_RELATIVE = 1e-3


def _solve_linear(matrix, rhs_columns):
    """Gauss-Jordan elimination with partial pivoting, float64."""
    size = len(matrix)
    aug = [list(matrix[i]) + list(rhs_columns[i]) for i in range(size)]
    width = len(aug[0])
    for col in range(size):
        pivot = max(range(col, size), key=lambda row: abs(aug[row][col]))
        aug[col], aug[pivot] = aug[pivot], aug[col]
        scale = aug[col][col]
        if scale == 0.0:
            raise ZeroDivisionError("singular matrix")
        for j in range(col, width):
            aug[col][j] /= scale
        for row in range(size):
            if row != col and aug[row][col] != 0.0:
                factor = aug[row][col]
                for j in range(col, width):
                    aug[row][j] -= factor * aug[col][j]
    return [row[size:] for row in aug]


def hessian(problem):
    """G = (J0 J0')^-1 in float64."""
    n = problem.n
    j0 = [[F.bits2f(F.canonical(v)) for v in row] for row in problem.j0]
    inverse = [[math.fsum(j0[i][k] * j0[l][k] for k in range(n)) for l in range(n)] for i in range(n)]
    identity = [[1.0 if i == l else 0.0 for l in range(n)] for i in range(n)]
    return _solve_linear(inverse, identity)


def kkt_check(problem, result, relative=KKT_RELATIVE):
    """Return a list of violations of the KKT conditions (empty when the result holds).

    Stationarity G x + a = sum_k u_k c_(active k) must hold within `relative`
    times the largest term magnitude of the problem.  Each slack must be at
    least -(tol_violation + relative * its term scale), every multiplier at
    least 0, and each active constraint's slack within the same bound of 0.
    """
    n = problem.n
    errors = []
    value = lambda bits: F.bits2f(F.canonical(bits))
    x = [value(v) for v in result.x]
    a = [value(v) for v in problem.a]
    u = [value(v) for v in result.u]
    g = hessian(problem)
    residual = []
    scales = []
    for i in range(n):
        terms = [g[i][j] * x[j] for j in range(n)] + [a[i]]
        terms += [-u[k] * value(problem.c[index][i]) for k, index in enumerate(result.active)]
        residual.append(math.fsum(terms))
        scales.append(math.fsum(abs(term) for term in terms))
    scale = max(scales + [1e-300])
    worst = max(abs(v) for v in residual) if residual else 0.0
    if worst > relative * scale:
        errors.append("stationarity residual %.3g against scale %.3g" % (worst, scale))
    tol = value(problem.tol_violation)
    for i in range(problem.m):
        terms = [value(problem.c[i][j]) * x[j] for j in range(n)]
        b = value(problem.b[i])
        s = math.fsum(terms) - b
        row_scale = math.fsum(abs(t) for t in terms) + abs(b)
        bound = tol + relative * row_scale
        if s < -bound:
            errors.append("constraint %d slack %.3g below %.3g" % (i, s, -bound))
        if i in result.active and abs(s) > bound:
            errors.append("active constraint %d slack %.3g" % (i, s))
    for k, multiplier in enumerate(u):
        if not multiplier >= 0.0:
            errors.append("multiplier of slot %d is %.3g" % (k, multiplier))
    if len(set(result.active)) != len(result.active):
        errors.append("an index is active twice")
    return errors


# FRAMES

def load_frame(problem):
    """Load frame beats for a problem: header, H, a, C, b."""
    n, m = problem.n, problem.m
    half_n = (n + 1) // 2
    half_m = (m + 1) // 2

    def pair(low, high):
        return (high << 32) | low

    def get(vector, index):
        return vector[index] if index < len(vector) else 0

    payload = []
    for row in range(n):
        for k in range(half_n):
            payload.append(pair(problem.j0[row][2 * k], get(problem.j0[row], 2 * k + 1)))
    for k in range(half_n):
        payload.append(pair(problem.a[2 * k], get(problem.a, 2 * k + 1)))
    for pp in range(half_m):
        for j in range(n):
            low = problem.c[2 * pp][j]
            high = problem.c[2 * pp + 1][j] if 2 * pp + 1 < m else 0
            payload.append(pair(low, high))
    for k in range(half_m):
        payload.append(pair(problem.b[2 * k], get(problem.b, 2 * k + 1)))
    header = (0x51A0 << 48) | (n << 40) | (m << 32) | len(payload)
    return [header] + payload


def payload_count(n, m):
    half_n = (n + 1) // 2
    half_m = (m + 1) // 2
    return n * half_n + half_n + half_m * n + half_m


def result_frame(problem, result):
    """Expected result beats, with the solve count field left at 0."""
    n = problem.n
    q = len(result.active)
    header = (0x51A1 << 48) | (n << 40) | (q << 32) | (result.status << 26)
    header |= (result.iterations & 0x3FF) << 16
    beats = [header]
    for k in range((n + 1) // 2):
        low = result.x[2 * k]
        high = result.x[2 * k + 1] if 2 * k + 1 < n else 0
        beats.append((high << 32) | low)
    for k in range(q):
        beats.append((result.u[k] << 32) | result.active[k])
    return beats
