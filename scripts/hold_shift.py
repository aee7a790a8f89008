#!/usr/bin/env python3
"""Hold slack shift by endpoint class between two timings of one layout."""

import argparse
import sys
from collections import defaultdict

CLASSES = ("scan-in", "data", "macro")


def read(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_shift: FAIL: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if len(fields) != 3 or fields[0] not in CLASSES:
                raise ValueError
            slacks[fields[1]] = (fields[0], float(fields[2]))
        except ValueError:
            sys.exit(f"hold_shift: FAIL: {path}:{number}: cannot parse '{line}'")
    if not slacks:
        sys.exit(f"hold_shift: FAIL: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="slacks of the last repair's estimate")
    parser.add_argument("after", help="slacks on the extraction")
    parser.add_argument("--window", type=float, default=40.0, help="endpoints within this slack (ps) of zero before")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        sys.exit(f"hold_shift: FAIL: {len(missing)} endpoints are timed in one file only, such as {missing[0]}")

    shifts = defaultdict(list)
    for pin, (kind, slack) in before.items():
        if 0.0 <= slack <= args.window:
            shifts[kind].append(after[pin][1] - slack)
    print(f"hold slack shift from {args.before} to {args.after}, endpoints with 0 to {args.window:g} ps before")
    print(f"{'class':8} {'endpoints':>9} {'worst':>7} {'1st pct':>7} {'median':>7} {'best':>7}")
    for kind in CLASSES:
        values = sorted(shifts[kind])
        if not values:
            print(f"{kind:8} {0:9d}")
            continue
        print(f"{kind:8} {len(values):9d} {values[0]:7.1f} {values[len(values) // 100]:7.1f} "
              f"{values[len(values) // 2]:7.1f} {values[-1]:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
