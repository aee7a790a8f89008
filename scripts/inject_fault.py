#!/usr/bin/env python3
"""Copies of a netlist or an RTL file with one planted fault, to show that a check fails."""

import argparse
import re
import sys
from pathlib import Path

from gate_netlist import Netlist, NetlistError, directions_of_models
from scan_chains import ChainError, trace_back, trace_chain


def connection(text, pin):
    match = re.search(rf"\.{pin}\s*\(([^()]*)\)", text)
    if match is None:
        raise ChainError(f"no pin {pin} in: {text[:80]}")
    return match


def replace_pin(text, pin, expression):
    match = connection(text, pin)
    return text[: match.start(1)] + expression + text[match.end(1):]


def chain_flop(netlist, place):
    chain, position = (int(field) for field in place.split(":"))
    flops, _ = trace_chain(netlist, chain)
    return flops[position]


def edit_instances(netlist, edits):
    """Rewrite instances of the netlist text, given {instance: new text}."""
    text = netlist.text
    for name in sorted(edits, key=lambda name: netlist.spans[name][0], reverse=True):
        start, end = netlist.spans[name]
        text = text[:start] + edits[name] + text[end:]
    return text


def swap_si(netlist, places):
    first, second = (chain_flop(netlist, place) for place in places)
    texts = {name: netlist.text[slice(*netlist.spans[name])] for name in (first, second)}
    nets = {name: connection(texts[name], "SI").group(1) for name in texts}
    print(f"inject_fault: SI of {first} and {second} swapped")
    return edit_instances(netlist, {first: replace_pin(texts[first], "SI", nets[second]),
                                    second: replace_pin(texts[second], "SI", nets[first])})


def tie_pin(netlist, cell_prefix, pin, value):
    names = sorted(name for name, (cell, pins) in netlist.instances.items()
                   if cell.startswith(cell_prefix) and pin in pins)
    if not names:
        raise ChainError(f"no {cell_prefix} cell with pin {pin}")
    name = names[0]
    print(f"inject_fault: {pin} of {name} ({netlist.instances[name][0]}) tied to {value}")
    text = netlist.text[slice(*netlist.spans[name])]
    return edit_instances(netlist, {name: replace_pin(text, pin, f"1'b{value}")})


def hold(netlist, port):
    """The flip-flop behind an output port reloads its own value, as if it had no reset."""
    driver, pin, _ = trace_back(netlist, port)
    if driver.startswith("<") or pin != "QN":
        raise ChainError(f"{port} does not come from a flip-flop's QN")
    text = netlist.text[slice(*netlist.spans[driver])]
    output = connection(text, "QN").group(1).strip()
    held = "fault_hold"
    inverter = f" INVx1_ASAP7_75t_R fault_hold_inverter (.A({output} ), .Y({held}));\n"
    print(f"inject_fault: D of {driver} (behind {port}) now holds its own value")
    edited = edit_instances(netlist, {driver: replace_pin(text, "D", held)})
    end = edited.rindex("endmodule")
    return edited[:end] + f" wire {held};\n" + inverter + edited[end:]


def drop_line(source, needle):
    lines = source.read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if needle in line]
    if len(found) != 1:
        raise ChainError(f"'{needle}' is on {len(found)} lines of {source}, not one")
    print(f"inject_fault: line {found[0] + 1} of {source} dropped: {lines[found[0]].strip()}")
    del lines[found[0]]
    return "".join(lines)


def replace_text(source, needle, replacement):
    text = source.read_text()
    count = text.count(needle)
    if count != 1:
        raise ChainError(f"'{needle}' is {count} times in {source}, not once")
    print(f"inject_fault: in {source}, '{needle}' became '{replacement}'")
    return text.replace(needle, replacement)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="netlist, or RTL file for drop-line and replace-text")
    parser.add_argument("output", type=Path)
    parser.add_argument("--cells", type=Path, help="the kit's Verilog cell models")
    parser.add_argument("--macro", type=Path, action="append", default=[], help="model of a macro")
    faults = parser.add_subparsers(dest="fault", required=True)
    swap = faults.add_parser("swap-si", help="swap SI of two flip-flops given as CHAIN:POSITION")
    swap.add_argument("places", nargs=2)
    tie = faults.add_parser("tie", help="tie a pin of the first cell of a kind to a constant")
    tie.add_argument("cell_prefix")
    tie.add_argument("pin")
    tie.add_argument("value", choices=["0", "1"])
    held = faults.add_parser("hold", help="the flip-flop behind an output port holds its value")
    held.add_argument("port")
    dropped = faults.add_parser("drop-line", help="drop the one line that holds TEXT")
    dropped.add_argument("text")
    replaced = faults.add_parser("replace-text", help="replace the one place that holds TEXT by NEW")
    replaced.add_argument("text")
    replaced.add_argument("new")
    args = parser.parse_args()

    try:
        if args.fault == "drop-line":
            result = drop_line(args.source, args.text)
        elif args.fault == "replace-text":
            result = replace_text(args.source, args.text, args.new)
        else:
            if args.cells is None:
                sys.exit("inject_fault: --cells is needed for a netlist")
            directions = directions_of_models(sorted(args.cells.glob("asap7sc7p5t_*_RVT_*.v")), args.macro)
            netlist = Netlist(args.source, directions)
            if args.fault == "swap-si":
                result = swap_si(netlist, args.places)
            elif args.fault == "tie":
                result = tie_pin(netlist, args.cell_prefix, args.pin, args.value)
            else:
                result = hold(netlist, args.port)
    except (ChainError, NetlistError, OSError, ValueError, IndexError) as error:
        sys.exit(f"inject_fault: {error}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(result)


if __name__ == "__main__":
    main()
