#!/usr/bin/env python3
"""Long random run of the FMA unit bench, with the corner classes counted from the model."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model.cgra_fp import CANONICAL_NAN, bf16_mul, fp32_add  # noqa: E402
import gen_long  # noqa: E402
from alignment import CLASSES as ALIGNMENT_CLASSES, alignment_class  # noqa: E402

PRODUCT = 0
LOAD = 1
RESET = 2
THREADS = 2

CLASSES = (
    ('cancel_to_zero', 'normal accumulator and product of opposite sign and equal magnitude'),
    ('round_up_exponent', 'effective subtraction whose exact result lies below the larger '
                          "operand's binade and rounds back up into it"),
    ('product_at_min', 'product of normal operands of exactly 2^-126 in magnitude, kept'),
    ('product_near_min', 'product of normal operands in (2^-126, 2^-125), kept'),
    ('product_below_min', 'product of normal operands in [2^-127, 2^-126), flushed to zero'),
    ('product_overflow', 'product of normal operands of 2^128 or more, infinity'),
    ('sum_overflow', 'finite accumulator and product whose sum rounds to infinity'),
    ('sum_underflow', 'finite accumulator and product whose nonzero exact sum is '
                      'below 2^-126 after rounding, so zero'),
    ('infinity', 'infinite accumulator or product, infinite sum'),
    ('nan_input', 'NaN operand or accumulator'),
    ('nan_invalid', 'NaN sum without a NaN input (infinity times zero, or opposite infinities)'),
    ('tie_down', 'exact sum halfway between two FP32 values, kept even by truncation'),
    ('tie_up', 'exact sum halfway between two FP32 values, rounded up to even'),
    ('negative_zero', 'sum of -0'),
    ('load', 'accumulator load'),
    ('reset', 'reset'),
    ('reset_drop', 'product dropped by a reset in the next cycle'),
) + ALIGNMENT_CLASSES


# Exact values

def fp32_exponent(bits):
    return (bits >> 23) & 0xFF


def fp32_integer(bits):
    """A finite FP32 value in units of 2**-149, with subnormals taken as zero."""
    exponent = fp32_exponent(bits)
    if exponent == 0:
        return 0
    value = ((1 << 23) | (bits & 0x7FFFFF)) << (exponent - 1)
    return -value if bits >> 31 else value


def bf16_product_lead(a16, b16):
    """Exponent of the leading bit of the exact product of two normal operands."""
    a_exp = (a16 >> 7) & 0xFF
    b_exp = (b16 >> 7) & 0xFF
    significand = (0x80 | (a16 & 0x7F)) * (0x80 | (b16 & 0x7F))
    return significand.bit_length() - 1 + a_exp + b_exp - 268


# Classes

def classify(a16, b16, acc, product, total):
    found = []
    a_exp = (a16 >> 7) & 0xFF
    b_exp = (b16 >> 7) & 0xFF
    acc_exp = fp32_exponent(acc)
    product_exp = fp32_exponent(product)

    a_nan = a_exp == 0xFF and a16 & 0x7F
    b_nan = b_exp == 0xFF and b16 & 0x7F
    acc_nan = acc_exp == 0xFF and acc & 0x7FFFFF
    if a_nan or b_nan or acc_nan:
        found.append('nan_input')
    elif total == CANONICAL_NAN:
        found.append('nan_invalid')
    elif (acc_exp == 0xFF or product_exp == 0xFF) and fp32_exponent(total) == 0xFF:
        found.append('infinity')
    if total == 0x80000000:
        found.append('negative_zero')

    if 0 < a_exp < 0xFF and 0 < b_exp < 0xFF:
        lead = bf16_product_lead(a16, b16)
        if product_exp == 0xFF:
            found.append('product_overflow')
        elif product & 0x7FFFFFFF == 0x00800000:
            found.append('product_at_min')
        elif product_exp == 1:
            found.append('product_near_min')
        elif lead == -127:
            found.append('product_below_min')

    if acc_exp == 0xFF or product_exp == 0xFF:
        return found
    alignment = alignment_class(acc, product)
    if alignment:
        found.append(alignment)
    acc_value = fp32_integer(acc)
    product_value = fp32_integer(product)
    exact = acc_value + product_value
    if fp32_exponent(total) == 0xFF:
        found.append('sum_overflow')
    elif exact and fp32_exponent(total) == 0:
        found.append('sum_underflow')

    if acc_value and product_value and (acc_value < 0) != (product_value < 0):
        if exact == 0:
            found.append('cancel_to_zero')
        else:
            larger = max(abs(acc_value), abs(product_value)).bit_length()
            if abs(exact).bit_length() < larger and \
                    fp32_exponent(total) == max(acc_exp, product_exp):
                found.append('round_up_exponent')

    length = abs(exact).bit_length()
    if length > 24:
        shift = length - 24
        remainder = abs(exact) & ((1 << shift) - 1)
        if remainder == 1 << (shift - 1):
            found.append('tie_up' if (abs(exact) >> shift) & 1 else 'tie_down')
    return found


# Replay of the vectors through the model

class Replay:
    def __init__(self):
        self.counts = {name: 0 for name, _ in CLASSES}
        self.products = 0
        self.checked = 0
        self.disagreements = 0
        self.first_disagreement = None

    def run(self, path):
        acc = 0
        pending = None
        previous = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 7:
                    raise ValueError(f'{path}:{number}: expected 7 fields, found {len(fields)}')
                kind, a16, b16, negate, last, gap, value = (int(field, 16) for field in fields)

                # A product is checked unless a reset follows it in the next cycle
                if pending is not None:
                    if kind == RESET and gap == 0:
                        self.counts['reset_drop'] += 1
                    else:
                        self.checked += 1
                        for name in pending:
                            self.counts[name] += 1
                    pending = None

                if kind == PRODUCT:
                    product = bf16_mul(a16, b16, negate != 0)
                    total = fp32_add(acc, product)
                    if total != value:
                        self.disagreements += 1
                        if self.first_disagreement is None:
                            self.first_disagreement = (number, value, total)
                    pending = classify(a16, b16, acc, product, total)
                    self.products += 1
                    acc = 0 if last else total
                elif kind == LOAD:
                    self.counts['load'] += 1
                    acc = value
                elif kind == RESET:
                    self.counts['reset'] += 1
                    acc = 0
                else:
                    raise ValueError(f'{path}:{number}: unknown kind {kind}')
                previous = kind
        if pending is not None:
            self.checked += 1
            for name in pending:
                self.counts[name] += 1
        if previous is None:
            raise ValueError(f'{path}: no vectors')


# Bench output

WALLTIME_LINE = re.compile(r'walltime ([0-9.]+) s')
PASS_LINE = re.compile(r'PASS: (\d+) sums checked in (\d+) cycles')
FAIL_LINE = re.compile(r'(\d+) mismatches in (\d+) sums')


def parse_bench(text):
    """Return (sums checked, mismatches), or None when the bench gave neither line."""
    match = PASS_LINE.search(text)
    if match:
        return int(match.group(1)), 0
    match = FAIL_LINE.search(text)
    if match:
        return int(match.group(2)), int(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--bench', required=True, help='the Verilator binary of the unit bench')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', help='vector file to generate')
    parser.add_argument('--vectors', help='existing vector file, instead of generating one')
    parser.add_argument('--floor', type=int, default=1000000,
                        help='fewest operations that must be checked')
    parser.add_argument('--timeout', type=int, default=1200, help='seconds for the bench')
    args = parser.parse_args()
    if (args.out is None) == (args.vectors is None):
        parser.error('give exactly one of --out and --vectors')

    start = time.monotonic()
    failures = []

    # Vectors
    if args.vectors is None:
        print(f'seed {args.seed}')
        stream = gen_long.generate(args.seed)
        with open(args.out, 'w') as handle:
            handle.write('\n'.join(stream.lines) + '\n')
        path = args.out
    else:
        path = args.vectors
    print(f'vectors {path}')
    generated = time.monotonic()

    # Bench and model replay side by side
    # Verilator stops at the first $error unless the limit is raised, and the bench
    # must run to its end to count every mismatch
    try:
        bench = subprocess.Popen([args.bench, f'+vectors={path}', '+verilator+error+limit+1000'],
                                 stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f'FAIL: cannot start the bench: {error}')
        return 1
    replay = Replay()
    try:
        replay.run(path)
    except (OSError, ValueError) as error:
        failures.append(f'model replay stopped: {error}')
    replayed = time.monotonic()
    try:
        output, _ = bench.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        bench.kill()
        output, _ = bench.communicate()
        failures.append(f'bench timed out after {args.timeout} s')
    finished = time.monotonic()

    for line in output.splitlines():
        if '%Error' in line or '%Fatal' in line or line.startswith('PASS'):
            print(f'bench: {line}')
    walltime = WALLTIME_LINE.search(output)
    walltime = f'{float(walltime.group(1)):.1f} s' if walltime else 'unknown'
    result = parse_bench(output)
    if result is None:
        failures.append(f'the bench gave no result (exit code {bench.returncode})')
        operations, mismatches = 0, None
    else:
        operations, mismatches = result
        if mismatches == 0 and bench.returncode != 0:
            failures.append(f'the bench passed but exited with code {bench.returncode}')

    # Report
    print(f'operations {operations}')
    print('classes (hits, definition)')
    width = max(len(name) for name, _ in CLASSES)
    for name, definition in CLASSES:
        print(f'  {name:{width}} {replay.counts[name]:8}  {definition}')
    print(f'mismatches {mismatches if mismatches is not None else "unknown"}')
    print(f'time {finished - start:.1f} s (generation {generated - start:.1f} s, '
          f'model replay {replayed - generated:.1f} s, bench {walltime}), '
          f'{THREADS} threads')

    if mismatches:
        failures.append(f'mismatches between the RTL and the model: {mismatches}')
    if replay.disagreements:
        number, value, total = replay.first_disagreement
        failures.append(f'vector lines that disagree with the model: {replay.disagreements} '
                        f'(first at line {number}, {value:08x} where the model gives {total:08x})')
    if result is not None and operations != replay.checked:
        failures.append(f'the bench checked {operations} sums, the vectors hold {replay.checked}')
    if operations < args.floor:
        failures.append(f'operations checked: {operations}, below the floor of {args.floor}')
    for name, _ in CLASSES:
        if replay.counts[name] == 0:
            failures.append(f'no hits in class {name}')

    for failure in failures:
        print(f'FAIL: {failure}')
    if failures:
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
