#!/usr/bin/env python3
"""Compare the hand-off views of two levels: which files differ, and in what.

For the LEF abstract it compares the SIZE, each PIN block and the OBS block apart. For each
Liberty model it compares the pins with their directions and capacitances, the timing arcs
(related pin, type, sense), and the tables' values, and gives the largest difference of each
arc type. Other files are compared as bytes. Usage:

    scripts/views_compare.py build/views/1g2 build/views/ovf

The report is written to stdout. It exits 1 if a view is missing on either side or a file
cannot be parsed, and 0 otherwise: a difference is reported, not judged.
"""
import argparse
import hashlib
import os
import re
import sys


def sha(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def lef_blocks(path):
    """SIZE line, PIN blocks by name, OBS block of the one MACRO in an abstract."""
    text = open(path).read().splitlines()
    size, pins, obs = None, {}, []
    i = 0
    in_macro = False
    while i < len(text):
        line = text[i].strip()
        if line.startswith("MACRO "):
            in_macro = True
        elif in_macro and line.startswith("SIZE "):
            size = line
        elif in_macro and line.startswith("PIN "):
            name = line.split()[1]
            body = []
            i += 1
            while not re.match(r"END\s+%s\s*$" % re.escape(name), text[i].strip()):
                body.append(text[i].strip())
                i += 1
            pins[name] = body
        elif in_macro and line == "OBS":
            i += 1
            while text[i].strip() != "END":
                obs.append(text[i].strip())
                i += 1
        i += 1
    if size is None or not pins:
        raise ValueError("%s: no MACRO with SIZE and PIN blocks" % path)
    return size, pins, obs


def compare_lef(a, b):
    size_a, pins_a, obs_a = lef_blocks(a)
    size_b, pins_b, obs_b = lef_blocks(b)
    out = []
    out.append("  SIZE: %s" % ("equal (%s)" % size_a if size_a == size_b else "%s against %s" % (size_a, size_b)))
    only_a = sorted(set(pins_a) - set(pins_b))
    only_b = sorted(set(pins_b) - set(pins_a))
    changed = sorted(p for p in set(pins_a) & set(pins_b) if pins_a[p] != pins_b[p])
    out.append("  PIN blocks: %d and %d, %d only in the first, %d only in the second, %d differ%s"
               % (len(pins_a), len(pins_b), len(only_a), len(only_b), len(changed),
                  (": " + ", ".join(changed[:8]) + (" ..." if len(changed) > 8 else "")) if changed else ""))
    if obs_a == obs_b:
        out.append("  OBS: equal (%d lines)" % len(obs_a))
    else:
        layers = lambda obs: sorted({l.split()[1] for l in obs if l.startswith("LAYER ")})
        rects = lambda obs: {l for l in obs if l.startswith("RECT")}
        out.append("  OBS: differs: %d and %d lines, layers %s and %s, %d rectangles only in the first, %d only in the second"
                   % (len(obs_a), len(obs_b), " ".join(layers(obs_a)), " ".join(layers(obs_b)),
                      len(rects(obs_a) - rects(obs_b)), len(rects(obs_b) - rects(obs_a))))
    return out


def lib_model(path):
    """Pins (direction, capacitance) and arcs {(pin, related, type, sense, table): [values]}."""
    text = open(path).read()
    pins, arcs = {}, {}
    # a flat scan: pin(...) { ... timing() { ... } } with nesting tracked by braces
    tokens = re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|\}|values\s*\(([^;]*)\)\s*;', text)
    stack = []
    pin = timing = None
    for m in tokens:
        if m.group(1):
            stack.append((m.group(1), m.group(2)))
            if m.group(1) == "pin":
                pin = m.group(2)
                pins[pin] = {}
            elif m.group(1) == "timing":
                timing = {"values": {}}
        elif m.group(3):
            if stack and stack[-1][0] == "pin" and pin is not None:
                pins[pin][m.group(3)] = m.group(4).strip()
            elif stack and stack[-1][0] == "timing" and timing is not None:
                timing[m.group(3)] = m.group(4).strip()
        elif m.group(5) is not None:
            table = stack[-1][0] if stack else "?"
            values = [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", m.group(5))]
            if timing is not None:
                timing["values"][table] = values
        else:
            if not stack:
                raise ValueError("%s: unbalanced braces" % path)
            kind, _ = stack.pop()
            if kind == "timing" and timing is not None:
                for table, values in timing["values"].items():
                    key = (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                           timing.get("timing_sense", ""), table)
                    arcs[key] = values
                timing = None
            elif kind == "pin":
                pin = None
    if stack:
        raise ValueError("%s: unbalanced braces at the end" % path)
    if not pins:
        raise ValueError("%s: no pins" % path)
    return pins, arcs


def compare_lib(a, b):
    pins_a, arcs_a = lib_model(a)
    pins_b, arcs_b = lib_model(b)
    out = []
    dirs = sorted(p for p in set(pins_a) & set(pins_b)
                  if pins_a[p].get("direction") != pins_b[p].get("direction"))
    caps = sorted(p for p in set(pins_a) & set(pins_b)
                  if pins_a[p].get("capacitance") != pins_b[p].get("capacitance"))
    out.append("  pins: %d and %d, %d only in the first, %d only in the second, %d change direction, %d change capacitance"
               % (len(pins_a), len(pins_b), len(set(pins_a) - set(pins_b)), len(set(pins_b) - set(pins_a)),
                  len(dirs), len(caps)))
    out.append("  arcs (pin, related pin, type, sense, table): %d and %d, %d only in the first, %d only in the second"
               % (len(arcs_a), len(arcs_b), len(set(arcs_a) - set(arcs_b)), len(set(arcs_b) - set(arcs_a))))
    by_type = {}
    for key in set(arcs_a) & set(arcs_b):
        va, vb = arcs_a[key], arcs_b[key]
        kind = (key[2], key[4])
        entry = by_type.setdefault(kind, [0, 0, 0.0, None])
        entry[0] += 1
        if len(va) != len(vb):
            entry[1] += 1
            continue
        diff = max((abs(x - y) for x, y in zip(va, vb)), default=0.0)
        if diff > 0:
            entry[1] += 1
            if diff > entry[2]:
                entry[2] = diff
                entry[3] = key
    for kind in sorted(by_type):
        count, differ, worst, key = by_type[kind]
        line = "    %s %s: %d arcs, %d differ" % (kind[0], kind[1], count, differ)
        if differ:
            line += ", largest difference %.4g (%s from %s)" % (worst, key[0], key[1])
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    files = {}
    for side, root in (("first", args.first), ("second", args.second)):
        for folder, _, names in os.walk(root):
            for name in names:
                rel = os.path.relpath(os.path.join(folder, name), root)
                if rel.startswith("logs") or rel == "times.txt":
                    continue
                files.setdefault(rel, {})[side] = os.path.join(folder, name)
    failed = False
    print("views: %s against %s" % (args.first, args.second))
    for rel in sorted(files):
        sides = files[rel]
        if len(sides) != 2:
            print("%s: only in the %s" % (rel, " and ".join(sides)))
            failed = True
            continue
        a, b = sides["first"], sides["second"]
        same = sha(a) == sha(b)
        print("%s: %s" % (rel, "equal" if same else "differs"))
        if same:
            continue
        try:
            if rel.endswith(".lef"):
                print("\n".join(compare_lef(a, b)))
            elif rel.endswith(".lib"):
                print("\n".join(compare_lib(a, b)))
        except (ValueError, IndexError) as error:
            print("  cannot compare: %s" % error)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
