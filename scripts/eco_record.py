#!/usr/bin/env python3
"""Cells and nets that a change order changed, from the DEF before and after it."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILLER = re.compile(r"^FILLER")
SECTION = r"^{0} \d+ ;\n(.*?)^END {0}"


def section(text, name):
    match = re.search(SECTION.format(name), text, re.S | re.M)
    if not match:
        sys.exit(f"eco_record: no {name} section")
    return [item.strip() for item in re.split(r"^\s*- ", match.group(1), flags=re.M) if item.strip()]


def components(text):
    cells = {}
    for item in section(text, "COMPONENTS"):
        fields = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        cells[fields[0]] = (fields[1], place.groups()[1:] if place else None)
    return cells


def nets(text, renamed=None):
    renamed = renamed or {}
    result = {}
    for item in section(text, "NETS"):
        name = item.split(None, 1)[0]
        head, _, routing = item.partition("+ ROUTED")
        pins = frozenset((renamed.get(inst, inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head))
        result[name] = (pins, " ".join(routing.split()))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="DEF of the start")
    parser.add_argument("after", type=Path, help="DEF after the change order")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    before_text = args.before.read_text()
    after_text = args.after.read_text()
    lines = []

    # OUTLINE AND PINS
    for name, pattern in (("die area", r"^DIEAREA .*?;"), ("pins", r"^PINS \d+ ;.*?^END PINS")):
        first = re.search(pattern, before_text, re.S | re.M)
        second = re.search(pattern, after_text, re.S | re.M)
        same = first and second and first.group(0) == second.group(0)
        lines.append(f"{name}: {'unchanged' if same else 'CHANGED'}")

    # CELLS
    before = components(before_text)
    after = components(after_text)
    fillers = [sum(1 for name in cells if FILLER.match(name)) for cells in (before, after)]
    before = {name: value for name, value in before.items() if not FILLER.match(name)}
    after = {name: value for name, value in after.items() if not FILLER.match(name)}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))

    # A spare that a change takes may carry a new name: same master, same place.
    spare_at = {before[name]: name for name in removed if name.startswith("spare_")}
    renamed = {name: spare_at[after[name]] for name in added if after[name] in spare_at}
    added = [name for name in added if name not in renamed]
    removed = sorted(set(removed) - set(renamed.values()))
    common = sorted(set(before) & set(after))
    resized = [name for name in common if before[name][0] != after[name][0]]
    moved = [name for name in common if before[name][1] != after[name][1]]
    macros = [name for name in common if before[name][0].startswith("fake")]
    lines.append(f"cells before {len(before)}, after {len(after)} (fillers {fillers[0]} and {fillers[1]} left out)")
    lines.append(f"macros: {len(macros)}, moved: {sum(1 for name in macros if name in moved)}")
    lines.append(f"cells added: {len(added)}")
    for master, count in sorted(Counter(after[name][0] for name in added).items()):
        lines.append(f"  {count:5d} {master}")
    lines.append(f"cells removed: {len(removed)}")
    for master, count in sorted(Counter(before[name][0] for name in removed).items()):
        lines.append(f"  {count:5d} {master}")
    lines.append(f"cells renamed: {len(renamed)}")
    lines += [f"  {old} -> {new}" for new, old in sorted(renamed.items())]
    lines.append(f"cells resized: {len(resized)}")
    lines += [f"  {name}: {before[name][0]} -> {after[name][0]}" for name in resized]
    lines.append(f"cells moved: {len(moved)}")
    lines += [f"  {name}: {before[name][1]} -> {after[name][1]}" for name in moved]

    # NETS
    before_nets = nets(before_text)
    after_nets = nets(after_text, {new: old for new, old in renamed.items()})
    common = set(before_nets) & set(after_nets)
    repinned = sorted(name for name in common if before_nets[name][0] != after_nets[name][0])
    rerouted = sorted(name for name in common
                      if before_nets[name][0] == after_nets[name][0] and before_nets[name][1] != after_nets[name][1])
    lines.append(f"nets before {len(before_nets)}, after {len(after_nets)}")
    lines.append(f"nets added: {len(set(after_nets) - set(before_nets))}, removed: {len(set(before_nets) - set(after_nets))}")
    lines.append(f"nets with changed pins: {len(repinned)}")
    lines.append(f"nets routed again with the same pins: {len(rerouted)}")
    lines += [f"  {name}" for name in rerouted]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))


if __name__ == "__main__":
    main()
