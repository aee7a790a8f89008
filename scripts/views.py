#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

from scale_macro_power import LibertyError, numbers, parse

# INTERFACE
# Pin layers by die edge, the layers left free over the monitor keep-out and the supply pins'
# layer, as in the plan (Pins and layers) and the integration notes (Monitor keep-out, Power and IR drop).
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
FREE_LAYERS = ("M1", "M2", "M3", "M4")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
SUPPLY_LAYER = "M9"
SUPPLY_PINS = ("VDD", "VSS")
EDGE_UM = 0.001


class ViewError(Exception):
    pass


class Checks:
    def __init__(self):
        self.failures = 0

    def check(self, ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failures += 1


# RECTANGLES
def overlaps(a, b):
    # Strict, so that a centre line or a via point counts only inside b.
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def side_of(rect, width, height):
    gaps = {"west": rect[0], "south": rect[1], "east": width - rect[2], "north": height - rect[3]}
    return min(gaps, key=gaps.get)


# LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro:
                raise ViewError(f"{path}: more than one MACRO")
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif key == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
    if not macro or not size:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


# DEF
ROUTE = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\b(.*)")
VIA = re.compile(r"^(?:VIA|via)(\d)_?(\d)")


def route_shapes(layer, text):
    """Centre lines, patches and via points of one DEF routing statement, in DEF units."""
    tokens = re.findall(r"[()]|[^\s()]+", text)
    shapes = []
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT" and last and index + 1 < len(tokens) and tokens[index + 1] == "(":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index += 7
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last:
                shapes.append((layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
            last = (x, y)
            index = close + 1
            continue
        via = VIA.match(token)
        if via and last:
            for level in via.groups():
                shapes.append((f"M{level}", (last[0], last[1], last[0], last[1])))
        index += 1
    return shapes


def read_def(path):
    scale = None
    die = None
    pins = {}
    shapes = []
    section = None
    statement = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
            elif words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, pin = read_pin(" ".join(statement))
                    pins[name] = pin
                    statement = []
            elif section in ("NETS", "SPECIALNETS"):
                found = ROUTE.search(line)
                if found:
                    shapes += route_shapes(found[1], found[2])
    if not scale or not die or not pins:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS")
    return scale, die, pins, shapes


def read_pin(text):
    name = text.split()[1]
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    layers = re.findall(r"\+\s+LAYER\s+(\S+)", text)
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not layers or not place:
        raise ViewError(f"pin {name} has no LAYER or place")
    return name, {
        "direction": direction[1] if direction else None,
        "use": use[1] if use else "SIGNAL",
        "layers": layers,
        "place": (int(place[1]), int(place[2])),
    }


def keepout(plan, die, scale):
    """The monitor keep-out in DEF units, placed as the floorplan places it."""
    values = dict(re.findall(r"^\s*set\s+::rpe_keepout_(\w+)\s+(\S+)", Path(plan).read_text(), re.M))
    try:
        size, share_x, share_y = (float(values[key]) for key in ("size", "x", "y"))
    except KeyError as missing:
        raise ViewError(f"{plan}: no ::rpe_keepout_{missing.args[0]}")
    centre_x = die[0] + math.floor(share_x * (die[2] - die[0]) + 0.5)
    centre_y = die[1] + math.floor(share_y * (die[3] - die[1]) + 0.5)
    half = math.floor(size * scale / 2 + 0.5)
    return (centre_x - half, centre_y - half, centre_x + half, centre_y + half)


# LEF CHECKS
def check_lef(arguments):
    checks = Checks()
    macro, size, lef_pins, obstructions = read_lef(arguments.lef)
    scale, die, def_pins, shapes = read_def(arguments.def_file)
    width, height = ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale)

    # Outline
    checks.check(macro == arguments.top, "macro", f"{macro}")
    checks.check(abs(size[0] - width) < EDGE_UM and abs(size[1] - height) < EDGE_UM, "size",
                 f"LEF {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

    # Pins
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    checks.check(not missing and not extra, "pin names",
                 f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                 + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    wrong = []
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        layers = {layer for layer, _ in lef_pin["shapes"]}
        if lef_pin["direction"] != def_pin["direction"]:
            wrong.append(f"{name} is {lef_pin['direction']}, {def_pin['direction']} in the DEF")
        if name in SUPPLY_PINS:
            count = sum(1 for layer in def_pin["layers"] if layer == SUPPLY_LAYER)
            if layers != {SUPPLY_LAYER} or len(lef_pin["shapes"]) != count:
                wrong.append(f"{name} has {len(lef_pin['shapes'])} shapes on {sorted(layers)}, "
                             f"{count} on {SUPPLY_LAYER} in the DEF")
            continue
        if len(lef_pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(lef_pin['shapes'])} shapes")
            continue
        layer, rect = lef_pin["shapes"][0]
        side = side_of(rect, *size)
        x, y = (value / scale for value in def_pin["place"])
        def_side = side_of((x, y, x, y), width, height)
        on_edge = min(rect[0], rect[1], size[0] - rect[2], size[1] - rect[3]) < EDGE_UM
        if layer != def_pin["layers"][0] or side != def_side or not on_edge:
            wrong.append(f"{name} on {layer} at the {side} edge, {def_pin['layers'][0]} at the {def_side} in the DEF")
        elif layer not in SIDE_LAYERS[side]:
            wrong.append(f"{name} on {layer} at the {side} edge, which takes {sorted(SIDE_LAYERS[side])}")
        sides.setdefault(side, {}).setdefault(layer, 0)
        sides[side][layer] += 1
    summary = ", ".join(f"{side} " + " ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                        for side, layers in sorted(sides.items()))
    checks.check(not wrong, "pin layers", summary if not wrong else "; ".join(wrong[:5])
                 + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))

    # Obstructions
    hole = tuple(value / scale for value in keepout(arguments.plan, die, scale))
    whole = (die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale)
    hole_area = (hole[2] - hole[0]) * (hole[3] - hole[1])
    print(f"keep-out {hole[0]:.3f} {hole[1]:.3f} {hole[2]:.3f} {hole[3]:.3f} um, "
          f"{hole[2] - hole[0]:.3f} x {hole[3] - hole[1]:.3f} um")
    for layer in BLOCKED_LAYERS:
        rects = obstructions.get(layer, [])
        area = union_area(rects)
        if layer in FREE_LAYERS:
            inside = [rect for rect in rects if overlaps(rect, hole)]
            ok = not inside and abs(area - (width * height - hole_area)) < 1e-3
            detail = f"{area:.1f} um2 blocked, the die less the keep-out is {width * height - hole_area:.1f}"
            if inside:
                detail += f", {len(inside)} rectangles over the keep-out"
        else:
            ok = abs(area - width * height) < 1e-3 and all(overlaps(rect, whole) for rect in rects)
            detail = f"{area:.1f} um2 blocked, the die is {width * height:.1f}"
        checks.check(ok, f"obstruction {layer}", detail)
    others = sorted(set(obstructions) - set(BLOCKED_LAYERS))
    checks.check(not others, "obstruction layers", f"others: {others}" if others else "M1 to M8 only")

    # Usage of the layout
    used = {}
    in_hole = {}
    hole_units = tuple(value * scale for value in hole)
    for layer, rect in shapes:
        used[layer] = used.get(layer, 0) + 1
        if layer in FREE_LAYERS and overlaps(rect, hole_units):
            in_hole[layer] = in_hole.get(layer, 0) + 1
    print("layout shapes: " + ", ".join(f"{layer} {count}" for layer, count in sorted(used.items())))
    unblocked = sorted(set(used) - set(BLOCKED_LAYERS) - {SUPPLY_LAYER})
    checks.check(not unblocked, "layers in use", f"not blocked: {unblocked}" if unblocked
                 else f"every layer in use is blocked, or carries only the supply pins ({SUPPLY_LAYER})")
    checks.check(not in_hole, "keep-out free", f"shapes inside: {in_hole}" if in_hole
                 else f"no {FREE_LAYERS[0]} to {FREE_LAYERS[-1]} shape of the layout inside the keep-out")
    return 1 if checks.failures else 0


# LIBERTY CHECKS
def clock_to_output(path):
    """{(pin, clock): (late ps, early ps)} at the first point of each table, and the time unit."""
    library = [group for group in parse(Path(path).read_text()).groups if group.kind == "library"]
    if len(library) != 1:
        raise ViewError(f"{path}: no single library group")
    cells = library[0].children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.children("pin")
    arcs = {}
    names = set()
    for pin in pins:
        name = pin.argument.strip('"')
        names.add(name)
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            tables = [numbers(table.values[0][2])[0] for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall") and table.values]
            if not tables:
                continue
            key = (name, timing.attributes.get("related_pin", "").strip('"'))
            late, early = arcs.get(key, (None, None))
            if "sdf_cond" in timing.attributes:
                early = min(tables)
            else:
                late = max(tables)
            arcs[key] = (late, early)
    unit = library[0].attributes.get("time_unit", "").strip('"')
    return arcs, names, unit


def check_liberty(arguments):
    checks = Checks()
    corners = [corner for corner, _ in arguments.lib]
    found = {}
    for corner, path in arguments.lib:
        found[corner] = clock_to_output(path)
        arcs, names, unit = found[corner]
        late = [value[0] for value in arcs.values() if value[0] is not None]
        checks.check(bool(late), f"arcs {corner}", f"{len(arcs)} clock-to-output arcs on {len(names)} pins, "
                     f"time unit {unit}")
    first = corners[0]
    for corner in corners[1:]:
        same = found[corner][1] == found[first][1] and set(found[corner][0]) == set(found[first][0])
        checks.check(same, f"pins {corner}", f"same pins and arcs as {first}" if same else f"differ from {first}")

    # Every arc slower at each slower corner
    keys = sorted(set.intersection(*(set(found[corner][0]) for corner in corners)))
    disorder = [key for key in keys
                if not all((found[slow][0][key][0] or 0) > (found[fast][0][key][0] or 0)
                           for slow, fast in zip(corners, corners[1:]))]
    worst = {corner: max(keys, key=lambda key: found[corner][0][key][0] or 0) for corner in corners} if keys else {}
    for corner in corners:
        if corner in worst:
            pin, clock = worst[corner]
            late, early = found[corner][0][worst[corner]]
            print(f"{corner}: longest clock-to-output {late:.1f} (early {early:.1f}) from {clock} to {pin}")
    if keys:
        pin, clock = worst[first]
        print(f"{clock} to {pin}: " + ", ".join(f"{corner} {found[corner][0][(pin, clock)][0]:.1f}"
                                              for corner in corners))
    checks.check(keys and not disorder, "corner order",
                 f"every late clock-to-output falls from {' to '.join(corners)}" if keys and not disorder
                 else f"{len(disorder)} of {len(keys)} arcs out of order, such as {disorder[:3]}")

    # The models come from constraints without driving cells
    for path in arguments.sdc:
        text = Path(path).read_text()
        count = len(re.findall(r"^\s*set_driving_cell\b", text, re.M))
        checks.check(count == 0, f"drivers {Path(path).name}", f"{count} set_driving_cell lines")
    return 1 if checks.failures else 0


# IR RESULT OF THE SIGN-OFF
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def worst_cells(path, count, lowest):
    with open(path, newline="") as channel:
        rows = [row for row in csv.DictReader(channel)]
    rows.sort(key=lambda row: float(row["Voltage"]), reverse=not lowest)
    return rows[:count]


def excerpt_ir(arguments):
    run = Path(arguments.run)
    report = run / "report.json"
    if not report.is_file():
        print(f"views: no sign-off report at {report}, so the IR result is missing", file=sys.stderr)
        return 1
    data = json.loads(report.read_text())
    problems = []
    if data.get("verdict") == "PARTIAL" or data.get("not_run"):
        problems.append(f"the run at {run} was not whole (verdict {data.get('verdict')}, "
                        f"not run: {data.get('not_run')})")
    for path in (arguments.def_file, arguments.gds):
        recorded = data.get("inputs", {}).get(path)
        if recorded != sha256(path):
            problems.append(f"{path} is not the layout that the run read")
    ir = data.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        problems.append("the run has no IR result")
    if problems:
        for problem in problems:
            print(f"views: {problem}", file=sys.stderr)
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"sign-off run {run}, verdict {data['verdict']}, IR check {ir['status']}",
             f"layout {arguments.def_file} {sha256(arguments.def_file)}", ""]
    lines += [f"{item['status']} {item['name']}: {item['text']}" for item in ir.get("items", [])]
    lines += [f"{name} {figure['value']:.4f}" for name, figure in ir.get("figures", {}).items()]
    lines += [f"note: {note}" for note in ir.get("notes", [])]
    for net, lowest in (("VDD", True), ("VSS", False)):
        log = run / "ir" / f"{net}.log"
        voltages = run / "ir" / f"{net}.voltage.csv"
        lines += ["", f"{net}"]
        if log.is_file():
            lines += [line for line in log.read_text().splitlines()
                      if re.match(r"(Supply voltage|Worstcase|Average voltage|Average IR drop|Percentage drop)", line)]
        if voltages.is_file():
            lines.append(f"cells with the {'lowest' if lowest else 'highest'} {net} voltage:")
            lines += [f"  {row['Instance']} {row['Terminal']} ({row['X location']}, {row['Y location']}) "
                      f"{row['Voltage']} V" for row in worst_cells(voltages, arguments.cells, lowest)]
    (out / "ir.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    if ir["status"] != "pass":
        print(f"views: the IR check of {run} is {ir['status']}", file=sys.stderr)
        return 1
    return 0


# TIMING TABLE
COLUMNS = ("mode", "corner", "setup_ws_ps", "setup_tns_ps", "setup_fails", "hold_ws_ps", "hold_tns_ps", "hold_fails")


def timing_table(arguments):
    rows = [COLUMNS]
    for path in arguments.rows:
        words = Path(path).read_text().split()
        if len(words) != len(COLUMNS):
            raise ViewError(f"{path}: {len(words)} fields, not {len(COLUMNS)}")
        rows.append(tuple(words))
    widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS))]
    text = "\n".join("  ".join(word.rjust(width) for word, width in zip(row, widths)) for row in rows) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks and excerpts of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="check the LEF abstract against the routed DEF")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    lef.add_argument("--plan", required=True, help="floorplan settings with the keep-out")
    lef.add_argument("--top", default="rpe")
    lef.set_defaults(handler=check_lef)

    liberty = commands.add_parser("liberty", help="check the timing models of the corners")
    liberty.add_argument("--lib", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"),
                         help="corner and model, slowest first")
    liberty.add_argument("--sdc", action="append", default=[], help="constraints as read for a model")
    liberty.set_defaults(handler=check_liberty)

    ir = commands.add_parser("ir", help="excerpt the IR result of the last whole sign-off run")
    ir.add_argument("--run", required=True, help="output folder of the sign-off run")
    ir.add_argument("--def", dest="def_file", required=True, help="DEF of the views, as the run names it")
    ir.add_argument("--gds", required=True, help="GDS of the views, as the run names it")
    ir.add_argument("--cells", type=int, default=10)
    ir.add_argument("--out", required=True)
    ir.set_defaults(handler=excerpt_ir)

    timing = commands.add_parser("timing", help="table of slack by mode and corner")
    timing.add_argument("rows", nargs="+")
    timing.add_argument("--out", required=True)
    timing.set_defaults(handler=timing_table)

    arguments = parser.parse_args()
    try:
        return arguments.handler(arguments)
    except (ViewError, LibertyError, OSError, ValueError) as error:
        print(f"views: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
