#!/usr/bin/env python3
"""Vectors for the long FMA run, with the corner classes weighted in."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model.cgra_fp import SIGN_BIT, bf16_mul  # noqa: E402
from gen_vectors import (SPECIAL_BF16, SPECIAL_FP32, Stream, aligned_sums, bf16,  # noqa: E402
                         cancelling_sums, directed, fp32, gap, long_reductions,
                         product_at, random_bf16, random_reductions)

NAN_BF16 = [0x7FC0, 0xFFC0, 0x7F81, 0xFFC1, 0x7FFF, 0xFFFF]
INF_BF16 = [0x7F80, 0xFF80]
ZERO_BF16 = [0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x807F]
NAN_FP32 = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FFFFFFF]
INF_FP32 = [0x7F800000, 0xFF800000]

# Exponent differences at single bits and at the edges of the 32-place alignment
DIFFERENCE_EDGES = (1, 2, 4, 8, 16, 24, 25, 26, 30, 31, 32, 33, 63, 64, 65, 95, 96,
                    127, 128, 129, 160, 192, 224, 253)


# Operands and accumulator values

def random_sign(rng):
    return rng.getrandbits(1)


def operands_with_lead(rng, lead, fraction_a=None, fraction_b=None):
    """Normal operands whose exact product lies in [2**lead, 2**(lead + 1))."""
    if fraction_a is None:
        fraction_a = rng.getrandbits(7)
    if fraction_b is None:
        fraction_b = rng.getrandbits(7)
    top = ((128 | fraction_a) * (128 | fraction_b)).bit_length() - 1
    total = lead + 268 - top
    low = max(1, total - 254)
    high = min(254, total - 1)
    if low > high:
        return None
    a_exp = rng.randint(low, high)
    return (bf16(random_sign(rng), a_exp, fraction_a),
            bf16(random_sign(rng), total - a_exp, fraction_b))


def with_sign(a16, b16, negate, sign):
    """Flip operand A so that the product has the given sign."""
    if ((a16 >> 15) ^ (b16 >> 15) ^ int(negate)) != sign:
        a16 ^= 0x8000
    return a16


def fp32_lead(bits):
    return ((bits >> 23) & 0xFF) - 127


def fp32_lowest_bit(bits):
    significand = (1 << 23) | (bits & 0x7FFFFF)
    return fp32_lead(bits) - 23 + (significand & -significand).bit_length() - 1


def maybe_reset(stream, rng, rate=0.01):
    # A reset with no gap drops the product just issued
    if rng.random() < rate:
        stream.reset(rng.choice((0, 0, 1, 2, 3)))


def fresh_start(stream, rng):
    choice = rng.random()
    if choice < 0.5:
        stream.load(rng.choice((0x00000000, 0x80000000)), rng.randint(2, 3))
    elif choice < 0.6:
        stream.reset(rng.choice((0, 1, 2)))


# Corner streams

def cancellations(stream, rng, count):
    """Products that meet their own negation, in the accumulator or in the next product."""
    for _ in range(count):
        lead = rng.choice((rng.randint(-126, 127), rng.randint(-126, -100),
                           rng.randint(100, 127), rng.randint(-8, 8)))
        operands = operands_with_lead(rng, lead)
        if operands is None:
            continue
        a16, b16 = operands
        negate = rng.random() < 0.5
        if rng.random() < 0.5:
            stream.load(bf16_mul(a16, b16, negate) ^ SIGN_BIT, rng.randint(2, 3))
            stream.product(a16, b16, negate, rng.random() < 0.5, gap(rng))
        else:
            fresh_start(stream, rng)
            stream.product(a16, b16, negate, False, gap(rng))
            if rng.random() < 0.5:
                stream.product(a16, b16, not negate, rng.random() < 0.5, gap(rng))
            else:
                stream.product(b16, a16 ^ 0x8000, negate, rng.random() < 0.5, gap(rng))
        maybe_reset(stream, rng)


def round_ups(stream, rng, count):
    """Subtractions whose exact result falls just below the larger operand's binade."""
    for _ in range(count):
        sign = random_sign(rng)
        negate = rng.random() < 0.5
        if rng.random() < 0.7:
            # Large accumulator, small product of the other sign
            exponent = rng.randint(2, 254)
            low = rng.choice((0, 0, 0, 1, 2))
            if low == 0:
                lead = exponent - 127 - 25 - min(int(rng.expovariate(0.4)), 30)
                operands = operands_with_lead(rng, lead)
            else:
                lead = exponent - 127 - 23 + low - 1
                operands = operands_with_lead(rng, lead, rng.randint(0, 3), rng.randint(0, 3))
            if operands is None:
                continue
            stream.load(fp32(sign, exponent, low), rng.randint(2, 3))
        else:
            # Product of a power of two, small accumulator of the other sign
            lead = rng.randint(-100, 127)
            operands = operands_with_lead(rng, lead, 0, 0)
            exponent = lead + 127 - 25 - min(int(rng.expovariate(0.4)), 30)
            if operands is None or exponent < 1:
                continue
            stream.load(fp32(sign, exponent, rng.getrandbits(23)), rng.randint(2, 3))
        a16, b16 = operands
        a16 = with_sign(a16, b16, negate, sign ^ 1)
        stream.product(a16, b16, negate, rng.random() < 0.5, gap(rng))
        maybe_reset(stream, rng)


