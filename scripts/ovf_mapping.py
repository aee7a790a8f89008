#!/usr/bin/env python3
"""Overflow report on the grade's spare cells: a written mapping, checked by random simulation."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gate_netlist import Netlist
import eco_patch
from eco_patch import Design, PatchError, compare, directions_of, load_library, tcl_name

COUNT_BITS = 16
LOAD_COPIES = 4
READ_AO22_BITS = 8          # bits 0-7 read through AO22, bits 8-15 through NOR2 and XOR2
SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
KINDS = {"xor2": "XOR2", "nand2": "NAND2", "nor2": "NOR2", "and2": "AND2", "ao22": "AO22", "inv": "INV",
         "sdfh": "SDFH"}
PINS = {"xor2": ("A", "B"), "nand2": ("A", "B"), "nor2": ("A", "B"), "and2": ("A", "B"), "inv": ("A",),
        "ao22": ("A1", "A2", "B1", "B2"), "sdfh": ("D",)}
OUTPUT = {"sdfh": "QN"}
PATTERNS = 4096


def kind_of(master):
    return master.split("x")[0].lower()


# PLACES
def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_places(def_path, sizes):
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    places = {}
    units = 1000
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := component.match(line)):
                name, master = match.group(1).replace("\\", ""), match.group(2)
                width, height = sizes.get(master, (0.0, 0.0))
                places[name] = (master, int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    return places


# HOOKS IN THE START NETLIST
def register(design, name):
    found = [instance for instance in design.instances if instance.startswith(name + "$")]
    if len(found) != 1:
        raise PatchError(f"register {name}: {len(found)} instances")
    return found[0]


def output_net(design, instance):
    net = design.instances[instance][1].get("QN")
    if net is None:
        raise PatchError(f"{instance} has no QN net")
    return net


def hooks(design):
    """Nets of the start that the new logic reads, and the pins it rewires. A register's QN
    carries the complement of its RTL value."""
    nets = {}
    for index in range(COUNT_BITS):
        nets[f"proposals_n{index}"] = output_net(design, register(design, f"u_cfg.ring_status[{64 + index}]"))
        nets[f"overflows_n{index}"] = output_net(design, register(design, f"u_cfg.ring_status[{48 + index}]"))
    for index in range(7):
        nets[f"byte_n{index}"] = output_net(design, register(design, f"u_ring.byte_in[{index}]"))
    for index in range(3):
        nets[f"number_n{index}"] = output_net(design, register(design, f"u_ring.byte_number[{index}]"))
    nets["valid_n"] = output_net(design, register(design, "u_ring.byte_valid"))
    data = [register(design, f"u_ring.data[{index}]") for index in range(COUNT_BITS)]
    return nets, data


# PROPOSALS WRAP
# Synthesis used the saturation: the enable carries "not all ones", and bit 15 only sets
# (rst & carry & enable | rst & q15). The enable's all-ones term goes to a constant 1, the
# AO32's hold term to 0, and bit 15 becomes t ^ (rst & q15). The enable is an OA21 whose B
# input is the all-ones term, or an AO21 whose all-ones term is the A input whose cone reads
# bit 15 within four cells.
# The layout may have put buffers or pairs of inverters in front of the AO32.
def through_buffers(design, net):
    """The net behind buffers and pairs of inverters, and the cell that drives it."""
    inversions = 0
    while True:
        cell = design.driver.get(net, ("<port>",))[0]
        if cell == "<port>":
            break
        master = design.instances[cell][0]
        if re.match(r"^(BUF|HB)", master):
            net = design.instances[cell][1]["A"]
        elif re.match(r"^(INV|CKINV)", master):
            net = design.instances[cell][1]["A"]
            inversions += 1
        else:
            break
    if inversions % 2:
        return None, None
    return net, design.driver.get(net, ("<port>",))[0]


def reads_net(design, net, target, depth=4):
    """Whether the logic cone behind net reads target within depth cells, flip-flops ending it."""
    if net == target:
        return True
    cell = design.driver.get(net, ("<port>",))[0]
    if depth == 0 or cell == "<port>":
        return False
    master, pins = design.instances[cell]
    if master.startswith(("SDF", "DFF")):
        return False
    return any(reads_net(design, value, target, depth - 1) for pin, value in pins.items()
               if design.pin_direction(master, pin) != "output")


def wrap_hooks(design):
    top = register(design, "u_refill.proposals[15]")
    top_d = design.instances[top][1]["D"]
    top_qn = output_net(design, top)
    cell, pin = design.driver[top_d]
    master, pins = design.instances[cell]
    if not master.startswith("AO32"):
        raise PatchError(f"bit 15 of PROPOSALS is driven by {master}, not AO32")
    enables = []
    for p in ("A1", "A2", "A3"):
        net, driver = through_buffers(design, pins[p])
        if driver not in (None, "<port>") and design.instances[driver][0].startswith(("OA21", "AO21")):
            enables.append(driver)
    if len(enables) != 1:
        raise PatchError(f"bit 15 of PROPOSALS: {len(enables)} OA21 or AO21 enables")
    enable_cell = enables[0]
    enable_master, enable_pins = design.instances[enable_cell]
    if enable_master.startswith("OA21"):
        all_ones = "B"
    else:
        terms = [p for p in ("A1", "A2") if reads_net(design, enable_pins[p], top_qn)]
        if len(terms) != 1:
            raise PatchError(f"bit 15 of PROPOSALS: {len(terms)} inputs of {enable_cell} read bit 15")
        all_ones = terms[0]
    return {"top": top, "top_d": top_d, "and_or": cell, "rst": pins["B1"], "q15": pins["B2"],
            "enable": enable_cell, "all_ones_pin": all_ones}


# CIRCUIT
def circuit():
    """Gates as (name, kind, {pin: signal}, output signal). A signal is a hook name, a new net
    (ovf_*) or a constant."""
    gates = []

    def gate(name, kind, inputs, output):
        gates.append((name, kind, dict(zip(PINS[kind], inputs)), output))

    # registers: state = RTL value, QN = complement
    for index in range(COUNT_BITS):
        gate(f"last{index}", "sdfh", [f"ovf_last_d{index}"], f"ovf_last_n{index}")
    gate("parity", "sdfh", ["ovf_parity_d"], "ovf_parity_n")
    gate("parity_d", "inv", ["overflows_n0"], "ovf_parity_d")

    # load when bit 0 of OVERFLOWS moved: (~o0) ^ (~parity) = o0 ^ parity. One 1x copy drives
    # four bits, since eight far loads passed the slew limit at SS.
    for copy in range(LOAD_COPIES):
        gate(f"load{copy}", "xor2", ["overflows_n0", "ovf_parity_n"], f"ovf_load{copy}")

    # recirculating load: d = ~L ^ ~(load & (P ^ L)) = load ? P : L
    for index in range(COUNT_BITS):
        gate(f"diff{index}", "xor2", [f"proposals_n{index}", f"ovf_last_n{index}"], f"ovf_diff{index}")
        gate(f"keep{index}", "nand2", [f"ovf_load{index * LOAD_COPIES // COUNT_BITS}", f"ovf_diff{index}"], f"ovf_keep{index}")
        gate(f"next{index}", "xor2", [f"ovf_last_n{index}", f"ovf_keep{index}"], f"ovf_last_d{index}")

    # OVERFLOWS all zero
    for index in range(8):
        gate(f"zero2_{index}", "and2", [f"overflows_n{2 * index}", f"overflows_n{2 * index + 1}"], f"ovf_zero2_{index}")
    for index in range(4):
        gate(f"any4_{index}", "nand2", [f"ovf_zero2_{2 * index}", f"ovf_zero2_{2 * index + 1}"], f"ovf_any4_{index}")
    for index in range(2):
        gate(f"zero8_{index}", "nor2", [f"ovf_any4_{2 * index}", f"ovf_any4_{2 * index + 1}"], f"ovf_zero8_{index}")
    gate("zero", "and2", ["ovf_zero8_0", "ovf_zero8_1"], "ovf_zero")

    # address byte 0x16 with OVERFLOWS not zero: byte_in = 0010110, byte_number = 1, valid
    gate("dec_b42", "nor2", ["byte_n4", "byte_n2"], "ovf_dec_b42")
    gate("dec_b1v", "nor2", ["byte_n1", "valid_n"], "ovf_dec_b1v")
    gate("dec_b65", "and2", ["byte_n6", "byte_n5"], "ovf_dec_b65")
    gate("dec_b30", "and2", ["byte_n3", "byte_n0"], "ovf_dec_b30")
    gate("dec_n21", "and2", ["number_n2", "number_n1"], "ovf_dec_n21")
    gate("dec_n0z", "nor2", ["number_n0", "ovf_zero"], "ovf_dec_n0z")
    gate("dec_a", "nand2", ["ovf_dec_b42", "ovf_dec_b1v"], "ovf_dec_a")
    gate("dec_b", "nand2", ["ovf_dec_b65", "ovf_dec_b30"], "ovf_dec_b")
    gate("dec_ab", "nor2", ["ovf_dec_a", "ovf_dec_b"], "ovf_dec_ab")
    gate("dec_c", "and2", ["ovf_dec_n21", "ovf_dec_n0z"], "ovf_dec_c")
    gate("select", "and2", ["ovf_dec_ab", "ovf_dec_c"], "ovf_select")
    gate("select_n", "nand2", ["ovf_dec_ab", "ovf_dec_c"], "ovf_select_n")

    # read value: the data register's D takes the term, since its other read values are 0 there
    for index in range(COUNT_BITS):
        if index < READ_AO22_BITS:
            gate(f"last_true{index}", "inv", [f"ovf_last_n{index}"], f"ovf_last{index}")
            gate(f"read{index}", "ao22", [f"data_d{index}", f"data_d{index}", "ovf_select", f"ovf_last{index}"],
                 f"ovf_read{index}")
        else:
            gate(f"term{index}", "nor2", ["ovf_select_n", f"ovf_last_n{index}"], f"ovf_term{index}")
            gate(f"read{index}", "xor2", [f"data_d{index}", f"ovf_term{index}"], f"ovf_read{index}")

    # PROPOSALS wrap
    gate("high", "inv", ["low"], "ovf_high")
    gate("count_keep", "and2", ["wrap_rst", "wrap_q15"], "ovf_count_keep")
    gate("count15", "xor2", ["wrap_t15", "ovf_count_keep"], "ovf_count15")
    return gates


# SPARES
def spare_inventory(design, places):
    spares = {}
    for name, (master, connections) in design.instances.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        if name not in places:
            raise PatchError(f"spare {name} has no place")
        clock = ""
        if "CLK" in connections:
            source = design.clock_source(connections["CLK"])
            clock = source[1] if source and source[0] == "port" else str(source)
        inputs = {pin: net for pin, net in connections.items() if design.pin_direction(master, pin) == "input"}
        free = all(net.startswith("spare_") for pin, net in inputs.items() if pin != "CLK") and \
            not any(net for pin, net in connections.items() if design.pin_direction(master, pin) == "output")
        spares[name] = {"group": match.group(1), "kind": kind_of(master), "master": master,
                        "place": places[name][1:], "clock": clock, "free": free, "inputs": inputs}
    return spares


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def assign(gates, spares, fixed_pins):
    """Spare for each gate, greedy from the gates with the most fixed pins, then improved by
    swaps within a kind. fixed_pins: signal -> places of its pins in the start."""
    by_kind = defaultdict(list)
    for name, spare in spares.items():
        if spare["free"] and (spare["kind"] != "sdfh" or spare["clock"] == "ring_clk"):
            by_kind[spare["kind"]].append(name)
    needed = Counter(kind for _, kind, _, _ in gates)
    for kind, count in needed.items():
        if count > len(by_kind[kind]):
            raise PatchError(f"{count} {kind} needed, {len(by_kind[kind])} free spares")

    signals = defaultdict(list)          # signal -> gates on it
    for gate in gates:
        name, kind, inputs, output = gate
        for signal in list(inputs.values()) + [output]:
            signals[signal].append(name)
    choice = {}

    def net_cost(signal):
        points = list(fixed_pins.get(signal, []))
        points += [spares[choice[name]]["place"] for name in signals[signal] if name in choice]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def gate_cost(name):
        _, _, inputs, output = gates_by_name[name]
        return sum(net_cost(signal) for signal in set(inputs.values()) | {output})

    gates_by_name = {gate[0]: gate for gate in gates}
    order = sorted(gates, key=lambda gate: -sum(len(fixed_pins.get(s, [])) for s in list(gate[2].values()) + [gate[3]]))
    for name, kind, inputs, output in order:
        best = None
        for spare in by_kind[kind]:
            if spare in choice.values():
                continue
            choice[name] = spare
            cost = gate_cost(name)
            if best is None or cost < best[0]:
                best = (cost, spare)
        choice[name] = best[1]

    for _ in range(6):
        improved = 0
        for name, kind, _, _ in gates:
            for spare in by_kind[kind]:
                current = choice[name]
                if spare == current:
                    continue
                other = next((g for g, s in choice.items() if s == spare), None)
                before = gate_cost(name) + (gate_cost(other) if other else 0)
                choice[name] = spare
                if other:
                    choice[other] = current
                after = gate_cost(name) + (gate_cost(other) if other else 0)
                if after < before - 1e-6:
                    improved += 1
                else:
                    choice[name] = current
                    if other:
                        choice[other] = spare
        if not improved:
            break
    return choice, net_cost


# EDITS
def build_edits(design, gates, choice, spares, nets, data, wrap):
    """Rewired pins (instance, pin, net) and new nets, in the order the stage applies them."""
    low = spares[choice["high"]]["inputs"]["A"]
    signal_net = dict(nets)
    signal_net["low"] = low
    signal_net["wrap_rst"] = wrap["rst"]
    signal_net["wrap_q15"] = wrap["q15"]
    signal_net["wrap_t15"] = wrap["top_d"]
    for index, register_name in enumerate(data):
        signal_net[f"data_d{index}"] = design.instances[register_name][1]["D"]
    new_nets = []
    for _, _, inputs, output in gates:
        if output.startswith("ovf_"):
            new_nets.append(output)
            signal_net[output] = output
    rewired = []
    for name, kind, inputs, output in gates:
        spare = choice[name]
        for pin, signal in inputs.items():
            if signal not in signal_net:
                raise PatchError(f"gate {name}: no net for {signal}")
            rewired.append((spare, pin, signal_net[signal]))
        rewired.append((spare, OUTPUT.get(kind, "Y"), signal_net[output]))
    for index, register_name in enumerate(data):
        rewired.append((register_name, "D", f"ovf_read{index}"))
    rewired.append((wrap["top"], "D", "ovf_count15"))
    rewired.append((wrap["and_or"], "B1", low))
    rewired.append((wrap["enable"], wrap["all_ones_pin"], "ovf_high"))
    return new_nets, rewired


def edited(design, new_nets, rewired, names=None):
    copy = Design.__new__(Design)
    copy.cells = design.cells
    copy.ports = design.ports
    copy.buses = design.buses
    copy.instances = {name: [master, dict(connections)] for name, (master, connections) in design.instances.items()}
    for instance, pin, net in rewired:
        copy.instances[instance][1][pin] = net
    for old, new in (names or {}).items():
        copy.instances[new] = copy.instances.pop(old)
    copy.index()
    return copy


def write_tcl(path, design, new_nets, rewired, spares):
    lines = ["set block [ord::get_db_block]", "set eco_added {}", "set eco_removed {}", "", "# SPARE CELLS"]
    lines += [f"[$block findInst {tcl_name(name, design)}] setDoNotTouch 0" for name in spares]
    lines += ["", "# NEW NETS"]
    lines += [f"odb::dbNet_create $block {tcl_name(net, design)}" for net in new_nets]
    lines += ["", "# REWIRED PINS"]
    for instance, pin, net in rewired:
        lines.append(f"set iterm [[$block findInst {tcl_name(instance, design)}] findITerm {{{pin}}}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_name(net, design)}]")
    path.write_text("\n".join(lines) + "\n")


# CHECK BY SIMULATION
# The candidate netlist, with the new registers under their synthesized names, must give every
# register, clock gate, macro pin and output the next state of the synthesized patched RTL.
# Uniform patterns seldom read 0x16, and never with OVERFLOWS at zero or PROPOSALS at 0xFFFF,
# so a second pass holds those registers: the ring reads 0x16 in every pattern, OVERFLOWS is zero
# in half of them, and PROPOSALS is all ones with a retirement in a quarter.
def directed(changed, seed):
    mask = (1 << eco_patch.PATTERNS) - 1
    half = (1 << (eco_patch.PATTERNS // 2)) - 1
    quarter = (1 << (eco_patch.PATTERNS // 4)) - 1
    held = {}
    for index in range(7):
        held[f"u_ring.byte_in[{index}]"] = mask if (0x16 >> index) & 1 else 0
    held["u_ring.byte_number[0]"] = mask
    held["u_ring.byte_number[1]"] = 0
    held["u_ring.byte_number[2]"] = 0
    held["u_ring.byte_valid"] = mask
    for index in range(COUNT_BITS):
        held[f"u_cfg.ring_status[{48 + index}]"] = ("clear", half)
        held[f"u_refill.proposals[{index}]"] = ("set", quarter)
    held["u_agg.proposal_retired"] = ("set", quarter)
    held["u_core_reset_sync.q"] = ("set", quarter)
    keys = {}
    for name in changed.registers():
        rtl_name = name.split("$")[0]
        if rtl_name in held:
            keys[f"{name}/QN"] = held[rtl_name]
    if len(keys) != len(held):
        raise PatchError(f"directed check: {len(held) - len(keys)} held registers not found")
    return keys


def check(changed, candidate, seeds):
    original = eco_patch.pattern
    for seed in seeds:
        for held in ({}, directed(changed, seed)):

            def pattern(seed, key, width, held=held):
                value = original(seed, key, width)
                if key not in held:
                    return value
                if isinstance(held[key], int):
                    return held[key]
                action, bits = held[key]
                return value | bits if action == "set" else value & ~bits

            eco_patch.pattern = pattern
            try:
                missing, differing = compare(changed, candidate, seed)
            finally:
                eco_patch.pattern = original
            if missing or differing:
                for key in (missing + differing)[:20]:
                    print(f"ovf_mapping: {'missing' if key in missing else 'differs'}"
                          f"{' (directed)' if held else ''}: {key[0]} {key[1]}")
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="final netlist of the start")
    parser.add_argument("--start-def", type=Path, required=True, help="final DEF of the start")
    parser.add_argument("--changed", type=Path, help="synthesized netlist of the patched RTL, for the check")
    parser.add_argument("--lib", type=Path, nargs="+", required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--tcl", type=Path, help="edits to write, as database commands")
    parser.add_argument("--report", type=Path, help="inventory, count and assignment")
    parser.add_argument("--taken", type=Path, help="names of the spares taken, one a line")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        cells = load_library(args.lib)
        directions = directions_of(cells)
        design = Design(Netlist(args.start, directions), cells)
        places = read_places(args.start_def, cell_sizes(args.lef))
        spares = spare_inventory(design, places)
        nets, data = hooks(design)
        wrap = wrap_hooks(design)
        gates = circuit()

        def place_of(instance):
            if instance not in places:
                raise PatchError(f"{instance} has no place")
            return places[instance][1:]

        fixed = defaultdict(list)
        for signal, net in nets.items():
            driver = design.driver[net][0]
            fixed[signal].append(place_of(driver))
            fixed[signal] += [place_of(instance) for instance, _ in design.loads.get(net, [])]
        for index, register_name in enumerate(data):
            net = design.instances[register_name][1]["D"]
            fixed[f"data_d{index}"].append(place_of(design.driver[net][0]))
            fixed[f"ovf_read{index}"].append(place_of(register_name))
        fixed["wrap_rst"] += [place_of(design.driver[wrap["rst"]][0])] + \
            [place_of(instance) for instance, _ in design.loads[wrap["rst"]]]
        fixed["wrap_q15"] += [place_of(design.driver[wrap["q15"]][0])] + \
            [place_of(instance) for instance, _ in design.loads[wrap["q15"]]]
        fixed["wrap_t15"].append(place_of(wrap["and_or"]))
        fixed["ovf_count15"].append(place_of(wrap["top"]))
        fixed["ovf_high"].append(place_of(wrap["enable"]))

        choice, net_cost = assign(gates, spares, fixed)
        new_nets, rewired = build_edits(design, gates, choice, spares, nets, data, wrap)

        lines = []
        free = Counter((s["kind"], s["clock"]) for s in spares.values() if s["free"])
        used = Counter((spares[choice[name]]["kind"], spares[choice[name]]["clock"]) for name, *_ in gates)
        lines.append("spare inventory (free) and use by this mapping")
        for kind, clock in sorted(free):
            lines.append(f"  {kind:6s} {clock or '-':9s} {free[(kind, clock)]:4d} free {used.get((kind, clock), 0):4d} used")
        groups = defaultdict(Counter)
        for spare in spares.values():
            groups[spare["group"]][spare["kind"]] += 1
        lines.append("spare groups")
        for group, counts in sorted(groups.items()):
            members = [s for s in spares.values() if s["group"] == group]
            x = sum(s["place"][0] for s in members) / len(members)
            y = sum(s["place"][1] for s in members) / len(members)
            lines.append(f"  {group:7s} at ({x:6.1f}, {y:6.1f}) um: " +
                         ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
        lines.append("gates")
        for name, kind, inputs, output in gates:
            spare = spares[choice[name]]
            lines.append(f"  {name:12s} {kind:5s} {choice[name]:28s} ({spare['place'][0]:6.1f}, {spare['place'][1]:6.1f})")
        lines.append("new and changed nets: length as half perimeter of the pins (um)")
        signals = sorted({s for _, _, i, o in gates for s in list(i.values()) + [o]})
        total = 0.0
        for signal in signals:
            length = net_cost(signal)
            total += length
            lines.append(f"  {signal:18s} {length:7.1f}")
        lines.append(f"total half perimeter {total:.0f} um over {len(signals)} nets")
        lines.append(f"gates: {len(gates)}, new nets: {len(new_nets)}, rewired pins: {len(rewired)}")

        if args.changed:
            changed = Design(Netlist(args.changed, directions), cells)
            names = {choice[f"last{index}"]: register(changed, f"u_ring.overflow_last[{index}]")
                     for index in range(COUNT_BITS)}
            names[choice["parity"]] = register(changed, "u_ring.overflow_parity")
            # a register whose synthesized kind changed keeps its RTL name before the '$'
            start_registers = {name.split("$")[0]: name for name in design.registers()}
            for name in changed.registers():
                rtl_name = name.split("$")[0]
                if name not in design.instances and rtl_name in start_registers:
                    names[start_registers[rtl_name]] = name
            candidate = edited(design, new_nets, rewired, names)
            passed = check(changed, candidate, (args.seed, args.seed + 1))
            lines.append(f"check against {args.changed}: {'PASS' if passed else 'FAIL'}")
            if not passed:
                print("\n".join(lines))
                print("ovf_mapping: FAIL: the mapped netlist differs from the synthesized patched RTL")
                return 1
        if args.tcl:
            write_tcl(args.tcl, design, new_nets, rewired, sorted(choice.values()))
        if args.taken:
            args.taken.write_text("\n".join(sorted(choice.values())) + "\n")
        text = "\n".join(lines) + "\n"
        if args.report:
            args.report.write_text(text)
        print(text, end="")
        return 0
    except PatchError as error:
        print(f"ovf_mapping: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
