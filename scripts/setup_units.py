#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SETUP = re.compile(r"slack\tmax\t(setup|output setup)\t[01]\t(\S+)\t(\S+)\t(\S+)")
NEAR_PS = 100.0


class TableError(Exception):
    pass


def unit_of(endpoint, kind):
    if kind == "output setup":
        return "output ports"
    unit = re.split(r"[./]", endpoint, maxsplit=1)[0]
    return re.sub(r"(_[a-z]+[0-9]*)?_[0-9]+$", "", unit)


# Every setup row of the timing table, as {unit: [(slack in ps, endpoint, startpoint)]}
def read_table(path):
    units = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.startswith("slack\tmax\t"):
                continue
            match = SETUP.fullmatch(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                slack = 1000 * float(match[2])
                if not math.isfinite(slack):
                    raise ValueError
            except ValueError:
                raise TableError(f"{path}:{number}: cannot parse {line.rstrip()[:100]!r}") from None
            units.setdefault(unit_of(match[3], match[1]), []).append((slack, match[3], match[4]))
    if not units:
        raise TableError(f"{path}: no setup slacks")
    return units


def run_name(path):
    parts = Path(path).parts
    return parts[-5] if len(parts) >= 5 and parts[-4:-1] == ("timing", "func", "SS") else str(path)


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of each unit in sign-off timing tables")
    parser.add_argument("tables", nargs="+", help="timing/func/SS/sta.tsv of each sign-off run")
    args = parser.parse_args()
    try:
        runs = [(run_name(path), read_table(path)) for path in args.tables]
    except (TableError, OSError) as error:
        sys.exit(f"setup_units: FAIL: {error}")

    names = sorted(set().union(*(units for _, units in runs)),
                   key=lambda unit: min(min(units[unit])[0] for _, units in runs if unit in units))
    widths = [max(len(name), 7) + 2 for name, _ in runs]
    print(f"Worst setup slack in ps at SS, functional mode, and the endpoints under {NEAR_PS:.0f} ps (near)")
    print(f"{'unit':<18}" + "".join(f"{name:>{width}}{'near':>6}" for (name, _), width in zip(runs, widths)))
    for unit in names:
        line = f"{unit:<18}"
        for (_, units), width in zip(runs, widths):
            rows = units.get(unit, [])
            worst = f"{min(rows)[0]:.1f}" if rows else "-"
            line += f"{worst:>{width}}{sum(slack < NEAR_PS for slack, _, _ in rows):>6}"
        print(line)
    for name, units in runs:
        slack, endpoint, startpoint = min(min(rows) for rows in units.values())
        print(f"{name}: worst {slack:.1f} ps, {startpoint} -> {endpoint}")


if __name__ == "__main__":
    main()
