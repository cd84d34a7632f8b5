#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import fp32  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001,
    0x7FBFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001,
    0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x40000000, 0x3F000000, 0x1F800000, 0x5F800000, 0x20000000, 0x7E800000,
]


def normal(rng, low=-126, high=127, sign=None):
    field = rng.randint(127 + low, 127 + high)
    field = min(max(field, 1), 254)
    if sign is None:
        sign = rng.getrandbits(1)
    return (sign << 31) | (field << 23) | rng.getrandbits(23)


def any_bits(rng):
    return rng.getrandbits(32)


def special_or_normal(rng):
    if rng.random() < 0.5:
        return rng.choice(SPECIALS)
    return normal(rng)


def with_exponent(rng, exponent, sign=None):
    """A normal number in [2^exponent, 2^(exponent+1)) when that is in range."""
    return normal(rng, exponent, exponent, sign)


def tie_product(rng):
    """a and b whose exact product has 25 significant bits and ends in one."""
    while True:
        high = rng.randint(1 << 11, (1 << 13) - 1) | 1
        low_min = ((1 << 24) + high - 1) // high
        low_max = ((1 << 25) - 1) // high
        if low_min > low_max:
            continue
        low = rng.randint(low_min, low_max) | 1
        product = high * low
        if product.bit_length() == 25 and product & 1:
            break
    a = fp32.f2bits(float(high) * 2.0 ** rng.randint(-40, 20))
    b = fp32.f2bits(float(low) * 2.0 ** rng.randint(-40, 20))
    return a ^ (rng.getrandbits(1) << 31), b ^ (rng.getrandbits(1) << 31)


# FMA

def fma_operands(rng, kind):
    if kind == 0:
        return any_bits(rng), any_bits(rng), any_bits(rng)
    if kind == 1:
        return normal(rng), normal(rng), normal(rng)
    if kind == 2:
        # addend near the product, heavy cancellation
        a = normal(rng, -60, 60)
        b = normal(rng, -60, 60)
        product = fp32.mul(a, b)
        if not fp32.is_finite(product) or fp32.is_zero(product):
            return a, b, normal(rng)
        c = fp32.neg(product)
        choice = rng.random()
        if choice < 0.4:
            c ^= rng.getrandbits(rng.randint(1, 8))
        elif choice < 0.7:
            c = fp32.scale_pow2(c, rng.randint(-3, 3)) ^ rng.getrandbits(4)
        return a, b, c
    if kind == 3:
        # products and sums around 2^-126
        ea = rng.randint(-100, -26)
        eb = -126 - ea + rng.randint(-2, 1)
        a = with_exponent(rng, ea)
        b = with_exponent(rng, eb)
        choice = rng.random()
        if choice < 0.3:
            c = fp32.POS_ZERO if rng.random() < 0.5 else fp32.NEG_ZERO
        elif choice < 0.7:
            c = with_exponent(rng, rng.randint(-126, -124))
        else:
            c = fp32.neg(fp32.mul(a, b)) ^ rng.getrandbits(3)
            if fp32.is_zero(c):
                c = with_exponent(rng, -126)
        return a, b, c
    if kind == 4:
        # products and sums around 2^128
        ea = rng.randint(20, 107)
        eb = 127 - ea + rng.randint(-1, 1)
        a = with_exponent(rng, ea)
        b = with_exponent(rng, eb)
        c = with_exponent(rng, rng.randint(120, 127)) if rng.random() < 0.6 else fp32.POS_ZERO
        return a, b, c
    if kind == 5:
        return special_or_normal(rng), special_or_normal(rng), special_or_normal(rng)
    if kind == 6:
        # ties: a 25-bit exact product, alone or plus a small exact addend
        a, b = tie_product(rng)
        product_exponent = fp32.exponent(fp32.mul(a, b))
        if rng.random() < 0.5:
            c = fp32.POS_ZERO if rng.random() < 0.5 else fp32.NEG_ZERO
        else:
            c = with_exponent(rng, product_exponent - rng.randint(30, 60))
        return a, b, c
    if kind == 7:
        # exact zero sums and sign rules
        a = normal(rng, -40, 40)
        b = rng.choice([0x3F800000, 0xBF800000, 0x40000000, 0x3E800000])
        c = fp32.neg(fp32.mul(a, b))
        if rng.random() < 0.3:
            a = rng.choice([0x00000000, 0x80000000, 0x00000005, 0x80700000])
            c = rng.choice([0x00000000, 0x80000000, 0x00000003, 0x80012345])
        return a, b, c
    # wide exponent gaps between product and addend
    a = normal(rng, -60, 60)
    b = normal(rng, -60, 60)
    product_exponent = fp32.exponent(a) + fp32.exponent(b)
    gap = rng.choice([-80, -52, -51, -50, -49, -48, -30, -26, -25, -24, -23, -2, -1, 0, 1, 2,
                      23, 24, 25, 26, 27, 28, 29, 48, 49, 50, 51, 75, 76, 100])
    c = with_exponent(rng, max(-126, min(127, product_exponent + gap)))
    return a, b, c


