#!/usr/bin/env python3
import argparse
import math
import sys

COLUMNS = ("table", "row", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw")

# The report rounds to 1e-9 mW, so a row may differ from the hand sum by half of that.
TOLERANCE_MW = 1e-9


class TotalsError(Exception):
    pass


def read_rows(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header[:len(COLUMNS)]) != COLUMNS:
            raise TotalsError(f"{path}:1: header is {header[:len(COLUMNS)]}, not {list(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0] or not fields[1]:
                raise TotalsError(f"{path}:{number}: cannot parse {line.rstrip()[:100]!r}")
            key = (fields[0], fields[1])
            if key in rows:
                raise TotalsError(f"{path}:{number}: row {fields[0]} / {fields[1]} appears twice")
            rows[key] = (path, number, fields[2:len(COLUMNS)])
    if not rows:
        raise TotalsError(f"{path}: no rows")
    return rows


# Only the rows that are compared must hold numbers, because the report also has rows of other
# columns (the leaf buffer load has no instance count).
def numbers(row):
    path, number, fields = row
    try:
        count = int(fields[0])
        values = [float(field) for field in fields[1:]]
        if not all(math.isfinite(value) for value in values):
            raise ValueError
    except ValueError:
        raise TotalsError(f"{path}:{number}: cannot parse {fields}") from None
    return count, values


def main():
    parser = argparse.ArgumentParser(description="Compare the power classes of a report with hand totals")
    parser.add_argument("expected", help="hand totals, the first seven columns of the report's table")
    parser.add_argument("report", help="table written by power_classes.py --tsv")
    args = parser.parse_args()
    try:
        expected = read_rows(args.expected)
        report = read_rows(args.report)
    except (TotalsError, OSError) as error:
        sys.exit(f"check_totals: FAIL: {error}")

    failures = []
    try:
        for key, row in expected.items():
            count, values = numbers(row)
            label = " / ".join(key)
            if key not in report:
                failures.append(f"{label}: no such row in {args.report}")
                continue
            got_count, got_values = numbers(report[key])
            if got_count != count:
                failures.append(f"{label}: {got_count} instances, expected {count}")
            for column, want, got in zip(COLUMNS[3:], values, got_values):
                if abs(got - want) > TOLERANCE_MW:
                    failures.append(f"{label}: {column} is {got:.9f}, expected {want:.9f}")
    except TotalsError as error:
        sys.exit(f"check_totals: FAIL: {error}")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(f"check_totals: FAIL: {len(failures)} differences in {len(expected)} rows")
    print(f"check_totals: PASS, {len(expected)} rows match {args.expected}")


if __name__ == "__main__":
    main()
