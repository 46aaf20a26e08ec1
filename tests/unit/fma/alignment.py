#!/usr/bin/env python3
"""Alignment classes of the FMA unit bench, and their count over a vector file."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

DISTANCES = {**{1 << bit: f'bit{bit}' for bit in range(8)}, 31: 'width_end'}
UPPER_BITS = {0b011: 'bits5_6', 0b101: 'bits5_7', 0b110: 'bits6_7', 0b111: 'bits5_6_7'}
DISTANCE_TEXT = {
    **{f'bit{bit}': f'by {1 << bit}' for bit in range(8)},
    'width_end': 'by 31',
    'bits5_6': 'by 32 or more, bits 5 and 6 set, 7 clear',
    'bits5_7': 'by 32 or more, bits 5 and 7 set, 6 clear',
    'bits6_7': 'by 32 or more, bits 6 and 7 set, 5 clear',
    'bits5_6_7': 'by 32 or more, bits 5, 6 and 7 set',
}

CLASSES = tuple(
    (f'align_{larger}_larger_{distance}_{operation}',
     f'{"product" if larger == "product" else "accumulator"} exponent higher '
     f'{DISTANCE_TEXT[distance]}, {"same" if operation == "add" else "opposite"} signs')
    for larger in ('product', 'acc')
    for distance in (*DISTANCES.values(), *UPPER_BITS.values())
    for operation in ('add', 'subtract'))
NAMES = tuple(name for name, _ in CLASSES)


def alignment_class(acc, product):
    """Class of acc + product by the difference of their biased exponents, or None."""
    acc_exponent = (acc >> 23) & 0xFF
    product_exponent = (product >> 23) & 0xFF
    if not (0 < acc_exponent < 0xFF and 0 < product_exponent < 0xFF):
        return None
    difference = abs(product_exponent - acc_exponent)
    distance = DISTANCES.get(difference) or UPPER_BITS.get(difference >> 5)
    if distance is None:
        return None
    larger = 'product' if product_exponent > acc_exponent else 'acc'
    operation = 'subtract' if (acc ^ product) >> 31 else 'add'
    return f'align_{larger}_larger_{distance}_{operation}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('vectors')
    args = parser.parse_args()

    import run_long
    replay = run_long.Replay()
    failures = []
    try:
        replay.run(args.vectors)
    except (OSError, ValueError) as error:
        failures.append(f'model replay stopped: {error}')

    print(f'alignment classes of {args.vectors} (hits, definition)')
    for name, definition in CLASSES:
        print(f'  {name:38} {replay.counts[name]:7}  {definition}')
    if replay.disagreements:
        number, value, total = replay.first_disagreement
        failures.append(f'vector lines that disagree with the model: {replay.disagreements} '
                        f'(first at line {number}, {value:08x} where the model gives {total:08x})')
    for name in NAMES:
        if replay.counts[name] == 0:
            failures.append(f'no hits in class {name}')

    for failure in failures:
        print(f'FAIL: {failure}')
    if failures:
        return 1
    print('PASS: every alignment class hit')
    return 0


if __name__ == '__main__':
    sys.exit(main())
