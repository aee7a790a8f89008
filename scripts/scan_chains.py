#!/usr/bin/env python3
"""Trace the scan chains of a placed or routed netlist from scan_out back to scan_in."""

import argparse
import re
import sys
from pathlib import Path

from gate_netlist import Netlist, NetlistError, directions_of_models

SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TRACE_LIMIT = 100000


class ChainError(Exception):
    pass


def trace_back(netlist, bit, through_gates=False):
    """Follow a net back through buffers and inverters; returns (driver, pin, inversions)."""
    inversions = 0
    for _ in range(TRACE_LIMIT):
        bit = netlist.source(bit)
        if bit.startswith("1'b"):
            return "<constant>", bit, inversions
        driver = netlist.driver.get(bit)
        if driver is None:
            return "<undriven>", bit, inversions
        instance, pin = driver
        if instance == "<port>":
            return instance, pin, inversions
        cell = netlist.instances[instance][0]
        if BUFFER.match(cell):
            bit = netlist.pin(instance, "A")
        elif INVERTER.match(cell):
            bit = netlist.pin(instance, "A")
            inversions += 1
        elif through_gates and CLOCK_GATE.match(cell):
            bit = netlist.pin(instance, "CLK")
        else:
            return instance, pin, inversions
        if bit is None:
            return "<undriven>", f"{instance}/A", inversions
    raise ChainError(f"no end in {TRACE_LIMIT} steps behind {bit}")


def clock_of(netlist, instance):
    driver, pin, inversions = trace_back(netlist, netlist.pin(instance, "CLK"), through_gates=True)
    if driver != "<port>":
        raise ChainError(f"clock of {instance} comes from {driver} {pin}, not a port")
    if inversions % 2:
        raise ChainError(f"clock of {instance} is inverted on its way from {pin}")
    return pin


def trace_chain(netlist, index):
    """Flip-flops of one chain in shift order, and the inversions from scan_in to scan_out."""
    flops = []
    seen = set()
    inversions = 0
    bit = f"scan_out[{index}]"
    while True:
        driver, pin, through = trace_back(netlist, bit)
        inversions += through
        if driver == "<port>":
            if pin != f"scan_in[{index}]":
                raise ChainError(f"chain {index} starts at port {pin}, not scan_in[{index}]")
            break
        if driver.startswith("<"):
            raise ChainError(f"chain {index} ends in a {driver[1:-1]} net {pin} "
                             f"behind {flops[-1] if flops else 'its output'}")
        cell = netlist.instances[driver][0]
        if not SCAN_FLOP.match(cell) or pin != "QN":
            raise ChainError(f"chain {index} passes pin {pin} of {driver} ({cell})")
        if driver in seen:
            raise ChainError(f"chain {index} loops at {driver}")
        seen.add(driver)
        flops.append(driver)
        inversions += 1
        bit = netlist.pin(driver, "SI")
        if bit is None:
            raise ChainError(f"SI of {driver} is not connected")
    flops.reverse()
    return flops, inversions % 2


def stitch_order(path):
    """Chains as the stitching step reported them."""
    chains = {}
    with open(path) as report:
        header = report.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            raise ChainError(f"{path}: unexpected header {header}")
        for line in report:
            chain, position, _, instance = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cells", type=Path, required=True, help="the kit's Verilog cell models")
    parser.add_argument("--macros", type=Path, nargs="+", required=True, help="models of the macros")
    parser.add_argument("--table", type=Path, required=True, help="chain table for the testbench")
    parser.add_argument("--stitch-report", type=Path, help="chains as reported by the stitching step")
    args = parser.parse_args()

    failures = []
    try:
        directions = directions_of_models(sorted(args.cells.glob("asap7sc7p5t_*_RVT_*.v")), args.macros)
        netlist = Netlist(args.netlist, directions)
    except (NetlistError, OSError) as error:
        sys.exit(f"scan_chains: FAIL: {error}")

    if "scan_out" not in netlist.ports or "scan_in" not in netlist.ports:
        sys.exit("scan_chains: FAIL: the netlist has no scan_in or scan_out port")
    count = len(netlist.ports["scan_out"][1])
    if len(netlist.ports["scan_in"][1]) != count:
        sys.exit("scan_chains: FAIL: scan_in and scan_out differ in width")

    # CHAINS
    rows = []
    chained = {}
    for index in range(count):
        try:
            flops, inversion = trace_chain(netlist, index)
            clocks = sorted({clock_of(netlist, flop) for flop in flops})
            if len(clocks) != 1:
                raise ChainError(f"chain {index} mixes the clocks {', '.join(clocks)}")
            for flop in flops:
                enable, pin, inversions = trace_back(netlist, netlist.pin(flop, "SE"))
                if enable != "<port>" or pin != "scan_en" or inversions % 2:
                    raise ChainError(f"SE of {flop} on chain {index} does not follow scan_en")
        except ChainError as error:
            failures.append(str(error))
            continue
        for flop in flops:
            if flop in chained:
                failures.append(f"{flop} is on chains {chained[flop][0]} and {index}")
            chained[flop] = (index, len(chained))
        rows.append((index, len(flops), inversion, clocks[0], flops))
        print(f"chain {index}: {len(flops)} flip-flops on {clocks[0]}, "
              f"output {'inverted' if inversion else 'true'}")

    # COVERAGE
    # A spare flip-flop of the change order is on no chain while nothing reads it, and it
    # counts only if its output is unloaded.
    sequential = [name for name, (cell, _) in netlist.instances.items() if SEQUENTIAL.match(cell)]
    spares = [name for name in sequential if name.startswith("spare_") and name not in chained
              and not any(netlist.loads.get(bit) for pin, bits in netlist.instances[name][1].items()
                          if pin.startswith("Q") for bit in bits)]
    outside = [name for name in sequential if name not in chained and name not in spares]
    print(f"sequential cells: {len(sequential)}, on chains: {len(chained)}, unused spares: {len(spares)}, "
          f"outside: {len(outside)}")
    for name in outside[:10]:
        failures.append(f"{name} ({netlist.instances[name][0]}) is on no chain")
    if len(outside) > 10:
        failures.append(f"{len(outside) - 10} more sequential cells are on no chain")

    # STITCHING REPORT
    if args.stitch_report:
        try:
            reported = stitch_order(args.stitch_report)
        except (ChainError, OSError, ValueError) as error:
            failures.append(f"stitching report: {error}")
            reported = {}
        for index, _, _, _, flops in rows:
            if reported.get(index) != flops:
                failures.append(f"chain {index} differs from the stitching report")
        if reported and len(reported) != count:
            failures.append(f"the stitching report has {len(reported)} chains, the netlist {count}")
        if reported:
            print(f"stitching report {args.stitch_report}: compared")

    args.table.parent.mkdir(parents=True, exist_ok=True)
    with open(args.table, "w") as table:
        table.write(f"# generated by scripts/scan_chains.py from {args.netlist}\n")
        table.write("# chain length inversion clock\n")
        for index, length, inversion, clock, _ in rows:
            table.write(f"{index} {length} {inversion} {clock}\n")

    for failure in failures:
        print(f"scan_chains: {failure}")
    if failures or len(rows) != count:
        sys.exit(f"scan_chains: FAIL: {len(failures)} faults in {args.netlist}")
    print(f"scan_chains: PASS: {count} chains holding all {len(chained)} flip-flops")


if __name__ == "__main__":
    main()
