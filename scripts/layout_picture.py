#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_units import OTHER, SPARE, UNITS, UNREACHED, assign_units, unit_of  # noqa: E402

# UNITS AND PIN GROUPS
TAKEN = ("taken", "spares taken by the change", 0x00c000)
PIN_GROUPS = (
    ("prop", r"prop_", "prop_*", 0x1a3a8a),
    ("pool", r"pool_", "pool_*", 0x1b6e20),
    ("axi", r"axi_", "axi_*", 0x8b1a1a),
    ("clock", r"clk$", "clk", 0xe6007e),
    ("control", r"(ring_|scan_|rst_n$)", "ring_*, scan_*, rst_n", 0x303030),
)
MACRO_NAMES = {"u_probe": "hash", "u_feat": "feature", "u_agg": "accumulator"}
ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}

LEGEND_WIDTH_UM = 120.0


class PictureError(Exception):
    pass


# LEF
def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, classes


# DEF
def read_def(path):
    design = {"components": {}, "pins": [], "blockages": [], "nets": {}}
    section = None
    net = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                if head == "UNITS":
                    design["scale"] = int(words[3])
                elif head == "DIEAREA":
                    design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = head
                continue

            if section == "COMPONENTS" and head == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    design["components"][words[1]] = (words[2], int(placed[1]), int(placed[2]), placed[3])

            elif section == "PINS":
                if head == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words}
                    design["pins"].append(pin)
                elif head == "+" and words[1] == "LAYER":
                    pin["layer"] = words[2]
                    pin["shape"] = [int(words[index]) for index in (4, 5, 8, 9)]
                elif head == "+" and words[1] in ("PLACED", "FIXED"):
                    pin["origin"] = (int(words[3]), int(words[4]), words[6])

            elif section == "BLOCKAGES" and head == "-" and "PLACEMENT" in words and "SOFT" not in words:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                design["blockages"].append([int(value) for value in rect.groups()])

            elif section == "NETS":
                # Connections come first in a net, up to its first '+' or ';'
                if head == "-":
                    net = design["nets"].setdefault(words[1], [])
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None:
                    continue
                connections = re.split(r"[+;]", line, maxsplit=1)
                net.extend(name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[0])
                           if name != "PIN")
                if len(connections) > 1:
                    net = None

    for key in ("scale", "die"):
        if key not in design:
            raise PictureError(f"{path}: no {'UNITS' if key == 'scale' else 'DIEAREA'} statement")
    if not design["components"]:
        raise PictureError(f"{path}: no placed components")
    return design


# DRAWING
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
HATCH = "\n".join("." * shift + "*" + "." * (7 - shift) for shift in range(8))


def box_of(x, y, orient, width, height):
    swapped = orient in ("W", "E", "FW", "FE")
    return db.Box(x, y, x + (height if swapped else width), y + (width if swapped else height))


def macro_labels(name):
    parts = name.replace("\\", "").split(".")
    index = []
    for part in parts[1:]:
        indexed = re.fullmatch(r"g_\w+\[(\d+)\]", part)
        if indexed:
            index.append(indexed[1])
        elif part in ("u_high", "u_low"):
            index.append(part[2:])
    long_label = [parts[0], MACRO_NAMES.get(parts[0], ""), "bank"] + index
    return " ".join(word for word in long_label if word), " ".join([parts[0]] + index)


def pale(colour):
    return sum(((colour >> shift & 0xff) + 3 * 0xff) // 4 << shift for shift in (16, 8, 0))


class Picture:
    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / scale
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, line_style=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, pattern, line_style, width))
        return self.top.shapes(index)

    def text(self, shapes, label, x, y, size, rotated=False):
        item = db.Text(label, db.Trans(db.Trans.R90 if rotated else db.Trans.R0, x, y))
        item.size = size
        shapes.insert(item)

    # Layers drawn later lie on top
    def render(self, view_box, width, out):
        height = int(round(width * view_box.height() / view_box.width()))
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        hatch = view.add_stipple("hatch", HATCH)
        for index, fill, frame, pattern, line_style, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = hatch if pattern == "hatch" else pattern
            node.line_style = line_style
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                           ("apply-text-trans", "true"), ("text-color", "#000000")):
            view.set_config(key, value)
        # A line width of 3 at twofold oversampling gives text strokes of 1.5 pixels
        view.save_image_with_options(out, width, height, 3, 2, 0, view_box.transformed(
            db.DCplxTrans(1.0 / self.scale)), False)
        return height


