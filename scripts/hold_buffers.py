#!/usr/bin/env python3
"""Count the hold buffers of a placed or routed netlist by the pins that they delay."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, NetlistError, directions_of_models  # noqa: E402

# The layout tool's hold repair names every buffer that it inserts hold<N>, and no other step
# uses that prefix. The cell kind alone does not tell them apart, because the same BUFx2 and
# BUFx4 cells also come from synthesis and from the setup and design repairs.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
PASSING = re.compile(r"^(BUF|HB|INV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL|ICG)")
CLASSES = ("scan-in", "data", "macro", "other")
TRACE_LIMIT = 1000


class HoldError(Exception):
    pass


def endpoint_class(netlist, macros, instance, pin):
    if instance == "<port>":
        return "other"
    cell = netlist.instances[instance][0]
    if SCAN_FLOP.match(cell) and pin == "SI":
        return "scan-in"
    if FLOP.match(cell) and pin in ("D", "SE"):
        return "data"
    if LATCH.match(cell) and pin in ("D", "ENA", "SE"):
        return "data"
    if cell in macros:
        return "macro"
    return "other"


def loads_of(netlist, name, outputs):
    """Pins on the output net of a buffer, with output ports as ("<port>", bit)."""
    bits = netlist.instances[name][1].get("Y", [])
    if len(bits) != 1:
        raise HoldError(f"{name} has no single output Y")
    names = {bit for bit in netlist.aliases if netlist.source(bit) == bits[0]} | {bits[0]}
    loads = [load for bit in names for load in netlist.loads.get(bit, [])]
    loads += [("<port>", bit) for bit in names if bit in outputs]
    if not loads:
        raise HoldError(f"{name} drives nothing (net {bits[0]})")
    return loads


# ENDPOINTS BEHIND EACH BUFFER
# A buffer takes the class of the pins that its output reaches through further buffers and
# inverters. Where these are of several classes, the first class of CLASSES wins. The hold
# buffers' own loads are given in direct.
def endpoints(netlist, macros, outputs, direct, name):
    found = set()
    stack = [name]
    for _ in range(TRACE_LIMIT):
        if not stack:
            return found
        current = stack.pop()
        loads = direct[current] if current in direct else loads_of(netlist, current, outputs)
        for instance, pin in loads:
            if instance in direct or (instance != "<port>" and PASSING.match(netlist.instances[instance][0])
                                      and pin == "A"):
                stack.append(instance)
            else:
                found.add(endpoint_class(netlist, macros, instance, pin))
    raise HoldError(f"the buffers behind {name} have no end in {TRACE_LIMIT} steps")


def main():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cells", type=Path, default=kit, help="the kit's Verilog cell models")
    parser.add_argument("--macros", type=Path, nargs="+",
                        default=sorted((root / "tb/macros").glob("*.v")), help="models of the macros")
    args = parser.parse_args()

    try:
        directions = directions_of_models(sorted(args.cells.glob("asap7sc7p5t_*_RVT_*.v")), args.macros)
        netlist = Netlist(args.netlist, directions)
    except (NetlistError, OSError) as error:
        sys.exit(f"hold_buffers: FAIL: {error}")
    macros = {path.stem for path in args.macros}

    # HOLD BUFFERS
    holds = sorted(name for name in netlist.instances if HOLD_NAME.match(name))
    failures = []
    if not holds:
        failures.append("no instance named hold<N>")

    # DIRECT LOADS
    outputs = {bit for direction, bits in netlist.ports.values() if direction == "output" for bit in bits}
    direct = {}
    for name in holds:
        if not BUFFER.match(netlist.instances[name][0]):
            failures.append(f"{name} is a {netlist.instances[name][0]}, not a buffer")
            continue
        try:
            direct[name] = loads_of(netlist, name, outputs)
        except HoldError as error:
            failures.append(str(error))

    # BUFFERS BY ENDPOINT CLASS
    # Each class counts its buffers, those whose output reaches the pin directly, and those
    # that drive another hold buffer.
    table = {kind: [0, 0, 0] for kind in CLASSES}
    fed_by_hold = 0
    for name in direct:
        try:
            kinds = endpoints(netlist, macros, outputs, direct, name)
        except HoldError as error:
            failures.append(str(error))
            continue
        kind = next(kind for kind in CLASSES if kind in kinds)
        row = table[kind]
        row[0] += 1
        on_hold = sum(1 for instance, _ in direct[name] if instance in direct)
        fed_by_hold += on_hold
        if on_hold:
            row[2] += 1
        elif any(instance == "<port>" or not PASSING.match(netlist.instances[instance][0])
                 for instance, _ in direct[name]):
            row[1] += 1

    # REPORT
    cells = sum(1 for cell, _ in netlist.instances.values() if cell not in macros)
    macro_count = len(netlist.instances) - cells
    total = sum(row[0] for row in table.values())

    def share(count):
        return f"{100.0 * count / max(cells, 1):.1f}%"

    kinds = {}
    for name in direct:
        kinds[netlist.instances[name][0]] = kinds.get(netlist.instances[name][0], 0) + 1
    print(f"netlist {args.netlist}")
    print(f"cells {cells} and {macro_count} macros, hold buffers {total} ({share(total)} of the cells)")
    print("hold buffer cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(kinds.items())))
    print(f"hold buffers fed by another hold buffer: {fed_by_hold}")
    print()
    print(f"{'endpoint':<10} {'buffers':>8} {'share':>6} {'at pin':>7} {'before hold':>12} {'before other':>13}")
    for kind in (*CLASSES, "all"):
        count, on_pin, on_hold = ([sum(column) for column in zip(*table.values())] if kind == "all"
                                  else table[kind])
        print(f"{kind:<10} {count:>8} {share(count):>6} {on_pin:>7} {on_hold:>12} {count - on_pin - on_hold:>13}")

    for failure in failures[:20]:
        print(f"hold_buffers: {failure}")
    if failures:
        sys.exit(f"hold_buffers: FAIL: {len(failures)} faults in {args.netlist}")


if __name__ == "__main__":
    main()
