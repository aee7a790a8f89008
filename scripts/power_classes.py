#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_units import UNITS, assign_units, unit_of  # noqa: E402
from gate_netlist import Netlist, NetlistError, directions_of_models  # noqa: E402
from hold_buffers import (BUFFER, CLASSES, FLOP, HOLD_NAME, HoldError, endpoints,  # noqa: E402
                          loads_of)

# CELL KINDS
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE")
GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
CLOCKS = ("clk", "ring_clk")
ROLES = {unit: role for unit, role, _ in UNITS}

# The power table sums float32 figures, so a row's total can differ from the sum of its parts
# by about 1e-7 of itself.
ROW_TOLERANCE = 1e-6
TOTAL_TOLERANCE_MW = 1e-6
CLASS_TOLERANCE_MW = 1e-9


class PowerError(Exception):
    pass


# INPUTS
def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise PowerError(f"{path}:1: header is {header}, not {list(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise PowerError(f"{path}:{number}: cannot parse {line.rstrip()[:100]!r}") from None
            internal, switching, leakage, total = values
            if abs(total - internal - switching - leakage) > ROW_TOLERANCE * abs(total) + 1e-15:
                raise PowerError(f"{path}:{number}: total_w is not the sum of its parts ({line.rstrip()[:100]!r})")
            if fields[0] in rows:
                raise PowerError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


# The file ends in the Tcl block that applies the figures, which is only checked for being whole.
def read_activity(path):
    activity = {}
    block = None
    lines = Path(path).read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        if block is not None:
            if ACTIVITY.fullmatch(line):
                raise PowerError(f"{path}:{number}: activity after the block that applies them")
            block.append(line)
            continue
        if line.startswith("foreach "):
            block = [line]
            continue
        match = ACTIVITY.fullmatch(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match[2]), float(match[3])
            if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                raise ValueError
        except ValueError:
            raise PowerError(f"{path}:{number}: cannot parse {line[:100]!r}") from None
        name = re.sub(r"\\(.)", r"\1", match[1])
        if name in activity:
            raise PowerError(f"{path}:{number}: {name} appears twice")
        activity[name] = (rate, duty)
    if block is None:
        raise PowerError(f"{path}: ends before the block that applies the activities")
    text = "\n".join(block)
    if text.count("{") != text.count("}") or block[-1] != "}":
        raise PowerError(f"{path}: the block that applies the activities is cut short")
    if not activity:
        raise PowerError(f"{path}: no activities")
    return activity


def read_liberty(paths):
    caps, voltages = defaultdict(dict), set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        scale = None
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                words = re.match(r"\s*(\w+)\s*(?:\(\s*\"?([^\")]*)\"?\s*\)|:\s*([^;]+);)?", line)
                if not words:
                    continue
                key, argument, value = words.groups()
                if key == "capacitive_load_unit":
                    number, unit = (part.strip() for part in argument.split(","))
                    scale = float(number) * {"ff": 1e-15, "pf": 1e-12}[unit.lower()]
                elif key == "nom_voltage":
                    voltages.add(float(value))
                elif key == "cell":
                    cell, pin = argument, None
                elif key == "pin":
                    pin = argument
                elif key == "capacitance" and cell and pin and pin not in caps[cell]:
                    if scale is None:
                        raise PowerError(f"{path}: capacitance before capacitive_load_unit")
                    caps[cell][pin] = float(value) * scale
    if len(voltages) != 1:
        raise PowerError(f"the Liberty files give nominal voltages {sorted(voltages)}, not one")
    return caps, voltages.pop()


# CLOCK NETWORK
# Each clock is followed from its port through buffers, inverters and clock gates. Register and
# macro pins that it reaches are its sinks. A level counts the cells from the port, the root
# buffer being level 1.
def trace_clocks(netlist, clocks, macros, loads_at):
    tree = {}
    sinks = defaultdict(list)
    strays = []
    for clock in clocks:
        if netlist.ports.get(clock, ("",))[0] != "input":
            raise PowerError(f"{netlist.path}: no input port {clock}")
        stack = [(load, 1, None) for load in loads_at.get(clock, [])]
        while stack:
            (instance, pin), level, parent = stack.pop()
            cell = netlist.instances[instance][0]
            output = ("Y" if CLOCK_PASSING.match(cell) and pin == "A"
                      else "GCLK" if GATE.match(cell) and pin == "CLK" else None)
            if output:
                if instance in tree:
                    raise PowerError(f"{instance} is reached twice from the clock ports")
                tree[instance] = (clock, level, parent)
                bit = netlist.pin(instance, output)
                stack += [(load, level + 1, instance) for load in loads_at.get(bit, [])]
            elif cell in macros or ((FLOP.match(cell) or LATCH.match(cell)) and pin == "CLK"):
                sinks[parent].append((instance, pin))
            else:
                strays.append((clock, instance, pin))
    return tree, sinks, strays


# TABLES
def mw(watts):
    return f"{watts * 1e3:.3f}"


def sums(rows):
    return [math.fsum(row[index] for row in rows) for index in range(1, 5)]


def rst_table(headers, rows, left=1):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(headers, *cells)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if index < left else value.rjust(width)
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule])


