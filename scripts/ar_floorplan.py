#!/usr/bin/env python3
"""Outline, rows, pins and macro slots of the area recovery level for one topology."""
import argparse
import math
import re
import sys
from pathlib import Path

SITE = "asap7sc7p5t"
DBU = 1000
TRACK = 96                      # pins stay on their M4 and M5 tracks when moved by whole steps of this
EDGES = ("bottom", "right", "top", "left")


def fail(message):
    sys.exit("ar_floorplan: " + message)


def read_plan(path):
    plan = {}
    for name, value in re.findall(r"^set ::rpe_(\w+)\s+([0-9.]+)", Path(path).read_text(), re.M):
        plan[name] = float(value)
    for name in ("margin_x", "margin_y", "height_step", "keepout_size", "keepout_x", "keepout_y", "keepout_halo",
                 "channel", "row_halo", "ram_width", "ram_height", "rf_width", "rf_height",
                 "hash_pairs", "feature_pairs", "acc_pairs"):
        if name not in plan:
            fail(f"{path} sets no ::rpe_{name}")
    return plan


def read_pins(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not die or not section:
        fail(f"{path} has no DIEAREA from the origin or no PINS section")
    width, height = int(die[1]), int(die[2])
    entries = re.split(r"\n(?=    - )", section[2].rstrip("\n"))
    if len(entries) != int(section[1]):
        fail(f"{path}: PINS says {section[1]}, found {len(entries)} entries")
    pins = []
    for entry in entries:
        place = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if not place:
            fail(f"pin without a fixed place: {entry.splitlines()[0]}")
        x, y = int(place[1]), int(place[2])
        distances = {"left": x, "right": width - x, "bottom": y, "top": height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 100:
            fail(f"pin {entry.split()[1]} lies {distances[edge]} dbu inside the die")
        pins.append({"entry": entry, "x": x, "y": y, "edge": edge})
    return (width, height), pins


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def outline(plan, topology, die_width, die_height):
    margin_x, margin_y = plan["margin_x"], plan["margin_y"]
    if die_height is None:
        ring = plan["keepout_size"] / 2 + plan["keepout_halo"]
        if topology == "A":
            # The keep-out and its halo clear the tier and the tier's row halo
            least = (margin_y + plan["ram_height"] + plan["row_halo"] + ring) / plan["keepout_y"]
        else:
            # Two banks stacked in the west column
            least = 2 * plan["ram_height"] + 2 * margin_y
        core_height = snap_up(least - 2 * margin_y, plan["height_step"])
        die_height = core_height + 2 * margin_y
    core_height = die_height - 2 * margin_y
    site = 0.054
    core_width = math.floor(round((die_width - 2 * margin_x) / site, 6)) * site
    die_width = core_width + 2 * margin_x
    return round(die_width, 3), round(die_height, 3), (margin_x, margin_y, margin_x + core_width, margin_y + core_height)


def pair_slots(group, count, x, y, width, channel):
    slots = []
    for pair in range(count):
        slots.append((group, 2 * pair, x, y, "MY"))
        slots.append((group, 2 * pair + 1, x + width + channel, y, "R0"))
        x += 2 * width + channel
    return slots


def macro_slots(plan, topology, die, core):
    die_width, die_height = die
    x0, y0, x1, y1 = core
    ram_w, ram_h, rf_w, rf_h = plan["ram_width"], plan["ram_height"], plan["rf_width"], plan["rf_height"]
    channel = plan["channel"]
    ram_pair = 2 * ram_w + channel
    rf_pair = 2 * rf_w + channel
    hash_pairs, feature_pairs, acc_pairs = (int(plan[k]) for k in ("hash_pairs", "feature_pairs", "acc_pairs"))
    keepout_x = plan["keepout_x"] * die_width
    slots = []
    if topology == "A":
        # One south tier, hash banks west and feature banks east, flush with the core's west edge
        slots += pair_slots("hash", hash_pairs, x0, y0, ram_w, channel)
        slots += pair_slots("feature", feature_pairs, x0 + hash_pairs * ram_pair, y0, ram_w, channel)
        acc_x = x1 - acc_pairs * rf_pair
        acc_y = y1 - rf_h
        if x0 + (hash_pairs + feature_pairs) * ram_pair > x1 + 1e-6:
            fail("the south tier is wider than the core")
    elif topology in ("B", "C"):
        # Hash banks in a west column, one pair flush south and one flush north
        if hash_pairs != 2:
            fail("the west column holds two hash pairs")
        slots += pair_slots("hash", 1, x0, y0, ram_w, channel)
        hash_north = [(g, i + 2, x, y, o) for g, i, x, y, o in pair_slots("hash", 1, x0, y1 - ram_h, ram_w, channel)]
        slots += hash_north
        # Feature tier with the boundary of its first two pairs under the keep-out's centre
        tier_pairs = feature_pairs if topology == "B" else feature_pairs // 2
        tier_x = keepout_x - ram_pair
        if tier_x < x0 + ram_pair - 1e-6:
            fail(f"the feature tier would start at {tier_x:.3f} um, inside the west column")
        slots += pair_slots("feature", tier_pairs, tier_x, y0, ram_w, channel)
        tier_east = tier_x + tier_pairs * ram_pair
        if topology == "B":
            if tier_east > x1 + 1e-6:
                fail("the feature tier is wider than the core")
            acc_x = x1 - acc_pairs * rf_pair
        else:
            # The other feature pairs in an east column, one flush south and one flush north
            column_x = x1 - ram_pair
            if tier_east > column_x - 2 * plan["row_halo"] + 1e-6:
                fail("the feature tier runs into the east column")
            rest = feature_pairs - tier_pairs
            if rest != 2:
                fail("the east column holds two feature pairs")
            south = pair_slots("feature", 1, column_x, y0, ram_w, channel)
            north = pair_slots("feature", 1, column_x, y1 - ram_h, ram_w, channel)
            slots += [(g, i + 2 * tier_pairs, x, y, o) for g, i, x, y, o in south]
            slots += [(g, i + 2 * tier_pairs + 2, x, y, o) for g, i, x, y, o in north]
            acc_x = column_x - 2 * plan["row_halo"] - acc_pairs * rf_pair
        acc_y = y1 - rf_h
    else:
        fail(f"unknown topology {topology}")
    slots += pair_slots("acc", acc_pairs, acc_x, acc_y, rf_w, channel)
    return slots


def slot_box(plan, slot):
    group, _, x, y, _ = slot
    width, height = (plan["rf_width"], plan["rf_height"]) if group == "acc" else (plan["ram_width"], plan["ram_height"])
    return x, y, x + width, y + height


def windows(plan, die, core, slots, edge):
    """Free stretches of an edge, away from macros that stand against it."""
    die_width, die_height = die
    length = die_width if edge in ("bottom", "top") else die_height
    reach = 10.0
    halo = plan["row_halo"]
    blocked = []
    for slot in slots:
        bx0, by0, bx1, by1 = slot_box(plan, slot)
        near = {"bottom": by0 - core[1], "top": core[3] - by1, "left": bx0 - core[0], "right": core[2] - bx1}[edge]
        if near > reach:
            continue
        if edge in ("bottom", "top"):
            blocked.append((bx0 - halo, bx1 + halo))
        else:
            blocked.append((by0 - halo, by1 + halo))
    low = (core[0] if edge in ("bottom", "top") else core[1]) + halo
    high = (core[2] if edge in ("bottom", "top") else core[3]) - halo
    free = []
    for start, end in sorted(blocked):
        if start > low:
            free.append((low, start))
        low = max(low, end)
    if high > low:
        free.append((low, high))
    return free, length


def place_edge(pins, old_length, new_length, free):
    """Shift an edge's pins as one group by whole tracks, keeping their order and spacing."""
    along = [p["y"] if p["edge"] in ("left", "right") else p["x"] for p in pins]
    first, last = min(along), max(along)
    centre = (first + last) / 2 / old_length * new_length
    span = last - first
    target = None
    fitting = [(lo * DBU, hi * DBU) for lo, hi in free if (hi - lo) * DBU >= span]
    if fitting:
        lo, hi = min(fitting, key=lambda w: 0 if w[0] <= centre - span / 2 and centre + span / 2 <= w[1]
                     else min(abs(w[0] - (centre - span / 2)), abs(w[1] - (centre + span / 2))))
        start = min(max(centre - span / 2, lo), hi - span)
        target = start
    else:
        target = min(max(centre - span / 2, 0), new_length - span)
    shift = round((target - first) / TRACK) * TRACK
    if fitting and (first + shift < lo or last + shift > hi):
        shift += TRACK if first + shift < lo else -TRACK
    return shift


def render(header_name, topology, die, core, pins, shifts, old_die):
    width, height = (round(v * DBU) for v in die)
    x0, y0, x1, y1 = (round(v * DBU) for v in core)
    step, row_height = 54, 270
    lines = [
        f"# Generated by scripts/ar_floorplan.py from {header_name}, topology {topology}; do not edit.",
        f"# Core ({x0 / DBU:.3f}, {y0 / DBU:.3f}) to ({x1 / DBU:.3f}, {y1 / DBU:.3f}) um.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN rpe ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
    ]
    if (x1 - x0) % step or (y1 - y0) % row_height:
        fail("the core is not a whole number of sites and rows")
    for index in range((y1 - y0) // row_height):
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} {SITE} {x0} {y0 + index * row_height} {orient} DO {(x1 - x0) // step} BY 1 STEP {step} 0 ;")
    lines.append(f"PINS {len(pins)} ;")
    old_width, old_height = old_die
    for pin in pins:
        x, y = pin["x"], pin["y"]
        shift = shifts[pin["edge"]]
        if pin["edge"] in ("left", "right"):
            y += shift
            if pin["edge"] == "right":
                x += width - old_width
        else:
            x += shift
            if pin["edge"] == "top":
                y += height - old_height
        lines.append(re.sub(r"\+ FIXED \( -?\d+ -?\d+ \)", f"+ FIXED ( {x} {y} )", pin["entry"]))
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", default="flow/plan.tcl")
    parser.add_argument("--pins", default="grade/floorplan.def", help="the floorplan whose pin order is kept")
    parser.add_argument("--topology", required=True, choices=("A", "B", "C"))
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float)
    parser.add_argument("--def", dest="def_out", required=True)
    parser.add_argument("--slots", required=True, help="Tcl file of macro slots for the macro placement")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    old_die, pins = read_pins(args.pins)
    die_width, die_height, core = outline(plan, args.topology, args.die_width, args.die_height)
    die = (die_width, die_height)
    slots = macro_slots(plan, args.topology, die, core)

    shifts = {}
    report = []
    for edge in EDGES:
        group = [p for p in pins if p["edge"] == edge]
        if not group:
            shifts[edge] = 0
            continue
        free, length = windows(plan, die, core, slots, edge)
        old_length = old_die[0] if edge in ("bottom", "top") else old_die[1]
        shifts[edge] = place_edge(group, old_length, length * DBU, free)
        along = [(p["y"] if edge in ("left", "right") else p["x"]) + shifts[edge] for p in group]
        report.append(f"{edge}: {len(group)} pins from {min(along) / DBU:.3f} to {max(along) / DBU:.3f} um, "
                      f"free stretches {', '.join(f'{lo:.1f}-{hi:.1f}' for lo, hi in free) or 'none'}")

    Path(args.def_out).write_text(render(args.pins, args.topology, die, core, pins, shifts, old_die))
    with open(args.slots, "w") as handle:
        handle.write(f"# Generated by scripts/ar_floorplan.py, topology {args.topology}; do not edit.\n")
        handle.write(f"set ::rpe_ar_topology {args.topology}\n")
        handle.write("set ::rpe_ar_slots {\n")
        for group, index, x, y, orient in slots:
            handle.write(f"  {group} {index} {x:.3f} {y:.3f} {orient}\n")
        handle.write("}\n")
    area = die_width * die_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"ar_floorplan: topology {args.topology}, die {die_width:.3f} x {die_height:.3f} um ({area:.0f} um2, "
          f"{die_width / die_height:.3f}:1), core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:.0f} um2)")
    for line in report:
        print("ar_floorplan: " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
