#!/usr/bin/env python3
"""Operand streams and expected sums for the FMA unit bench, from the model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model.cgra_fp import Accumulator, bf16_mul  # noqa: E402

PRODUCT = 0
LOAD = 1
RESET = 2

SPECIAL_BF16 = [
    0x0000, 0x8000, 0x3F80, 0xBF80, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81,
    0x0001, 0x807F, 0x0040, 0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x3F81, 0x3FFF,
    0x4000, 0x1F80, 0x5F80, 0x2000, 0xA000, 0x1FFF, 0x6000,
]

SPECIAL_FP32 = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF,
    0x7F800001, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x00800001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x4B800000, 0x3F7FFFFF,
]


class Stream:
    """Accumulates items and their expected values, like the unit does."""

    def __init__(self):
        self.accumulator = Accumulator()
        self.lines = []
        self.products = 0

    def load(self, value, gap=2):
        # The unit takes a load only while its pipeline is empty
        self.accumulator.value = value & 0xFFFFFFFF
        self.lines.append(f'{LOAD:x} 0000 0000 0 0 {max(gap, 2):x} {value & 0xFFFFFFFF:08x}')

    def reset(self, gap=0):
        # Products still in the pipeline are dropped with the accumulator
        self.accumulator = Accumulator()
        self.lines.append(f'{RESET:x} 0000 0000 0 0 {gap:x} 00000000')

    def product(self, a16, b16, negate=False, last=False, gap=0):
        _, total = self.accumulator.add_product(a16, b16, negate)
        if last:
            self.accumulator.finish()
        self.products += 1
        self.lines.append(f'{PRODUCT:x} {a16:04x} {b16:04x} {int(negate)} {int(last)} '
                          f'{gap:x} {total:08x}')


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def clamp(value, low, high):
    return max(low, min(high, value))


def product_near(rng, scale):
    """Operands whose product has the biased FP32 exponent scale, give or take one."""
    a_exp = rng.randint(clamp(scale - 126, 1, 254), clamp(scale + 126, 1, 254))
    b_exp = clamp(scale - a_exp + 127, 1, 254)
    return (bf16(rng.getrandbits(1), a_exp, rng.getrandbits(7)),
            bf16(rng.getrandbits(1), b_exp, rng.getrandbits(7)))


def random_bf16(rng):
    choice = rng.random()
    if choice < 0.08:
        return rng.choice(SPECIAL_BF16)
    if choice < 0.4:
        return bf16(rng.getrandbits(1), rng.randint(118, 136), rng.getrandbits(7))
    return rng.getrandbits(16)


def gap(rng):
    return 0 if rng.random() < 0.7 else rng.randint(1, 3)


def product_at(exponent, sign, fraction_a, fraction_b, negate=False):
    """Normal operands whose product has the biased FP32 exponent and sign given."""
    top = ((128 | fraction_a) * (128 | fraction_b)).bit_length() - 15
    total = exponent + 127 - top
    a_exp = min(254, total - 1)
    a16 = bf16(sign ^ int(negate), a_exp, fraction_a)
    b16 = bf16(0, total - a_exp, fraction_b)
    product = bf16_mul(a16, b16, negate)
    if (product >> 23) & 0xFF != exponent or product >> 31 != sign:
        raise ValueError(f'no product at exponent {exponent} from {a16:04x} {b16:04x}')
    return a16, b16


# Directed cases

def directed(stream):
    one = 0x3F80
    # Zeros of both signs
    for acc in (0x00000000, 0x80000000):
        for a16, b16, negate in ((0x0000, one, False), (0x8000, one, False),
                                 (0x0000, one, True), (0x8000, 0x8000, True),
                                 (0x0001, one, False), (0x807F, one, False)):
            stream.load(acc)
            stream.product(a16, b16, negate, last=True)
    stream.product(0x8000, one, last=False)
    stream.product(0x8000, one, last=True)
    stream.load(0x80000000)
    stream.product(0x8000, one)
    stream.product(0x0000, 0x8000, last=True)

    # Exact cancellation gives +0
    for negate in (False, True):
        stream.product(0x4040, 0x4080, negate)
        stream.product(0xC040, 0x4080, negate, last=True)

    # Ties at every alignment of the product under a loaded accumulator
    for shift in range(0, 34):
        for low in (0, 1, 0x7FFFFF, 0x400000):
            for negate in (False, True):
                stream.load(fp32(0, 150, low))
                stream.product(bf16(0, 126 - shift, 0), one, negate)
                stream.product(bf16(0, 126 - shift, 0x40), one, negate, last=True)

    # Products of 16 significant bits at each alignment
    for shift in range(-30, 31):
        for acc_low in (0, 0x7FFFFF, 0x5A5A5A):
            for sign in (0, 1):
                stream.load(fp32(0, 140, acc_low))
                stream.product(bf16(sign, clamp(140 + shift, 1, 254), 0x7F), 0x3FFF, last=True)

    # Overflow of products and of sums
    stream.product(0x5F80, 0x5F80, last=True)
    stream.product(0x7F7F, 0xFF7F, last=True)
    stream.load(0x7F7FFFFF)
    stream.product(0x7300, one, last=True)
    stream.load(0x7F7FFFFF)
    stream.product(0x72FF, one, last=True)
    stream.load(0x7F7FFFFF)
    stream.product(0x7F7F, 0x3FFF)
    stream.product(0xFF7F, 0x3FFF, last=True)

    # Underflow of products and of sums near 2^-126
    stream.product(0x2000, 0x2000, last=True)
    stream.product(0x1F80, 0x2000, last=True)
    stream.product(0x9F80, 0x2000, True, last=True)
    for acc in (0x00800001, 0x80800001, 0x01000000, 0x00FFFFFF, 0x00C00000, 0x80800000):
        for a16, b16 in ((0xA000, 0x2000), (0x2000, 0x2000), (0xA040, 0x2000),
                         (0xA07F, 0x2001), (0x2000, 0x2080), (0xA000, 0x2100)):
            stream.load(acc)
            stream.product(a16, b16, last=True)

    # Infinities and NaNs
    for a16 in (0x7F80, 0xFF80, 0x7FC0, 0xFF81):
        for b16 in (0x0000, 0x8000, one, 0xBF80, 0x7F80, 0xFF80, 0x0001):
            for acc in (0x00000000, 0x3F800000, 0x7F800000, 0xFF800000, 0x7FC00001):
                stream.load(acc)
                stream.product(a16, b16, last=False)
                stream.product(one, one, last=True)

    # Every exponent difference
    alignments(stream)

    # Special accumulator values met by ordinary products
    for acc in SPECIAL_FP32:
        for a16 in (0x0000, 0x8000, one, 0xBF80, 0x0080, 0x8080, 0x7F7F):
            stream.load(acc)
            stream.product(a16, one, last=True)


# Every exponent difference, each way round, with both signs on each side.
# The smaller addend sits at exponent 1, the larger at 254, or the pair is
# centred on 127, and the significands are powers of two, full or mixed.
ALIGN_SIGNIFICANDS = ((0x000000, 0x00, 0x00), (0x7FFFFF, 0x7F, 0x7F), (0x5A5A5B, 0x35, 0x4B))


def alignments(stream, omit=None):
    for difference in range(254):
        for product_larger in (True, False):
            small = (1, 254 - difference, 127 - difference // 2)
            for index, (acc_fraction, fraction_a, fraction_b) in enumerate(ALIGN_SIGNIFICANDS):
                low = small[index]
                high = low + difference
                product_exp, acc_exp = (high, low) if product_larger else (low, high)
                for acc_sign in (0, 1):
                    for product_sign in (0, 1):
                        acc = fp32(acc_sign, acc_exp, acc_fraction)
                        negate = (acc_sign + product_sign + index) & 1 == 1
                        a16, b16 = product_at(product_exp, product_sign, fraction_a,
                                              fraction_b, negate)
                        if omit and omit(acc, bf16_mul(a16, b16, negate)):
                            continue
                        stream.load(acc)
                        stream.product(a16, b16, negate, last=True)


# Random streams

def random_reductions(stream, rng, count):
    for _ in range(count):
        if rng.random() < 0.002:
            stream.reset(gap(rng))
        stream.product(random_bf16(rng), random_bf16(rng), rng.random() < 0.25,
                       rng.random() < 0.1, gap(rng))


def aligned_sums(stream, rng, count):
    """A loaded accumulator and products with nearby exponents."""
    for _ in range(count):
        scale = rng.randint(1, 254)
        if rng.random() < 0.1:
            scale = rng.randint(1, 30)
        stream.load(fp32(rng.getrandbits(1), scale, rng.getrandbits(23)), rng.randint(2, 4))
        for _ in range(rng.randint(1, 3)):
            offset = int(rng.triangular(-40, 40, 0))
            a16, b16 = product_near(rng, clamp(scale + offset, 1, 254))
            if rng.random() < 0.3:
                # Few significant bits, so that ties are frequent
                a16 &= 0xFF80
            stream.product(a16, b16, rng.random() < 0.5, False, gap(rng))
        stream.product(0x0000, 0x3F80, False, True, gap(rng))


def cancelling_sums(stream, rng, count):
    """Products of nearly the same magnitude and opposite sign."""
    for _ in range(count):
        a16 = bf16(rng.getrandbits(1), rng.randint(100, 160), rng.getrandbits(7))
        b16 = bf16(0, rng.randint(100, 150), rng.getrandbits(7))
        stream.product(a16, b16)
        b_near = (b16 + rng.randint(-2, 2)) & 0x7FFF
        stream.product(a16, b_near, True)
        stream.product(a16 ^ rng.getrandbits(2), b16, rng.random() < 0.5, True, gap(rng))


def long_reductions(stream, rng, count, length):
    for _ in range(count):
        for index in range(length):
            stream.product(bf16(rng.getrandbits(1), rng.randint(124, 130), rng.getrandbits(7)),
                           bf16(0, rng.randint(124, 130), rng.getrandbits(7)),
                           rng.random() < 0.3, index == length - 1, gap(rng))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('output')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--scale', type=int, default=1,
                        help='multiplies the number of random cases')
    parser.add_argument('--alignment-only', metavar='CLASS',
                        help='write one product of every alignment class but this one')
    args = parser.parse_args()

    stream = Stream()
    if args.alignment_only:
        from alignment import alignment_class
        seen = {None, args.alignment_only}

        def omit(acc, product):
            name = alignment_class(acc, product)
            if name in seen:
                return True
            seen.add(name)
            return False
        alignments(stream, omit)
    else:
        rng = random.Random(args.seed)
        directed(stream)
        random_reductions(stream, rng, 40000 * args.scale)
        aligned_sums(stream, rng, 20000 * args.scale)
        cancelling_sums(stream, rng, 10000 * args.scale)
        long_reductions(stream, rng, 4 * args.scale, 2000)

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(stream.lines) + '\n')
    print(f'{len(stream.lines)} lines, {stream.products} products')
    return 0


if __name__ == '__main__':
    sys.exit(main())
