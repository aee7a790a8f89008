#!/usr/bin/env python3
"""Table of the floorplan study: one column per candidate build folder, read from its logs and reports."""
import argparse
import re
import sys
from pathlib import Path

LOGS = "orfs/logs/asap7/rpe/base"
CLASSES = (("feature macro reads", "feature read"), ("accumulate loop into the 64x64 banks", "accumulate loop"),
           ("input ports", "input ports"), ("output ports", "output ports"), ("all paths", "all paths"))


def need(match, what, path):
    if not match:
        sys.exit(f"ar_study: no {what} in {path}")
    return match


def candidate(folder, reference):
    folder = Path(folder)
    figures = {}
    plan = folder / "plan/floorplan.log"
    if plan.is_file():
        text = plan.read_text()
        outline = need(re.search(r"topology (\w), die ([\d.]+) x ([\d.]+) um \((\d+) um2, ([\d.]+):1\)", text), "outline", plan)
        figures["topology"] = outline[1]
        figures["die um"] = f"{float(outline[2]):.2f} x {float(outline[3]):.2f}"
        figures["die um2"] = f"{int(outline[4]):,}"
        figures["aspect"] = f"{float(outline[5]):.2f}:1"
    else:
        figures["topology"] = "release 1.3"
        figures["die um"] = "276.53 x 172.80"
        figures["die um2"] = "47,785"
        figures["aspect"] = "1.60:1"
    floorplan = folder / LOGS / "2_1_floorplan.log"
    fixed = need(re.search(r"utilization ([\d.]+)%", floorplan.read_text()), "utilization", floorplan)
    figures["start utilization"] = f"{float(fixed[1]):.1f}%"
    grt = (folder / LOGS / "5_1_grt.log").read_text()
    over = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", grt)
    figures["edges over capacity"] = over[-1][0] if over else need(None, "GRT-9010 line", folder / LOGS / "5_1_grt.log")
    length = need(re.findall(r"GRT-0018\] Total wirelength: (\d+) um", grt), "wire length", folder / LOGS / "5_1_grt.log")
    figures["global route length mm"] = f"{int(length[-1]) / 1000:.1f}"
    stage = need(re.search(r"^stage 5_1_grt\n.*?utilization\.\nworst slack max (-?[\d.]+)\ntns max (-?[\d.]+)\nworst slack min (-?[\d.]+)",
                           grt, re.M | re.S), "stage report", folder / LOGS / "5_1_grt.log")
    figures["setup after repair ps"] = stage[1]
    figures["hold after repair ps"] = stage[3]
    classes = folder / "path_classes_5_1_grt.txt"
    text = classes.read_text()
    for name, label in CLASSES:
        row = need(re.search(rf"^{re.escape(name)}\s+(-?[\d.]+)", text, re.M), name, classes)
        figures[f"{label} ps"] = row[1]
    ir = folder / "ir_estimate/3_5_place_dp.txt"
    if ir.is_file() and reference:
        drops = dict(re.findall(r"^(VDD|VSS) worst drop ([\d.]+) mV", ir.read_text(), re.M))
        bumps = re.search(r"VDD: \d+ M9 straps, (\d+) bumps", (folder / "ir_estimate/bumps.log").read_text()) \
            if (folder / "ir_estimate/bumps.log").is_file() else None
        parts = []
        for net in ("VDD", "VSS"):
            if net not in drops:
                sys.exit(f"ar_study: no {net} drop in {ir}")
            parts.append(f"{reference[net][1] * float(drops[net]) / reference[net][0]:.2f}%")
        figures["IR drop estimate VDD, VSS"] = ", ".join(parts)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="NAME=FOLDER")
    parser.add_argument("--reference", help="FOLDER of the level whose sign-off drop is known")
    parser.add_argument("--reference-drop", nargs=2, type=float, metavar=("VDD_PCT", "VSS_PCT"))
    args = parser.parse_args()

    reference = None
    if args.reference:
        path = Path(args.reference) / "ir_estimate/3_5_place_dp.txt"
        drops = dict(re.findall(r"^(VDD|VSS) worst drop ([\d.]+) mV", path.read_text(), re.M))
        if set(drops) != {"VDD", "VSS"} or not args.reference_drop:
            sys.exit(f"ar_study: {path} lacks a rail, or no --reference-drop given")
        reference = {"VDD": (float(drops["VDD"]), args.reference_drop[0]), "VSS": (float(drops["VSS"]), args.reference_drop[1])}

    columns = []
    for entry in args.folders:
        name, _, folder = entry.partition("=")
        columns.append((name, candidate(folder, reference)))
    rows = list(columns[0][1])
    for _, figures in columns[1:]:
        rows += [row for row in figures if row not in rows]
    width = max(len(row) for row in rows) + 2
    print("".ljust(width) + "".join(name.rjust(18) for name, _ in columns))
    for row in rows:
        print(row.ljust(width) + "".join(figures.get(row, "-").rjust(18) for _, figures in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