def compact(counter, limit=4):
    items = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{name} {count}" for name, count in items[:limit])
    return text + (f", {len(items) - limit} more" if len(items) > limit else "")


def short_cell(cell):
    match = CELL_NAME.match(cell)
    return f"{match[1]}_{match[2]}" if match else cell


def main():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Standard-cell power of a sign-off run by class")
    parser.add_argument("--power", type=Path, required=True, help="the run's power/instances.tsv")
    parser.add_argument("--activity", type=Path, required=True, help="the run's activity/activity.tcl")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the run's layout")
    parser.add_argument("--out", type=Path, required=True, help="report")
    parser.add_argument("--tsv", type=Path, required=True, help="table of every row of the report")
    parser.add_argument("--cells", type=Path, default=kit, help="the kit's Verilog cell models")
    parser.add_argument("--macros", type=Path, nargs="+",
                        default=sorted((root / "tb/macros").glob("*.v")), help="models of the macros")
    parser.add_argument("--liberty", type=Path, nargs="*", default=[],
                        help="TT Liberty of the registers and macros, for the clock pin share of the leaf buffers")
    parser.add_argument("--clocks", nargs="+", default=list(CLOCKS))
    args = parser.parse_args()
    try:
        report, table = classify(args)
    except (PowerError, NetlistError, HoldError, OSError) as error:
        sys.exit(f"power_classes: FAIL: {error}")
    args.out.write_text(report)
    args.tsv.write_text(table)
    print(report.split("\n\n")[2])
    print(f"power_classes: PASS, wrote {args.out} and {args.tsv}")


