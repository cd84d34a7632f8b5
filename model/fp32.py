import math
import random
import struct
import sys
from fractions import Fraction

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
SIGN_BIT = 0x80000000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF

# OPERAND CLASSES
ZERO = 0
NORMAL = 1
INF = 2
NAN_CLASS = 3


def f2bits(value):
    """Encoding of a Python float rounded to FP32 by the host (no flush)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits2f(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def decode(bits):
    """Return (class, sign, mantissa, exponent), value = mantissa * 2^exponent.

    The mantissa of a normal number has its hidden bit (24 bits in all).
    """
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0:
        return ZERO, sign, 0, 0
    if field == 0xFF:
        if fraction:
            return NAN_CLASS, sign, 0, 0
        return INF, sign, 0, 0
    return NORMAL, sign, fraction | 0x800000, field - 150


def zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def infinity(sign):
    return NEG_INF if sign else POS_INF


def round_pack(sign, mantissa, exponent, sticky=False):
    """Round sign * (mantissa + f) * 2^exponent, where 0 < f < 1 when sticky.

    When sticky is set the mantissa must have at least 26 bits so that the
    sticky part lies below the round bit.
    """
    if mantissa == 0:
        return zero(sign)
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or (kept & 1))):
            kept += 1
        exponent += shift
        if kept >> 24:
            kept >>= 1
            exponent += 1
    else:
        if sticky:
            raise ValueError("sticky rounding needs at least 26 bits")
        kept = mantissa << (24 - length)
        exponent -= 24 - length
    field = exponent + 150
    if field < 1:
        return zero(sign)
    if field >= 0xFF:
        return infinity(sign)
    return (sign << 31) | (field << 23) | (kept & 0x7FFFFF)


# ARITHMETIC
# Every result is rounded to nearest even with an unbounded exponent, then
# flushed to a signed zero below 2^-126 or taken to infinity at 2^128. A plain
# product is issued as fma(a, b, -0) so that an exact zero keeps its sign.

def fma(a, b, c):
    """round(a * b + c) with a single rounding."""
    class_a, sign_a, mant_a, exp_a = decode(a)
    class_b, sign_b, mant_b, exp_b = decode(b)
    class_c, sign_c, mant_c, exp_c = decode(c)
    if NAN_CLASS in (class_a, class_b, class_c):
        return NAN
    sign_p = sign_a ^ sign_b
    if class_a == INF or class_b == INF:
        if class_a == ZERO or class_b == ZERO:
            return NAN
        if class_c == INF and sign_c != sign_p:
            return NAN
        return infinity(sign_p)
    if class_c == INF:
        return infinity(sign_c)
    if class_a == ZERO or class_b == ZERO:
        if class_c == ZERO:
            return zero(sign_p & sign_c)
        return c & 0xFFFFFFFF
    product = mant_a * mant_b
    exp_p = exp_a + exp_b
    if class_c == ZERO:
        return round_pack(sign_p, product, exp_p)
    base = min(exp_p, exp_c)
    total = (-product if sign_p else product) << (exp_p - base)
    total += (-mant_c if sign_c else mant_c) << (exp_c - base)
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def sub(a, b):
    return fma(a, ONE, b ^ SIGN_BIT)


def div(a, b):
    """Correctly rounded a / b."""
    class_a, sign_a, mant_a, exp_a = decode(a)
    class_b, sign_b, mant_b, exp_b = decode(b)
    sign = sign_a ^ sign_b
    if class_a == NAN_CLASS or class_b == NAN_CLASS:
        return NAN
    if class_a == INF:
        if class_b == INF:
            return NAN
        return infinity(sign)
    if class_b == INF:
        return zero(sign)
    if class_b == ZERO:
        if class_a == ZERO:
            return NAN
        return infinity(sign)
    if class_a == ZERO:
        return zero(sign)
    numerator = mant_a << 26
    quotient, remainder = divmod(numerator, mant_b)
    return round_pack(sign, quotient, exp_a - exp_b - 26, remainder != 0)


def recip(b):
    return div(ONE, b)


def sqrt(a):
    """Correctly rounded square root; sqrt(-0) = -0."""
    class_a, sign_a, mant_a, exp_a = decode(a)
    if class_a == NAN_CLASS:
        return NAN
    if class_a == ZERO:
        return zero(sign_a)
    if sign_a:
        return NAN
    if class_a == INF:
        return POS_INF
    if exp_a & 1:
        mant_a <<= 1
        exp_a -= 1
    radicand = mant_a << 52
    root = math.isqrt(radicand)
    return round_pack(0, root, exp_a // 2 - 26, root * root != radicand)


def scale_pow2(a, k):
    """a * 2^k, exact apart from the flush and overflow rules."""
    class_a, sign_a, mant_a, exp_a = decode(a)
    if class_a == NAN_CLASS:
        return NAN
    if class_a == INF:
        return infinity(sign_a)
    if class_a == ZERO:
        return zero(sign_a)
    return round_pack(sign_a, mant_a, exp_a + k)


def exponent(a):
    """Unbiased exponent field: -127 for zeros and subnormals, 128 for inf and NaN."""
    return ((a >> 23) & 0xFF) - 127


# CLASSIFICATION AND COMPARISON

def is_nan(a):
    return decode(a)[0] == NAN_CLASS


def is_inf(a):
    return decode(a)[0] == INF


def is_zero(a):
    return decode(a)[0] == ZERO


def is_finite(a):
    return decode(a)[0] in (ZERO, NORMAL)


def neg(a):
    return (a ^ SIGN_BIT) & 0xFFFFFFFF


def absolute(a):
    return a & 0x7FFFFFFF


def canonical(a):
    """The value as the units read it: subnormals become zeros, NaNs become NAN."""
    class_a, sign_a, _, _ = decode(a)
    if class_a == NAN_CLASS:
        return NAN
    if class_a == ZERO:
        return zero(sign_a)
    return a & 0xFFFFFFFF


def _order_key(a):
    """Integer key that orders non-NaN values, with -0 equal to +0."""
    class_a, sign_a, _, _ = decode(a)
    if class_a == ZERO:
        return 0
    magnitude = a & 0x7FFFFFFF
    return -magnitude if sign_a else magnitude


def compare(a, b):
    """-1, 0 or 1, or None when either operand is a NaN."""
    if is_nan(a) or is_nan(b):
        return None
    key_a = _order_key(a)
    key_b = _order_key(b)
    return (key_a > key_b) - (key_a < key_b)


def lt(a, b):
    return compare(a, b) == -1


def le(a, b):
    return compare(a, b) in (-1, 0)


def eq(a, b):
    return compare(a, b) == 0


def gt(a, b):
    return compare(a, b) == 1


def ge(a, b):
    return compare(a, b) in (0, 1)


# CONSTRAINT SCAN

def _extended(a):
    """Exact value of a for the ratio test, with infinity read as 2^128."""
    class_a, sign_a, mant_a, exp_a = decode(a)
    if class_a == ZERO:
        return Fraction(0)
    if class_a == INF:
        mant_a = 0x800000
        exp_a = 128 - 23
    value = Fraction(mant_a) * Fraction(2) ** exp_a
    return -value if sign_a else value


def ratio_less(u_a, r_a, u_b, r_b):
    """u_a / r_a < u_b / r_b for r_a, r_b > 0, as u_a * r_b < u_b * r_a exactly."""
    return _extended(u_a) * _extended(r_b) < _extended(u_b) * _extended(r_a)


def scan_violation(threshold, entries):
    """Most violated slack strictly below -threshold.

    entries is a sequence of (index, slack).  Returns (found, index, nan),
    with index 0 when nothing was found.  Every NaN slack sets nan and is
    never chosen.  Ties keep the earlier entry.
    """
    limit = neg(threshold)
    found = False
    best_index = 0
    best_slack = 0
    nan = False
    for index, slack in entries:
        if is_nan(slack):
            nan = True
            continue
        if not lt(slack, limit):
            continue
        if not found or lt(slack, best_slack):
            found = True
            best_index = index
            best_slack = slack
    return found, best_index, nan


def ratio_counts(r):
    """A ratio entry takes part when its r is above zero."""
    return gt(r, POS_ZERO)


def scan_ratio(entries):
    """Smallest u / r over entries with r > 0.

    entries is a sequence of (index, u, r).  Returns (found, index, nan).
    A NaN r, or a NaN u beside an r above zero, sets nan and the entry is
    never chosen.  Ties keep the earlier entry.
    """
    found = False
    best_index = 0
    best_u = 0
    best_r = 0
    nan = False
    for index, u, r in entries:
        if is_nan(r):
            nan = True
            continue
        if not ratio_counts(r):
            continue
        if is_nan(u):
            nan = True
            continue
        if not found or ratio_less(u, r, best_u, best_r):
            found = True
            best_index = index
            best_u = u
            best_r = r
    return found, best_index, nan


# SELF-TEST

def _host_round(value):
    """FP32 encoding of a double, or None outside the normal range."""
    if math.isnan(value) or math.isinf(value):
        return None
    if value != 0.0 and not (2.0 ** -126 <= abs(value) < 2.0 ** 128):
        return None
    try:
        bits = f2bits(value)
    except OverflowError:
        return None
    field = (bits >> 23) & 0xFF
    if field == 0 or field == 0xFF:
        return None
    return bits


def _exact(a):
    _, sign, mant, exp = decode(a)
    value = Fraction(mant) * Fraction(2) ** exp
    return -value if sign else value


def _nearest(value):
    """Independent RNE of a Fraction to FP32 by testing neighbours, or None."""
    if value == 0:
        return None
    guess = _host_round(float(value))
    if guess is None:
        return None
    candidates = [guess, guess - 1, guess + 1]
    best = None
    for candidate in candidates:
        if candidate & 0x7FFFFFFF == 0 or (candidate >> 23) & 0xFF in (0, 0xFF):
            continue
        if (candidate ^ guess) & SIGN_BIT:
            continue
        distance = abs(_exact(candidate) - value)
        if best is None or distance < best[0] or (distance == best[0] and not candidate & 1):
            best = (distance, candidate)
    return best[1]


def _random_normal(rng, low=-30, high=30):
    field = rng.randint(127 + low, 127 + high)
    return (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)


def _check(failures, name, got, expected, operands):
    if got != expected:
        failures.append("%s%s: got %08x expected %08x" % (
            name, tuple("%08x" % x for x in operands), got, expected))


def selftest(count=20000, seed=1):
    rng = random.Random(seed)
    failures = []
    checked = 0

    # RANDOM NORMAL-RANGE CASES AGAINST THE HOST
    for _ in range(count):
        a = _random_normal(rng)
        b = _random_normal(rng)
        c = _random_normal(rng)
        fa, fb = bits2f(a), bits2f(b)
        for name, got, host in (
                ("mul", mul(a, b), fa * fb),
                ("add", add(a, b), fa + fb),
                ("div", div(a, b), fa / fb),
                ("sqrt", sqrt(a & 0x7FFFFFFF), math.sqrt(abs(fa)))):
            expected = _host_round(host)
            if expected is not None:
                _check(failures, name, got, expected, (a, b))
                checked += 1
        if hasattr(math, "fma"):
            expected = _host_round(math.fma(fa, fb, bits2f(c)))
        else:
            expected = _nearest(_exact(a) * _exact(b) + _exact(c))
        if expected is not None:
            _check(failures, "fma", fma(a, b, c), expected, (a, b, c))
            checked += 1

    # CANCELLATION NEAR THE PRODUCT
    for _ in range(count // 4):
        a = _random_normal(rng)
        b = _random_normal(rng)
        p = mul(a, b)
        c = neg(p) ^ rng.getrandbits(3)
        expected = _nearest(_exact(a) * _exact(b) + _exact(c))
        if expected is not None:
            _check(failures, "fma", fma(a, b, c), expected, (a, b, c))
            checked += 1

    # HAND CASES
    two = 0x40000000
    three = 0x40400000
    half = 0x3F000000
    neg_one = 0xBF800000
    sub_small = 0x00000001
    neg_sub = 0x80400000
    tiny = MIN_NORMAL
    cases = [
        ("fma", fma(NAN, ONE, ONE), NAN),
        ("fma", fma(0x7F800001, ONE, ONE), NAN),
        ("fma", fma(ONE, 0xFFC12345, ONE), NAN),
        ("fma", fma(POS_INF, POS_ZERO, ONE), NAN),
        ("fma", fma(POS_ZERO, NEG_INF, NAN), NAN),
        ("fma", fma(POS_INF, ONE, NEG_INF), NAN),
        ("fma", fma(POS_INF, neg_one, NEG_INF), NEG_INF),
        ("fma", fma(ONE, ONE, POS_INF), POS_INF),
        ("fma", fma(POS_INF, sub_small, ONE), NAN),
        ("fma", fma(MAX_FINITE, two, neg(MAX_FINITE)), MAX_FINITE),
        ("fma", fma(MAX_FINITE, MAX_FINITE, NEG_INF), NEG_INF),
        ("fma", fma(ONE, neg_one, ONE), POS_ZERO),
        ("fma", fma(neg_one, neg_one, neg_one), POS_ZERO),
        ("fma", fma(POS_ZERO, ONE, NEG_ZERO), POS_ZERO),
        ("fma", fma(NEG_ZERO, ONE, NEG_ZERO), NEG_ZERO),
        ("fma", fma(NEG_ZERO, NEG_ZERO, NEG_ZERO), POS_ZERO),
        ("fma", fma(sub_small, ONE, NEG_ZERO), POS_ZERO),
        ("fma", fma(neg_sub, ONE, POS_ZERO), POS_ZERO),
        ("fma", fma(POS_ZERO, ONE, three), three),
        ("fma", fma(ONE, three, neg_sub), three),
        ("mul", mul(NEG_ZERO, ONE), NEG_ZERO),
        ("mul", mul(POS_ZERO, ONE), POS_ZERO),
        ("mul", mul(neg_one, POS_ZERO), NEG_ZERO),
        ("mul", mul(tiny, half), POS_ZERO),
        ("mul", mul(neg(tiny), half), NEG_ZERO),
        ("mul", mul(0x00FFFFFF, half), POS_ZERO),
        ("mul", mul(f2bits(18631 * 2.0 ** -75), f2bits(1801 * 2.0 ** -76)), MIN_NORMAL),
        ("mul", mul(f2bits(18631 * 2.0 ** -75), f2bits(-1801 * 2.0 ** -76)), neg(MIN_NORMAL)),
        ("mul", mul(f2bits(18631 * 2.0 ** -75), f2bits(1799 * 2.0 ** -76)), POS_ZERO),
        ("mul", mul(0x00FFFFFF, 0x3F000001), 0x00800000),
        ("mul", mul(MAX_FINITE, two), POS_INF),
        ("mul", mul(neg(MAX_FINITE), two), NEG_INF),
        ("mul", mul(0x7F7FFFFF, 0x3F800001), POS_INF),
        ("add", add(MIN_NORMAL, neg(0x00800001)), NEG_ZERO),
        ("add", add(0x00800002, neg(0x00800001)), POS_ZERO),
        ("add", add(0x01000000, neg(0x00800001)), POS_ZERO),
        ("add", add(0x01000000, neg(0x00800000)), MIN_NORMAL),
        ("add", add(ONE, 0x33800000), ONE),
        ("add", add(ONE, 0x33800001), 0x3F800001),
        ("add", add(0x3F800001, 0x33800000), 0x3F800002),
        ("add", add(ONE, neg(0x33000000)), ONE),
        ("add", add(ONE, neg(0x33000001)), 0x3F7FFFFF),
        ("add", add(POS_INF, NEG_INF), NAN),
        ("div", div(ONE, POS_ZERO), POS_INF),
        ("div", div(neg_one, POS_ZERO), NEG_INF),
        ("div", div(ONE, NEG_ZERO), NEG_INF),
        ("div", div(ONE, sub_small), POS_INF),
        ("div", div(POS_ZERO, POS_ZERO), NAN),
        ("div", div(POS_INF, NEG_INF), NAN),
        ("div", div(NEG_INF, two), NEG_INF),
        ("div", div(three, NEG_INF), NEG_ZERO),
        ("div", div(NEG_ZERO, three), NEG_ZERO),
        ("div", div(NAN, POS_ZERO), NAN),
        ("div", div(MIN_NORMAL, three), POS_ZERO),
        ("div", div(0x00FFFFFF, 0x3FFFFFFF), MIN_NORMAL),
        ("div", div(MAX_FINITE, half), POS_INF),
        ("recip", recip(POS_ZERO), POS_INF),
        ("recip", recip(NEG_INF), NEG_ZERO),
        ("recip", recip(MAX_FINITE), POS_ZERO),
        ("recip", recip(0x7E800000), MIN_NORMAL),
        ("recip", recip(three), 0x3EAAAAAB),
        ("sqrt", sqrt(NEG_ZERO), NEG_ZERO),
        ("sqrt", sqrt(neg_sub), NEG_ZERO),
        ("sqrt", sqrt(neg_one), NAN),
        ("sqrt", sqrt(NEG_INF), NAN),
        ("sqrt", sqrt(POS_INF), POS_INF),
        ("sqrt", sqrt(0x40800000), two),
        ("sqrt", sqrt(two), 0x3FB504F3),
        ("sqrt", sqrt(MIN_NORMAL), 0x20000000),
        ("scale", scale_pow2(three, -2), 0x3F400000),
        ("scale", scale_pow2(MIN_NORMAL, -1), POS_ZERO),
        ("scale", scale_pow2(neg(MIN_NORMAL), -1), NEG_ZERO),
        ("scale", scale_pow2(0x7F000000, 1), POS_INF),
        ("scale", scale_pow2(NAN, 3), NAN),
        ("scale", scale_pow2(NEG_INF, -300), NEG_INF),
        ("exponent", exponent(three) & 0xFFFFFFFF, 1),
        ("exponent", exponent(sub_small) & 0xFFFFFFFF, (-127) & 0xFFFFFFFF),
        ("compare", int(lt(NEG_ZERO, POS_ZERO)), 0),
        ("compare", int(eq(neg_sub, POS_ZERO)), 1),
        ("compare", int(lt(neg_one, POS_ZERO)), 1),
        ("compare", int(compare(NAN, ONE) is None), 1),
        ("compare", int(lt(NEG_INF, neg(MAX_FINITE))), 1),
    ]
    for name, got, expected in cases:
        _check(failures, name, got, expected, ())
        checked += 1

    # SCAN CASES
    slack_entries = [(0, 0xBF800000), (1, 0xC0000000), (2, 0xC0000000), (3, NAN)]
    _check(failures, "scan", int(scan_violation(half, slack_entries) == (True, 1, True)), 1, ())
    _check(failures, "scan", int(scan_violation(two, slack_entries[:1]) == (False, 0, False)), 1, ())
    _check(failures, "scan", int(scan_violation(ONE, slack_entries[:1]) == (False, 0, False)), 1, ())
    ratio_entries = [(5, two, ONE), (6, ONE, half), (7, 0x0DA24260, 0x0DA24260), (8, ONE, NEG_ZERO)]
    _check(failures, "scan", int(scan_ratio(ratio_entries) == (True, 7, False)), 1, ())
    _check(failures, "scan", int(scan_ratio(ratio_entries[:2]) == (True, 5, False)), 1, ())
    _check(failures, "scan", int(scan_ratio([(1, NAN, neg_one)]) == (False, 0, False)), 1, ())
    _check(failures, "scan", int(scan_ratio([(1, ONE, NAN)]) == (False, 0, True)), 1, ())
    _check(failures, "scan", int(scan_ratio([]) == (False, 0, False)), 1, ())
    huge = 0x7149F2CA
    small = 0x0DA24260
    _check(failures, "scan", int(ratio_less(small, huge, huge, small)), 1, ())
    _check(failures, "scan", int(ratio_less(huge, small, small, huge)), 0, ())
    checked += 10

    for line in failures[:20]:
        print(line)
    print("fp32 selftest: %d checks, %d failures" % (checked, len(failures)))
    return not failures


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(0 if selftest() else 1)
    print("usage: fp32.py --selftest")
    sys.exit(2)
