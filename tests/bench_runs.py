#!/usr/bin/env python3
"""Both levels' sign-off benches must play the same runs: compares the bench plusargs of two design files."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: bench_runs.py CLUSTER_JSON TILE_JSON")
        return 2
    runs = []
    for path in sys.argv[1:]:
        try:
            runs.append(json.load(open(path))["bench"]["plusargs"])
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            return 1
    if not runs[0]:
        print(f"FAIL {sys.argv[1]}: no bench runs")
        return 1
    if runs[0] != runs[1]:
        for run in runs[0]:
            if run not in runs[1]:
                print(f"FAIL run '{run}' of {sys.argv[1]} is missing from {sys.argv[2]}")
        for run in runs[1]:
            if run not in runs[0]:
                print(f"FAIL run '{run}' of {sys.argv[2]} is missing from {sys.argv[1]}")
        if sorted(runs[0]) == sorted(runs[1]):
            print("FAIL the runs are in another order")
        return 1
    print(f"PASS {len(runs[0])} bench runs alike in {sys.argv[1]} and {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