def tiny_products(stream, rng, count):
    """Products at and just below 2**-126, onto small, zero and ordinary sums."""
    for _ in range(count):
        lead = rng.choice((-126, -126, -127, -127, -125, -128))
        if rng.random() < 0.1:
            operands = operands_with_lead(rng, lead, 0, 0)
        else:
            operands = operands_with_lead(rng, lead)
        a16, b16 = operands
        choice = rng.random()
        if choice < 0.4:
            stream.load(fp32(random_sign(rng), rng.randint(1, 3), rng.getrandbits(23)),
                        rng.randint(2, 3))
        elif choice < 0.6:
            stream.load(rng.choice((0x00000000, 0x80000000, 0x00000001, 0x807FFFFF)),
                        rng.randint(2, 3))
        elif choice < 0.7:
            stream.load(fp32(random_sign(rng), rng.randint(1, 254), rng.getrandbits(23)),
                        rng.randint(2, 3))
        stream.product(a16, b16, rng.random() < 0.5, rng.random() < 0.3, gap(rng))
        maybe_reset(stream, rng)


def overflows(stream, rng, count):
    """Products and sums at the top of the range, then what follows an infinity."""
    for _ in range(count):
        sign = random_sign(rng)
        negate = rng.random() < 0.5
        if rng.random() < 0.4:
            lead = rng.choice((127, 127, 128, 128, rng.randint(126, 200)))
            a16, b16 = operands_with_lead(rng, lead)
            if rng.random() < 0.5:
                stream.load(fp32(random_sign(rng), rng.randint(1, 254), rng.getrandbits(23)),
                            rng.randint(2, 3))
        else:
            stream.load(fp32(sign, 254, rng.choice((0x7FFFFF, rng.getrandbits(23)))),
                        rng.randint(2, 3))
            if rng.random() < 0.3:
                # Half an ulp of the largest binade, so the tie decides
                a16, b16 = operands_with_lead(rng, 103, 0, 0)
            else:
                a16, b16 = operands_with_lead(rng, rng.randint(100, 127))
            if rng.random() < 0.9:
                a16 = with_sign(a16, b16, negate, sign)
        stream.product(a16, b16, negate, False, gap(rng))

        # Infinity meets more products, some of them infinite too
        for _ in range(rng.randint(0, 2)):
            if rng.random() < 0.5:
                a16, b16 = operands_with_lead(rng, rng.randint(127, 140))
            else:
                a16, b16 = random_bf16(rng), random_bf16(rng)
            stream.product(a16, b16, rng.random() < 0.5, False, gap(rng))
        stream.product(0x3F80, random_bf16(rng), False, True, gap(rng))
        maybe_reset(stream, rng)


def specials(stream, rng, count):
    """Infinities, NaNs of every payload, zeros and flushed subnormals."""
    def operand():
        choice = rng.random()
        if choice < 0.15:
            return rng.choice(NAN_BF16)
        if choice < 0.35:
            return rng.choice(INF_BF16)
        if choice < 0.55:
            return rng.choice(ZERO_BF16)
        if choice < 0.65:
            return rng.choice(SPECIAL_BF16)
        return bf16(random_sign(rng), rng.randint(100, 160), rng.getrandbits(7))

    for _ in range(count):
        choice = rng.random()
        if choice < 0.5:
            value = rng.choice(NAN_FP32 + INF_FP32 * 3 + SPECIAL_FP32)
            stream.load(value, rng.randint(2, 3))
        elif choice < 0.6:
            fresh_start(stream, rng)
        for _ in range(rng.randint(1, 3)):
            stream.product(operand(), operand(), rng.random() < 0.5, False, gap(rng))
        stream.product(operand(), operand(), rng.random() < 0.5, rng.random() < 0.7, gap(rng))
        maybe_reset(stream, rng)