def classify(args):
    inputs = [args.power, args.activity, args.netlist, args.cells, *args.macros, *args.liberty]
    missing = [str(path) for path in inputs if not path.exists()]
    if missing:
        raise PowerError(f"missing input {', '.join(missing)}")

    # POWER AND ACTIVITY
    power = read_power(args.power)
    activity = read_activity(args.activity)
    macros = {path.stem for path in args.macros}
    gates = sorted(name for name, row in power.items() if GATE.match(row[0]))
    for name in gates:
        for pin in ("ENA", "SE"):
            if f"{name}.{pin}" not in activity:
                raise PowerError(f"no activity for the {pin} pin of clock gate {name} in {args.activity}")

    # NETLIST AGAINST THE POWER TABLE
    # Fill, tap and decap cells stand only in the layout, so they alone may be missing from the
    # netlist. Every other row must be a netlist instance of the same cell, and every netlist
    # instance must have a row.
    directions = directions_of_models(sorted(args.cells.glob("asap7sc7p5t_*_RVT_*.v")), args.macros)
    netlist = Netlist(args.netlist, directions)
    physical_only = [name for name, row in power.items() if name not in netlist.instances and PHYSICAL.match(row[0])]
    unknown = [name for name in power if name not in netlist.instances and not PHYSICAL.match(power[name][0])]
    absent = [name for name in netlist.instances if name not in power]
    changed = [name for name, (cell, _) in netlist.instances.items() if name in power and power[name][0] != cell]
    for names, what in ((unknown, "rows of the power table are not in the netlist"),
                        (absent, "netlist instances have no row in the power table"),
                        (changed, "instances have another cell in the power table than in the netlist")):
        if names:
            raise PowerError(f"{len(names)} {what}, such as {', '.join(names[:3])}")

    # CONNECTIVITY
    loads_at = defaultdict(list)
    for bit, loads in netlist.loads.items():
        loads_at[netlist.source(bit)] += loads
    cells = {name for name, (cell, _) in netlist.instances.items() if cell not in macros and not PHYSICAL.match(cell)}
    nets = defaultdict(list)
    for name in cells:
        for bits in netlist.instances[name][1].values():
            for bit in bits:
                if not bit.startswith("1'b"):
                    nets[netlist.source(bit)].append(name)
    units, named, steps = assign_units(cells, nets)

    # CLOCK TREES
    tree, sinks, strays = trace_clocks(netlist, args.clocks, macros, loads_at)
    children = defaultdict(list)
    for name, (_, _, parent) in tree.items():
        children[parent].append(name)
    leaves = {name for name in tree if sinks.get(name) and not GATE.match(power[name][0])}

    # CLASSES
    classes = {}
    for name, (cell, *_) in power.items():
        if cell in macros:
            kind = "macro"
        elif PHYSICAL.match(cell):
            kind = "fill, tap and decap"
        elif GATE.match(cell):
            kind = "clock gates"
        elif name in tree:
            kind = f"clock tree {tree[name][0]}"
        elif FLOP.match(cell):
            kind = "flip-flops"
        elif LATCH.match(cell):
            kind = "latches"
        elif HOLD_NAME.match(name):
            kind = "hold buffers"
        elif TIE.match(cell):
            kind = "tie cells"
        else:
            kind = "logic"
        classes[name] = kind
    members = defaultdict(list)
    for name, kind in classes.items():
        members[kind].append(name)

    def rows_of(names):
        return [power[name] for name in names]

    # HOLD BUFFERS BY ENDPOINT
    outputs = {bit for direction, bits in netlist.ports.values() if direction == "output" for bit in bits}
    holds = members["hold buffers"]
    not_buffers = [name for name in holds if not BUFFER.match(power[name][0])]
    if not_buffers:
        raise PowerError(f"{len(not_buffers)} hold<N> instances are no buffers, such as {not_buffers[0]}")
    direct = {name: loads_of(netlist, name, outputs) for name in holds}
    hold_class = {}
    for name in holds:
        kinds = endpoints(netlist, macros, outputs, direct, name)
        hold_class[name] = next(kind for kind in CLASSES if kind in kinds)

    # CLOCK GATES
    gate_rows = []
    for name in gates:
        found, nested = [], 0
        if name in tree:
            stack = [name]
            while stack:
                current = stack.pop()
                found += sinks.get(current, [])
                for child in children.get(current, []):
                    nested += GATE.match(power[child][0]) is not None
                    stack.append(child)
        registers = {instance for instance, _ in found if power[instance][0] not in macros}
        banks = {instance for instance, _ in found if power[instance][0] in macros}
        gate_rows.append({
            "name": name,
            "clock": tree[name][0] if name in tree else "none",
            "level": tree[name][1] if name in tree else "",
            "enable": activity[f"{name}.ENA"],
            "scan_enable": activity[f"{name}.SE"],
            "power": power[name],
            "registers": len(registers),
            "behind": registers | banks,
            "macros": len(banks),
            "nested": nested,
            "units": Counter(units.get(instance) or unit_of(instance) or "other" for instance in registers | banks),
        })

    # SUMMARY
    standard = [name for name, kind in classes.items() if kind != "macro"]
    standard_sum = math.fsum(power[name][4] for name in standard)
    order = [f"clock tree {clock}" for clock in args.clocks] + [
        "clock gates", "flip-flops", "latches", "hold buffers", "logic", "tie cells", "fill, tap and decap"]
    stray_kinds = set(members) - set(order) - {"macro"}
    if stray_kinds:
        raise PowerError(f"classes without a row: {sorted(stray_kinds)}")
    tsv = [("table", "row", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
            "enable_duty", "enable_toggle_per_s", "scan_enable_duty", "registers", "macros", "units")]
    failures = []

    def add(table, row, names, extra=("",) * 6):
        internal, switching, leakage, total = sums(rows_of(names))
        tsv.append((table, row, len(names), *(f"{value * 1e3:.9f}" for value in (internal, switching, leakage, total)),
                    *extra))
        return [row, len(names), mw(internal), mw(switching), mw(leakage), mw(total)]

    def adds_up(what, parts, whole):
        part_total = math.fsum(power[name][4] for part in parts for name in part)
        count = sum(len(part) for part in parts)
        whole_total = math.fsum(power[name][4] for name in whole)
        if count != len(whole) or abs(part_total - whole_total) * 1e3 > CLASS_TOLERANCE_MW:
            failures.append(f"{what}: the rows give {count} instances and {part_total * 1e3:.9f} mW, "
                            f"the class {len(whole)} and {whole_total * 1e3:.9f} mW")

    summary = [add("classes", kind, members[kind]) + [f"{100 * sums(rows_of(members[kind]))[3] / standard_sum:.1f}%"]
               for kind in order]
    class_total = math.fsum(power[name][4] for kind in order for name in members[kind])
    if abs(class_total - standard_sum) * 1e3 > TOTAL_TOLERANCE_MW:
        failures.append(f"the classes give {class_total * 1e3:.9f} mW, the standard-cell rows "
                        f"{standard_sum * 1e3:.9f} mW")
    summary.append(add("classes", "standard cells", standard) + ["100.0%"])
    summary.append(add("classes", "macros", members["macro"]) + [""])
    summary.append(add("classes", "all", list(power)) + [""])

    # Clock trees by level
    tree_tables = []
    for clock in args.clocks:
        buffers = members[f"clock tree {clock}"]
        by_level = defaultdict(list)
        for name in buffers:
            by_level[tree[name][1]].append(name)
        gates_at = Counter(tree[name][1] for name in gates if name in tree and tree[name][0] == clock)
        rows = []
        for level in sorted(set(by_level) | set(gates_at)):
            names = by_level.get(level, [])
            row = add(f"clock tree {clock}", f"level {level}", names)
            leaf_count = sum(name in leaves for name in names)
            rows.append(row[:2] + [leaf_count, gates_at.get(level, 0)] + row[2:] +
                        [compact(Counter(short_cell(power[name][0]) for name in names), 3)])
        adds_up(f"clock tree {clock} by level", by_level.values(), buffers)
        leaf_names = [name for name in buffers if name in leaves]
        named_leaves = [name for name in buffers if name.startswith("clkbuf_leaf")]
        for label, names, gate_count in (("leaf buffers", leaf_names, ""), ("clkbuf_leaf*", named_leaves, ""),
                                         ("all", buffers, sum(gates_at.values()))):
            row = add(f"clock tree {clock}", label, names)
            rows.append(row[:2] + [sum(name in leaves for name in names), gate_count] + row[2:] +
                        [compact(Counter(short_cell(power[name][0]) for name in names), 3)])
        reached = Counter("macro" if power[instance][0] in macros else "register"
                          for name in buffers + [gate for gate in gates if tree.get(gate, ("",))[0] == clock]
                          for instance, _ in sinks.get(name, []))
        prefixes = Counter(re.sub(r"[_\d].*", "", name) for name in buffers)
        tree_tables.append((clock, rows, len(leaf_names), len(named_leaves), prefixes, len(buffers), reached))
    clock_buffer_names = {name for kind in order[:len(args.clocks)] for name in members[kind]}
    off_tree = [name for name in power if name.startswith("clkbuf") and name not in clock_buffer_names]

    # Flip-flops, latches and logic by unit
    unit_order = [unit for unit, _, _ in UNITS] + ["other", "unreached", "spare"]

    def by_unit(kind):
        grouped = defaultdict(list)
        for name in members[kind]:
            grouped[units[name]].append(name)
        adds_up(f"{kind} by unit", grouped.values(), members[kind])
        rows = []
        ordered = sorted(grouped, key=lambda unit: unit_order.index(unit) if unit in unit_order else len(unit_order))
        for unit, names in [(unit, grouped[unit]) for unit in ordered] + [("all", members[kind])]:
            row = add(kind, unit, names)
            internal, switching, _, total = sums(rows_of(names))
            shares = [f"{100 * part / total:.0f}%" if total else "" for part in (internal, switching)]
            rows.append(row[:1] + [ROLES.get(unit, "")] + row[1:] + shares)
        return rows

    flop_rows = by_unit("flip-flops")
    latch_rows = by_unit("latches") if members["latches"] else []
    logic_rows = by_unit("logic")

    # Flip-flop cells
    types = defaultdict(list)
    for name in members["flip-flops"]:
        match = CELL_NAME.match(power[name][0])
        types[match[1] if match else power[name][0]].append(name)
    type_rows = []
    for cell in sorted(types, key=lambda cell: -len(types[cell])):
        names = types[cell]
        add("flip-flop cells", cell, names)
        internal, switching, leakage, total = sums(rows_of(names))
        thresholds = Counter(CELL_NAME.match(power[name][0])[2] if CELL_NAME.match(power[name][0]) else "?"
                             for name in names)
        type_rows.append([cell, len(names), ", ".join(f"{vt} {thresholds[vt]}" for vt in ("R", "L", "SL")
                                                     if thresholds[vt]),
                          mw(total), f"{total / len(names) * 1e6:.3f}", f"{internal / len(names) * 1e6:.3f}",
                          f"{switching / len(names) * 1e6:.3f}"])

    # Hold buffers by endpoint class
    grouped = defaultdict(list)
    for name in holds:
        grouped[hold_class[name]].append(name)
    adds_up("hold buffers by endpoint", grouped.values(), holds)
    hold_rows = [add("hold buffers", kind, grouped[kind]) for kind in CLASSES]
    hold_rows.append(add("hold buffers", "all", holds))

    # Clock gates, most registers first
    adds_up("clock gates", [[row["name"]] for row in gate_rows], members["clock gates"])
    gate_rows.sort(key=lambda row: (-row["registers"] - row["macros"], row["name"]))
    gate_table = []
    for row in gate_rows:
        rate, duty = row["enable"]
        units_text = compact(row["units"], 3) if row["units"] else ""
        gate_table.append([row["name"], row["clock"], row["level"], f"{duty:.4f}", f"{rate / 1e6:.2f}",
                           f"{row['scan_enable'][1]:.4f}", f"{row['power'][4] * 1e6:.3f}", row["registers"],
                           row["macros"], row["nested"], units_text])
        tsv.append(("clock gate", row["name"], 1, *(f"{value * 1e3:.9f}" for value in row["power"][1:]),
                    f"{duty:.6g}", f"{rate:.6g}", f"{row['scan_enable'][1]:.6g}", row["registers"], row["macros"],
                    "; ".join(f"{unit} {count}" for unit, count in sorted(row["units"].items()))))
    gate_total = add("clock gates", "all", members["clock gates"])
    gated = set().union(*(row["behind"] for row in gate_rows))
    all_registers = len(members["flip-flops"]) + len(members["latches"])

    # Leaf buffers' load
    leaf_note = []
    if args.liberty:
        caps, volts = read_liberty(args.liberty)
        shares = Counter()
        leaf_power = leaf_switching = 0.0
        for name in leaves:
            rate = activity.get(f"{name}.Y")
            if rate is None:
                raise PowerError(f"no activity for the output of leaf buffer {name}")
            leaf_power += power[name][4]
            leaf_switching += power[name][2]
            for instance, pin in sinks[name] + [(child, "CLK") for child in children.get(name, [])]:
                cell = power[instance][0]
                kind = ("macro" if cell in macros else "gate" if GATE.match(cell)
                        else "buffer" if instance in tree else "register")
                if kind == "buffer":
                    pin = "A"
                cap = caps.get(cell, {}).get(pin)
                if cap is None:
                    raise PowerError(f"no capacitance of pin {pin} of {cell} in the Liberty files")
                shares[kind] += 0.5 * volts * volts * cap * rate[0]
        leaf_note = [("register clock pins", shares["register"]), ("macro clock pins", shares["macro"]),
                     ("clock gate pins", shares["gate"]), ("buffer inputs", shares["buffer"])]
        leaf_note.append(("wires (the rest)", leaf_switching - math.fsum(shares.values())))
        leaf_note = [(what, value, 100 * value / leaf_switching, 100 * value / leaf_power)
                     for what, value in leaf_note if value]
        for what, value, _, _ in leaf_note:
            tsv.append(("leaf buffer load", what, "", "", f"{value * 1e3:.9f}", "", "") + ("",) * 6)
        leaf_totals = (len(leaves), leaf_power, leaf_switching, volts)

    if failures:
        raise PowerError("; ".join(failures))

    # REPORT
    text = [f"Standard-cell power by class\n============================\n\n"
            f"Power table {args.power}, activity {args.activity}, netlist {args.netlist}. The figures are the "
            f"sign-off's TT corner under the workload's activity, in mW.",
            rst_table(["class", "instances", "internal", "switching", "leakage", "total", "share"], summary),
            f"The standard-cell rows of the power table add up to {mw(standard_sum)} mW, the classes to "
            f"{mw(class_total)} mW. {len(physical_only)} fill, tap and decap cells of the power table are not in "
            f"the netlist, which is allowed for these cells only."]
    for clock, rows, leaf_count, named_leaves, prefixes, count, reached in tree_tables:
        text.append(f"Clock tree of {clock}\n{'-' * (14 + len(clock))}\n\n"
                    f"The tree has {count} buffers and inverters (named {compact(prefixes)}) from the port {clock} "
                    f"to {reached['register']} register and {reached['macro']} macro clock pins. Clock gates take "
                    f"a level of their own and are counted with the clock gates. A leaf buffer drives register or "
                    f"macro clock pins. {leaf_count} buffers do, while the tree names {named_leaves} buffers "
                    f"clkbuf_leaf*.")
        text.append(rst_table(["level", "buffers", "leaf", "gates", "internal", "switching", "leakage", "total",
                               "cells"], rows, left=1))
    if off_tree:
        text.append(f"{len(off_tree)} clkbuf* cells lie on no clock tree, such as {off_tree[0]}.")
    if strays:
        text.append(f"The clock networks also reach {len(strays)} other pins, such as "
                    f"{strays[0][1]}/{strays[0][2]} on {strays[0][0]}.")
    text.append(f"Flip-flops by unit\n------------------\n\n"
                f"Units are those of the layout picture (registers by name, other cells by vote of their "
                f"neighbours, {named} named and {sum(steps)} voted in {len(steps)} steps). The flip-flop's "
                f"switching power is that of its output net, while its clock pin loads the leaf buffer.")
    text.append(rst_table(["unit", "role", "instances", "internal", "switching", "leakage", "total", "internal",
                           "switching"], flop_rows, left=2))
    text.append(rst_table(["flip-flop", "instances", "thresholds", "total", "mean uW", "internal uW",
                           "switching uW"], type_rows))
    if latch_rows:
        text.append("Latches by unit\n---------------")
        text.append(rst_table(["unit", "role", "instances", "internal", "switching", "leakage", "total", "internal",
                               "switching"], latch_rows, left=2))
    text.append("Logic by unit\n-------------\n\nLogic is every cell that is no clock tree buffer, clock gate, "
                "register, hold buffer, tie, fill, tap or decap cell.")
    text.append(rst_table(["unit", "role", "instances", "internal", "switching", "leakage", "total", "internal",
                           "switching"], logic_rows, left=2))
    text.append("Hold buffers by endpoint\n------------------------\n\nA hold<N> buffer takes the first class of "
                f"{', '.join(CLASSES)} among the pins that it reaches through further buffers and inverters.")
    text.append(rst_table(["endpoint", "instances", "internal", "switching", "leakage", "total"], hold_rows))
    text.append(f"Clock gates\n-----------\n\n{gate_total[1]} clock gates take {gate_total[5]} mW. "
                f"{sum(power[name][0] not in macros for name in gated)} of the {all_registers} registers and "
                f"{sum(power[name][0] in macros for name in gated)} of the {len(members['macro'])} macros are "
                f"behind one. Each gate's registers are counted through the buffers and further gates below it. "
                f"The duties and toggle rates are those of the activity file on the ENA and SE pins.")
    text.append(rst_table(["gate", "clock", "level", "ENA duty", "ENA Mtoggle/s", "SE duty", "power uW",
                           "registers", "macros", "gates", "units"], gate_table))
    if leaf_note:
        count, leaf_power, leaf_switching, volts = leaf_totals
        text.append(f"Load of the leaf buffers\n------------------------\n\n"
                    f"The {count} leaf buffers take {mw(leaf_power)} mW, {mw(leaf_switching)} mW of it switching "
                    f"power on their output nets. The pins' share is 1/2 C V^2 times the toggle rate of the "
                    f"buffer's output, with C from the Liberty files and V = {volts:g} V.")
        text.append(rst_table(["load", "switching", "of switching", "of leaf power"],
                              [[what, mw(value), f"{share:.1f}%", f"{whole:.1f}%"]
                               for what, value, share, whole in leaf_note]))
    report = "\n\n".join(text) + "\n"
    return report, "\n".join("\t".join(str(value) for value in row) for row in tsv) + "\n"


if __name__ == "__main__":
    main()