def write_fma(path, count, rng):
    directed = [
        (0x3F800000, 0x3F800000, 0x00000000), (0x3F800000, 0xBF800000, 0x3F800000),
        (0x80000000, 0x3F800000, 0x80000000), (0x00000000, 0x80000000, 0x80000000),
        (0x7F800000, 0x00000000, 0x3F800000), (0x7F800000, 0x3F800000, 0xFF800000),
        (0x7F7FFFFF, 0x40000000, 0xFF7FFFFF), (0x7F7FFFFF, 0x7F7FFFFF, 0xFF800000),
        (0x00800000, 0x3F000000, 0x00000000), (0x00FFFFFF, 0x3F000000, 0x80000000),
        (fp32.f2bits(18631 * 2.0 ** -75), fp32.f2bits(1801 * 2.0 ** -76), 0x00000000),
        (fp32.f2bits(18631 * 2.0 ** -75), fp32.f2bits(-1801 * 2.0 ** -76), 0x00000000),
        (0x3F800000, 0x3F800000, 0x33800000), (0x3F800001, 0x3F800000, 0x33800000),
        (0x3F800000, 0x3F800000, 0xB3000000), (0x3F800000, 0x3F800000, 0xB3000001),
        (0x00800000, 0x3F800000, 0x80800001), (0x01000000, 0x3F800000, 0x80800000),
        (0x3F800000, 0x00000001, 0x3F800000), (0x00000001, 0x7F800000, 0x3F800000),
    ]
    # addends whose low bits fall at the bottom edge of the sum window and
    # decide between a tie and a value just above or below it
    for a in (0x3F800000, 0x3F800002, 0x3FC00000, 0x3FFFFFFE):
        for b in (0x3F800000, 0x40000000):
            for shift in range(20, 80):
                for fraction in (0x000001, 0x000003, 0x400001, 0x7FFFFF, 0x000000):
                    for sign in (0, 1):
                        field = 127 - shift
                        directed.append((a, b, (sign << 31) | (field << 23) | fraction))
    kinds = [0, 1, 2, 2, 3, 3, 4, 5, 6, 7, 8, 8]
    with open(path, "w") as out:
        for a, b, c in directed:
            out.write("%08x %08x %08x %08x\n" % (a, b, c, fp32.fma(a, b, c)))
        for _ in range(count):
            a, b, c = fma_operands(rng, rng.choice(kinds))
            if rng.random() < 0.5:
                a, b = b, a
            out.write("%08x %08x %08x %08x\n" % (a, b, c, fp32.fma(a, b, c)))
    return len(directed) + count


# DIVIDE, RECIPROCAL, SQUARE ROOT