def draw(design, sizes, classes, halo_um, width, out, taken=()):
    scale = design["scale"]
    um = lambda value: int(round(value * scale))
    x0, y0, x1, y1 = design["die"]

    # Cells and macros
    cells, macros = {}, []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            raise PictureError(f"cell {master} of {name} is in none of the LEF files")
        box = box_of(x, y, orient, *(um(value) for value in sizes[master]))
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((name, box))
        elif classes.get(master) in LOGIC_CLASSES:
            cells[name] = box
    units, named, steps = assign_units(cells, design["nets"])
    missing = [name for name in taken if name not in cells]
    if missing:
        raise PictureError(f"{len(missing)} taken spares are not in the DEF, such as {missing[0]}")
    # Taken spares are drawn a micron larger, so that single cells show at this scale
    for name in taken:
        units[name] = TAKEN[0]
        cells[name] = cells[name].enlarged(um(0.5), um(0.5))

    picture = Picture(scale)
    labels = []
    picture.layer(0xffffff, 0x000000, pattern=1).insert(db.Box(x0, y0, x1, y1))
    # Cells and text are drawn without frames, which would fatten the cells and mark each
    # text's origin with a dot.
    cell_layers = {unit: picture.layer(colour, width=0) for unit, _, colour in UNITS + (OTHER, UNREACHED, SPARE, TAKEN)}
    for name, box in sorted(cells.items(), key=lambda item: units[item[0]] == TAKEN[0]):
        cell_layers[units[name]].insert(box)

    colours = {unit: colour for unit, _, colour in UNITS}
    macro_layers = {}
    for name, box in sorted(macros):
        unit = unit_of(name) or OTHER[0]
        if unit not in macro_layers:
            colour = colours.get(unit, OTHER[2])
            macro_layers[unit] = picture.layer(pale(colour), colour, width=2)
        macro_layers[unit].insert(box)
        # Rotated along the macro, the long name where it fits
        long_label, short_label = macro_labels(name)
        size = min(um(3.6), box.width() * 4 // 10)
        room = box.height() - um(3.0)
        label = long_label if len(long_label) * size * 8 // 10 <= room else short_label
        size = min(size, room * 10 // (8 * len(label)))
        labels.append((label, box.right - (box.width() - size) // 2, box.bottom + um(1.5), size, True))

    # Keep-out, from the hard placement blockage less its halo
    halo_layer = picture.layer(0x000000, 0x000000, pattern=1, line_style=2)
    keepout_layer = picture.layer(0x000000, 0x000000, pattern="hatch", width=2)
    if len(design["blockages"]) != 1:
        raise PictureError(f"{len(design['blockages'])} hard placement blockages in the DEF, not the keep-out's one")
    blockage = db.Box(*design["blockages"][0])
    keepout = blockage.enlarged(-um(halo_um), -um(halo_um))
    halo_layer.insert(blockage)
    keepout_layer.insert(keepout)

    # Pins as ticks outside the die, so that they show at this scale
    tick = um(4.0)
    pin_layers = {group: picture.layer(colour) for group, _, _, colour in PIN_GROUPS}
    spans = defaultdict(list)
    for pin in design["pins"]:
        if pin["special"] or "origin" not in pin:
            continue
        group = next((name for name, pattern, _, _ in PIN_GROUPS if re.match(pattern, pin["name"])), None)
        if group is None:
            raise PictureError(f"pin {pin['name']} is in no pin group")
        x, y, orient = pin["origin"]
        shape = db.Box(*pin["shape"]).transformed(db.Trans(ORIENTS[orient], x, y))
        distances = {"west": shape.left - x0, "east": x1 - shape.right, "south": shape.bottom - y0,
                     "north": y1 - shape.top}
        edge = min(distances, key=distances.get)
        if edge in ("west", "east"):
            centre = shape.center().y
            outer = x0 - tick if edge == "west" else x1
            mark = db.Box(outer, centre - um(0.15), outer + tick, centre + um(0.15))
        else:
            centre = shape.center().x
            outer = y0 - tick if edge == "south" else y1
            mark = db.Box(centre - um(0.15), outer, centre + um(0.15), outer + tick)
            if group == "clock":
                mark = db.Box(centre - um(1.2), outer, centre + um(1.2), outer + 2 * tick)
        pin_layers[group].insert(mark)
        spans[group, edge, pin["layer"]].append(centre / scale)

    # Legend
    size = um(4.6)
    step = um(6.6)
    left = x1 + um(14.0)
    right = left + um(LEGEND_WIDTH_UM)
    y = y1 - um(5.0)

    def entry(shapes, label):
        nonlocal y
        if shapes is not None:
            shapes.insert(db.Box(left, y, left + um(6.0), y + um(4.0)))
        labels.append((label, left + um(9.0) if shapes is not None else left, y, size, False))
        y -= step

    entry(None, f"die {(x1 - x0) / scale:.1f} x {(y1 - y0) / scale:.1f} um")
    entry(None, "standard cells by unit")
    for unit, role, _ in UNITS + (OTHER, UNREACHED, SPARE, TAKEN):
        if any(units[name] == unit for name in cells):
            entry(cell_layers[unit], f"{unit}  {role}" if unit.startswith("u_") else role)
    y -= step // 2
    for unit, _, _ in UNITS + (OTHER,):
        if unit in macro_layers:
            entry(macro_layers[unit], f"{MACRO_NAMES.get(unit, unit)} banks")
    entry(keepout_layer, f"keep-out {keepout.width() / scale:g} x {keepout.height() / scale:g} um")
    entry(halo_layer, f"keep-out halo {halo_um:g} um")
    y -= step // 2
    entry(None, "pins")
    for group, _, label, _ in PIN_GROUPS:
        entry(pin_layers[group], label)

    text_layer = picture.layer(0x000000, width=0)
    for label, x, y, size, rotated in labels:
        picture.text(text_layer, label, x, y, size, rotated)
    margin = um(8.0)
    height = picture.render(db.DBox(x0 - margin, y0 - margin, right, y1 + margin), width, out)

    # Summary
    counts = Counter(units[name] for name in cells)
    print(f"cells: {len(cells)}, {named} with a unit in their names, {sum(steps)} placed through nets "
          f"in {len(steps)} steps")
    for unit, _, _ in UNITS + (OTHER, UNREACHED, SPARE, TAKEN):
        if counts[unit]:
            print(f"  {unit:10s} {counts[unit]:6d}")
    print("pins: group, edge, layer, count, span in um")
    for (group, edge, layer), places in sorted(spans.items()):
        print(f"  {group:7s} {edge:6s} {layer:4s} {len(places):4d}  {min(places):8.3f} to {max(places):8.3f}")
    print(f"wrote {out}, {width} x {height} px")


def main():
    parser = argparse.ArgumentParser(description="Draw the layout of a DEF for the README")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, required=True, help="keep-out halo, um")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taken", help="file of spare cell names that a metal-only change took, one a line")
    args = parser.parse_args()
    try:
        sizes, classes = read_lefs(args.lef)
        taken = open(args.taken).read().split() if args.taken else ()
        draw(read_def(args.def_file), sizes, classes, args.halo, args.width, args.out, taken)
    except (PictureError, OSError) as error:
        sys.exit(f"layout_picture: {error}")


if __name__ == "__main__":
    main()
