#!/usr/bin/env python3
"""Judge the levels of make signoff from their target status and sign-off verdict."""

import argparse
import json
import sys

NAMES = {
    "frozen": "frozen block",
    "eco": "change order",
    "1g2": "speed grade",
    "ovf": "overflow report",
    "lp": "power recovery",
    "ar": "area recovery",
}


def verdict_of(path):
    try:
        with open(path) as report:
            return json.load(report)["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"none ({error.__class__.__name__} reading {path})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="lines of 'level status report.json'")
    parser.add_argument("--open-allowed", nargs="*", default=[], help="levels that may end SIGNOFF OPEN")
    args = parser.parse_args()

    try:
        lines = [line.split() for line in open(args.summary) if line.strip()]
    except OSError as error:
        sys.exit(f"make signoff: cannot read {args.summary}: {error}")
    if not lines:
        sys.exit(f"make signoff: {args.summary} names no level")

    failed = []
    open_levels = []
    for fields in lines:
        if len(fields) != 3 or fields[0] not in NAMES or not fields[1].isdigit():
            sys.exit(f"make signoff: unreadable line in {args.summary}: {' '.join(fields)}")
        level, status, report = fields[0], int(fields[1]), fields[2]
        verdict = verdict_of(report)
        accepted = ("PASS", "OPEN") if level in args.open_allowed else ("PASS",)
        passed = status == 0 and verdict in accepted
        print(f"make signoff: {level} ({NAMES[level]}): sign-off {verdict}, "
              f"level target {'passed' if status == 0 else 'failed'}")
        if not passed:
            failed.append(level)
        elif verdict == "OPEN":
            open_levels.append(level)

    for level in open_levels:
        print(f"make signoff: {level} ({NAMES[level]}) is SIGNOFF OPEN: every failed item is a row of signoff/pending")
    if failed:
        print(f"make signoff failed: {' '.join(failed)}")
        return 1
    released = [fields[0] for fields in lines if fields[0] not in open_levels]
    print(f"make signoff: SIGNOFF PASS for {' '.join(released) or 'no level'}"
          + (f", SIGNOFF OPEN for {' '.join(open_levels)}" if open_levels else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