def divide_operands(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return any_bits(rng), any_bits(rng)
    if kind == 1:
        return normal(rng), normal(rng)
    if kind == 2:
        return special_or_normal(rng), special_or_normal(rng)
    if kind == 3:
        # quotients near 2^-126
        eb = rng.randint(-20, 100)
        return with_exponent(rng, max(-126, -126 + eb + rng.randint(-1, 1))), with_exponent(rng, eb)
    if kind == 4:
        # quotients near 2^128
        eb = rng.randint(-126, 0)
        return with_exponent(rng, min(127, 127 + eb + rng.randint(-1, 1))), with_exponent(rng, eb)
    # exact and near-exact quotients
    b = normal(rng, -30, 30)
    q = normal(rng, -30, 30) & 0xFFFF0000
    a = fp32.mul(b, q) ^ rng.getrandbits(2)
    return a, b


def recip_operand(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return any_bits(rng)
    if kind == 1:
        return normal(rng)
    if kind == 2:
        return special_or_normal(rng)
    if kind == 3:
        return with_exponent(rng, rng.choice([126, 125, 127, -126, -125]))
    return (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.choice([0, 1, 0x7FFFFF, 0x400000, rng.getrandbits(4)])


def sqrt_operand(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return any_bits(rng)
    if kind == 1:
        return normal(rng, sign=0)
    if kind == 2:
        return special_or_normal(rng)
    if kind == 3:
        # exact squares and their neighbours
        root = normal(rng, -60, 60, sign=0) & 0xFFFFF000
        return fp32.mul(root, root) + rng.randint(-2, 2)
    return normal(rng, sign=1)


def write_divsqrt(path, count, rng):
    directed = [
        (0, 0x3F800000, 0x00000000), (0, 0xBF800000, 0x00000000), (0, 0x00000000, 0x80000000),
        (0, 0x00000000, 0x00000000), (0, 0x7F800000, 0x7F800000), (0, 0xFF800000, 0x40000000),
        (0, 0x40400000, 0xFF800000), (0, 0x7FC00000, 0x00000000), (0, 0x00800000, 0x40400000),
        (0, 0x00FFFFFF, 0x3FFFFFFF), (0, 0x7F7FFFFF, 0x3F000000), (0, 0x00000001, 0x00000001),
        (0, 0x3F800000, 0x00000001), (0, 0x00800000, 0x3F800001), (0, 0x00800001, 0x3F800001),
        (1, 0, 0x00000000), (1, 0, 0x80000000), (1, 0, 0x7F800000), (1, 0, 0xFF800000),
        (1, 0, 0x7F7FFFFF), (1, 0, 0x7E800000), (1, 0, 0x7E800001), (1, 0, 0x40400000),
        (1, 0, 0x7FC00001), (1, 0, 0x00000001), (1, 0, 0x3F800000), (1, 0, 0x3FFFFFFF),
        (2, 0x80000000, 0), (2, 0x00000000, 0), (2, 0x807FFFFF, 0), (2, 0x3F800000, 0),
        (2, 0xBF800000, 0), (2, 0xFF800000, 0), (2, 0x7F800000, 0), (2, 0x7F7FFFFF, 0),
        (2, 0x00800000, 0), (2, 0x40000000, 0), (2, 0x40800000, 0), (2, 0x7FC00000, 0),
        (2, 0xFFFFFFFF, 0), (2, 0x00800001, 0), (2, 0x3F7FFFFF, 0),
    ]
    lines = []
    for op, a, b in directed:
        lines.append((op, a, b))
    for _ in range(count):
        a, b = divide_operands(rng)
        lines.append((0, a, b))
        lines.append((1, any_bits(rng), recip_operand(rng)))
        lines.append((2, sqrt_operand(rng), any_bits(rng)))
    rng.shuffle(lines)
    with open(path, "w") as out:
        for op, a, b in lines:
            if op == 0:
                expected = fp32.div(a, b)
            elif op == 1:
                expected = fp32.recip(b)
            else:
                expected = fp32.sqrt(a)
            out.write("%d %08x %08x %08x\n" % (op, a, b, expected))
    return len(lines)


# CONSTRAINT SCAN

def scan_value(rng, kind):
    if kind == 0:
        return normal(rng, -20, 20)
    if kind == 1:
        return rng.choice([0x0DA24260, 0x8DA24260, 0x7149F2CA, 0xF149F2CA, 0x00800000, 0x7F7FFFFF])
    if kind == 2:
        return special_or_normal(rng)
    return normal(rng)


def write_scan(path, streams, rng):
    with open(path, "w") as out:
        total = 0
        for stream in range(streams):
            mode = rng.getrandbits(1)
            length = rng.choice([0, 0, 1, 2, 3, 5, 8, 17, 40, 96, rng.randint(0, 96)])
            kind = rng.choice([0, 0, 1, 2, 3])
            threshold = rng.choice([0x00000000, 0x3A83126F, 0x3F800000, normal(rng, -10, 10, 0),
                                    0x80000000, 0x00000001])
            pool = [scan_value(rng, kind) for _ in range(rng.randint(1, 6))]
            entries = []
            index = rng.randrange(96)
            for _ in range(length):
                if rng.random() < 0.4:
                    a = rng.choice(pool)
                else:
                    a = scan_value(rng, kind)
                if rng.random() < 0.4:
                    b = rng.choice(pool)
                else:
                    b = scan_value(rng, kind)
                if mode == 1 and rng.random() < 0.3:
                    b = rng.choice([0x00000000, 0x80000000, 0x00000001, b ^ 0x80000000])
                if mode == 1 and rng.random() < 0.15 and entries:
                    # exact tie with an earlier ratio, scaled by a power of two
                    _, tie_u, tie_r = rng.choice(entries)
                    shift = rng.randint(-3, 3)
                    a = fp32.scale_pow2(tie_u, shift)
                    b = fp32.scale_pow2(tie_r, shift)
                if mode == 0 and rng.random() < 0.15 and entries:
                    a = rng.choice(entries)[1]
                entries.append((index, a, b))
                index = (index + rng.randint(1, 3)) % 128
            if mode == 0:
                found, best, nan = fp32.scan_violation(threshold, [(i, a) for i, a, _ in entries])
            else:
                found, best, nan = fp32.scan_ratio(entries)
            # the placement of inputs and of finish relative to them is chosen by the testbench
            out.write("S %d %08x %d %d %d %d\n" % (mode, threshold, len(entries), int(found), best, int(nan)))
            for i, a, b in entries:
                out.write("%d %08x %08x\n" % (i, a, b))
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--fma", type=int, default=200000)
    parser.add_argument("--divsqrt", type=int, default=50000)
    parser.add_argument("--scan", type=int, default=6000)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    count = write_fma(os.path.join(args.out, "fma.hex"), args.fma, rng)
    print("fma vectors: %d" % count)
    count = write_divsqrt(os.path.join(args.out, "divsqrt.hex"), args.divsqrt, rng)
    print("divsqrt vectors: %d" % count)
    count = write_scan(os.path.join(args.out, "scan.txt"), args.scan, rng)
    print("scan streams: %d" % count)


if __name__ == "__main__":
    main()
