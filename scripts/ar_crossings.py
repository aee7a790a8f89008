#!/usr/bin/env python3
"""Nets whose routed wires cross a vertical line of a routed DEF, by layer, against the tracks there."""
import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--x", type=float, required=True, help="the line, in um")
    parser.add_argument("--y0", type=float, required=True)
    parser.add_argument("--y1", type=float, required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        sys.exit(f"ar_crossings: {args.def_file} has no UNITS or NETS section")
    scale = int(units[1])
    x, y0, y1 = (round(v * scale) for v in (args.x, args.y0, args.y1))

    tracks = {}
    for start, count, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        start, count, step = int(start), int(count), int(step)
        inside = sum(1 for index in range(count) if y0 <= start + index * step <= y1)
        tracks[layer] = tracks.get(layer, 0) + inside

    crossing = defaultdict(set)
    wires = 0
    for block in re.split(r"^\s*- ", nets[1], flags=re.M)[1:]:
        name = block.split()[0]
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (M\d+)(?: \S+)? ((?:\( [^)]* \) ?)+)", block):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            last = None
            for px, py in points:
                px = last[0] if px == "*" else int(px)
                py = last[1] if py == "*" else int(py)
                if last is not None and py == last[1] and min(px, last[0]) < x < max(px, last[0]) and y0 <= py <= y1:
                    crossing[layer].add(name)
                last = (px, py)
            wires += 1
    if not wires:
        sys.exit(f"ar_crossings: {args.def_file} has no routed wires")
    print(f"nets crossing x = {args.x:.3f} um between y = {args.y0:.3f} and {args.y1:.3f} um")
    print(f"{'layer':6} {'nets':>6} {'tracks':>7} {'use':>6}")
    for layer in sorted(set(crossing) | {layer for layer in tracks if layer in ("M2", "M4", "M6")}):
        count = len(crossing.get(layer, ()))
        capacity = tracks.get(layer, 0)
        use = f"{100.0 * count / capacity:.0f}%" if capacity else "-"
        print(f"{layer:6} {count:6d} {capacity:7d} {use:>6}")
    total = len(set().union(*crossing.values())) if crossing else 0
    print(f"{'any':6} {total:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
