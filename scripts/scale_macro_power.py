#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# SRAM POWER BUDGET
# Full-rate power of one macro, clock and leakage together, at the core clock. The kit's
# Liberty charges 1.345 pJ on every clock edge, and a copy only lowers that figure.
PERIOD_NS = 0.937
KIT_CLOCK_PJ = 1.345
KIT_LEAKAGE_UW = 128.9
MACROS = {
    "fakeram_256x128": {"budget_mw": 2.0, "clock_pins": ["clk"]},
    "fakeregfile_64x64": {"budget_mw": 0.8, "clock_pins": ["rclk", "wclk"]},
}
UNITS = {
    "time_unit": '"1ns"',
    "voltage_unit": '"1V"',
    "leakage_power_unit": '"1uW"',
    "capacitive_load_unit": "1,pf",
}
EDGE_TABLES = ("rise_power", "fall_power")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, argument, start):
        self.kind = kind
        self.argument = argument
        self.start = start
        self.end = None
        self.groups = []
        self.attributes = {}
        self.values = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY READER
# Enough of the syntax for the kit's macro views: groups, simple attributes, and complex
# attributes, of which only values() keeps its place in the text.
TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at offset {position}")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token, match.start(), match.end()
        position = match.end()


def parse(text):
    stream = list(tokens(text))
    root = Group("", "", 0)
    stack = [root]
    index = 0
    while index < len(stream):
        token, start, _ = stream[index]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"unmatched brace at offset {start}")
            stack.pop().end = stream[index][2]
            index += 1
            continue
        if index + 1 >= len(stream):
            raise LibertyError(f"text ends after '{token}'")
        following = stream[index + 1][0]
        if following == ":":
            end = index + 2
            while end < len(stream) and stream[end][0] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(item[0] for item in stream[index + 2:end])
            index = end + 1 if end < len(stream) and stream[end][0] == ";" else end
            continue
        if following != "(":
            raise LibertyError(f"unexpected '{following}' after '{token}' at offset {stream[index + 1][1]}")
        close = index + 2
        while close < len(stream) and stream[close][0] != ")":
            close += 1
        if close >= len(stream):
            raise LibertyError(f"unclosed '(' after '{token}'")
        argument_tokens = stream[index + 2:close]
        argument = "".join(item[0] for item in argument_tokens)
        after = stream[close + 1][0] if close + 1 < len(stream) else ";"
        if after == "{":
            group = Group(token, argument, start)
            stack[-1].groups.append(group)
            stack.append(group)
            index = close + 2
        else:
            if token == "values":
                if not argument_tokens:
                    raise LibertyError(f"empty values() at offset {start}")
                stack[-1].values.append((argument_tokens[0][1], argument_tokens[-1][2], argument))
            else:
                stack[-1].attributes[token] = argument
            index = close + 2 if after == ";" else close + 1
    if len(stack) != 1:
        raise LibertyError(f"group '{stack[-1].kind}({stack[-1].argument})' is never closed")
    return root


def numbers(argument):
    try:
        return [float(item) for item in argument.replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"values ({argument}) are not numbers")


# CHECKS OF THE KIT'S VIEW
def find_cell(root, name):
    libraries = root.children("library")
    if len(libraries) != 1 or libraries[0].argument != name:
        raise LibertyError(f"expected one library({name}), found {[group.argument for group in libraries]}")
    library = libraries[0]
    for key, expected in UNITS.items():
        if library.attributes.get(key) != expected:
            raise LibertyError(f"{key} is {library.attributes.get(key)}, expected {expected}")
    cells = [group for group in library.children("cell") if group.argument == name]
    if len(cells) != 1:
        raise LibertyError(f"expected one cell({name}), found {len(cells)}")
    return cells[0]


def clock_edge_values(cell, expected_pins):
    pins = [group for group in cell.children("pin") if group.attributes.get("clock") == "true"]
    names = sorted(pin.argument for pin in pins)
    if not pins:
        raise LibertyError("no pin with 'clock : true'")
    if names != sorted(expected_pins):
        raise LibertyError(f"clock pins are {names}, expected {sorted(expected_pins)}")
    spans = []
    for pin in pins:
        groups = pin.children("internal_power")
        if len(groups) != 1:
            raise LibertyError(f"pin {pin.argument} has {len(groups)} internal_power groups, expected 1")
        for kind in EDGE_TABLES:
            tables = groups[0].children(kind)
            if len(tables) != 1 or len(tables[0].values) != 1:
                raise LibertyError(f"pin {pin.argument} has no single {kind} table with one values()")
            start, end, argument = tables[0].values[0]
            found = numbers(argument)
            if not found or any(abs(value - KIT_CLOCK_PJ) > 1e-9 for value in found):
                raise LibertyError(f"pin {pin.argument} {kind} is ({argument}), expected {KIT_CLOCK_PJ} everywhere")
            spans.append((start, end, len(found)))
    return spans