def ties(stream, rng, count):
    """An accumulator placed so that the sum ends exactly half an ulp past its kept bits."""
    for _ in range(count):
        lead = rng.randint(-100, 100)
        fraction_a = rng.getrandbits(7) & rng.choice((0x7F, 0x7C, 0x70, 0x40))
        fraction_b = rng.getrandbits(7) & rng.choice((0x7F, 0x7E, 0x78, 0x00))
        a16, b16 = operands_with_lead(rng, lead, fraction_a, fraction_b)
        negate = rng.random() < 0.5
        product = bf16_mul(a16, b16, negate)
        if rng.random() < 0.6:
            # Product below the accumulator, its lowest bit at half the ulp
            exponent = fp32_lowest_bit(product) + 24 + 127
            fraction = rng.getrandbits(23)
        else:
            # Accumulator below the product, its odd lowest bit at half the ulp
            exponent = fp32_lead(product) - 1 + 127
            fraction = rng.getrandbits(23) | 1
        if not 1 <= exponent <= 254:
            continue
        stream.load(fp32(random_sign(rng), exponent, fraction), rng.randint(2, 3))
        stream.product(a16, b16, negate, rng.random() < 0.5, gap(rng))
        maybe_reset(stream, rng)


def negative_zeros(stream, rng, count):
    """Minus zero held in the accumulator through zero and flushed products."""
    for _ in range(count):
        if rng.random() < 0.7:
            stream.load(0x80000000, rng.randint(2, 3))
        else:
            fresh_start(stream, rng)
        for index in range(rng.randint(1, 4)):
            choice = rng.random()
            if choice < 0.5:
                a16, b16 = rng.choice(ZERO_BF16), random_bf16(rng)
                if (b16 >> 7) & 0xFF == 0xFF:
                    b16 = 0x3F80
            else:
                a16, b16 = operands_with_lead(rng, rng.randint(-140, -127))
            stream.product(a16, b16, rng.random() < 0.5, index == 3 or rng.random() < 0.2,
                           gap(rng))
        maybe_reset(stream, rng)


def alignments(stream, rng, count):
    """An accumulator and a product whose exponents differ by any amount, either way round."""
    for _ in range(count):
        if rng.random() < 0.5:
            difference = rng.choice(DIFFERENCE_EDGES)
        else:
            difference = rng.randint(0, 253)
        low = rng.randint(1, 254 - difference)
        if rng.random() < 0.5:
            product_exp, acc_exp = low + difference, low
        else:
            product_exp, acc_exp = low, low + difference
        acc_sign = random_sign(rng)
        product_sign = random_sign(rng)
        negate = rng.random() < 0.5
        fraction_a = rng.choice((0, 0x7F, rng.getrandbits(7)))
        fraction_b = rng.choice((0, 0x7F, rng.getrandbits(7)))
        a16, b16 = product_at(product_exp, product_sign, fraction_a, fraction_b, negate)

        if rng.random() < 0.6:
            acc_fraction = rng.choice((0, 0x7FFFFF, rng.getrandbits(23)))
            stream.load(fp32(acc_sign, acc_exp, acc_fraction), rng.randint(2, 3))
        else:
            # The accumulator from a product of its own
            if rng.random() < 0.8:
                stream.load(rng.choice((0x00000000, 0x80000000)), rng.randint(2, 3))
            else:
                stream.reset(rng.choice((1, 2, 3)))
            c16, d16 = product_at(acc_exp, acc_sign, rng.getrandbits(7), rng.getrandbits(7))
            stream.product(c16, d16, False, False, gap(rng))
        stream.product(a16, b16, negate, rng.random() < 0.5, gap(rng))
        maybe_reset(stream, rng)


# Whole run

def generate(seed):
    rng = random.Random(seed)
    stream = Stream()
    directed(stream)
    random_reductions(stream, rng, 300000)
    aligned_sums(stream, rng, 100000)
    cancelling_sums(stream, rng, 40000)
    long_reductions(stream, rng, 10, 2000)
    cancellations(stream, rng, 40000)
    round_ups(stream, rng, 40000)
    tiny_products(stream, rng, 60000)
    overflows(stream, rng, 25000)
    specials(stream, rng, 25000)
    ties(stream, rng, 60000)
    negative_zeros(stream, rng, 15000)
    alignments(stream, rng, 30000)
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('output')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    stream = generate(args.seed)
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(stream.lines) + '\n')
    print(f'{len(stream.lines)} lines, {stream.products} products')
    return 0


if __name__ == '__main__':
    sys.exit(main())