def leakage_uw(cell):
    text = cell.attributes.get("cell_leakage_power")
    if text is None:
        raise LibertyError("no cell_leakage_power")
    value = float(text)
    if abs(value - KIT_LEAKAGE_UW) > 1e-9:
        raise LibertyError(f"cell_leakage_power is {value} uW, expected {KIT_LEAKAGE_UW}")
    return value


# COPIES
def scale(name, kit_dir, out_dir):
    source = kit_dir / f"{name}.lib"
    if not source.is_file():
        raise LibertyError(f"missing {source}")
    text = source.read_text()
    cell = find_cell(parse(text), name)
    budget = MACROS[name]
    spans = clock_edge_values(cell, budget["clock_pins"])
    leakage_mw = leakage_uw(cell) / 1000.0
    clock_ghz = 1.0 / PERIOD_NS
    edges = 2 * len(budget["clock_pins"])

    # Both tables of a pin count, one rising and one falling edge a cycle, and mW over GHz is pJ.
    kit_mw = KIT_CLOCK_PJ * edges * clock_ghz + leakage_mw
    energy_pj = round((budget["budget_mw"] - leakage_mw) / clock_ghz / edges, 3)
    if energy_pj <= 0:
        raise LibertyError(f"budget of {budget['budget_mw']} mW is below the leakage of {leakage_mw:.4f} mW")
    copy_mw = energy_pj * edges * clock_ghz + leakage_mw

    pieces = []
    last = 0
    for start, end, count in sorted(spans):
        pieces += [text[last:start], '"' + ", ".join([f"{energy_pj:.3f}"] * count) + '"']
        last = end
    pieces.append(text[last:])
    header = (f"/* Generated by scripts/scale_macro_power.py from the kit's {name}.lib: clock pin "
              f"internal power {energy_pj:.3f} pJ an edge in place of {KIT_CLOCK_PJ}, all else as the kit's. */\n")
    target = out_dir / f"{name}.lib"
    target.write_text(header + "".join(pieces))

    rewritten = reread(target, name, energy_pj, len(spans))
    pins = " and ".join(budget["clock_pins"])
    print(f"{name}: clock pins {pins}, {edges} edges a cycle at {clock_ghz:.4f} GHz ({PERIOD_NS} ns), "
          f"leakage {leakage_mw:.4f} mW")
    print(f"  kit:    {KIT_CLOCK_PJ:.3f} pJ x {edges} x {clock_ghz:.4f} GHz + {leakage_mw:.4f} mW = {kit_mw:.3f} mW")
    print(f"  budget: ({budget['budget_mw']:.3f} - {leakage_mw:.4f}) mW / {clock_ghz:.4f} GHz / {edges} "
          f"= {energy_pj:.3f} pJ an edge")
    print(f"  copy:   {energy_pj:.3f} pJ x {edges} x {clock_ghz:.4f} GHz + {leakage_mw:.4f} mW = {copy_mw:.3f} mW, "
          f"{rewritten} tables rewritten, {target}")


def reread(path, name, energy_pj, tables):
    cell = find_cell(parse(path.read_text()), name)
    changed = 0
    for pin in cell.children("pin"):
        if pin.attributes.get("clock") != "true":
            continue
        for kind in EDGE_TABLES:
            for table in pin.children("internal_power")[0].children(kind):
                if any(abs(value - energy_pj) > 1e-9 for value in numbers(table.values[0][2])):
                    raise LibertyError(f"{path}: pin {pin.argument} {kind} was not rewritten")
                changed += 1
    if changed != tables:
        raise LibertyError(f"{path}: {changed} clock tables rewritten, expected {tables}")
    return changed


def main():
    parser = argparse.ArgumentParser(description="Write the macro Liberty copies with the budgeted clock energy.")
    default_kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    parser.add_argument("--kit", type=Path, default=default_kit, help="folder of the kit's macro Liberty files")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copies")
    arguments = parser.parse_args()

    # A failed run leaves no copy behind, so that nothing reads a half-written set.
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        try:
            scale(name, arguments.kit, arguments.out)
        except (LibertyError, OSError, ValueError) as error:
            print(f"scale_macro_power: {name}: {error}", file=sys.stderr)
            for written in MACROS:
                (arguments.out / f"{written}.lib").unlink(missing_ok=True)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
