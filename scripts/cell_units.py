from collections import Counter, defaultdict

# UNITS
UNITS = (
    ("u_grid", "grid generator", 0x8e44ad),
    ("u_quant", "quantizer", 0x8c564b),
    ("u_probe", "probe lanes", 0x1f77b4),
    ("u_refill", "window refill", 0xff7f0e),
    ("u_feat", "feature store", 0x2ca02c),
    ("u_agg", "aggregator", 0xd62728),
    ("u_pack", "packer", 0xbcbd22),
    ("u_ring", "ring node", 0xe377c2),
    ("u_cfg", "configuration sync", 0x17becf),
)
OTHER = ("other", "reset syncs, clock tree", 0x7f7f7f)
UNREACHED = ("unreached", "no unit found", 0xd0d0d0)
SPARE = ("spare", "spare cells", 0x000000)

# Nets wider than this (clocks, resets, scan enable, broadcasts) say nothing about where a
# cell belongs, so the unit search does not cross them.
FANOUT_LIMIT = 24


# UNIT OF EVERY CELL
# Synthesis flattens the design, so only registers and macros keep their unit in their names.
# The other cells (logic, and the buffers that the layout adds) take the unit of the nearest
# named cells through their nets, by a vote at each step outward.
def unit_of(name):
    if "." not in name:
        return None
    prefix = name.split(".", 1)[0]
    return prefix if prefix in (unit for unit, _, _ in UNITS) else OTHER[0]


def assign_units(cells, nets):
    units = {name: unit_of(name) for name in cells if unit_of(name)}
    named = len(units)
    units.update((name, OTHER[0]) for name in cells if name.startswith("clkbuf"))
    units.update((name, SPARE[0]) for name in cells if name.startswith("spare_"))

    nets_of = defaultdict(list)
    for members in nets.values():
        members = [name for name in members if name in cells]
        if len(members) <= FANOUT_LIMIT:
            for name in members:
                nets_of[name].append(members)

    order = {unit: index for index, (unit, _, _) in enumerate(UNITS + (OTHER, SPARE))}
    frontier = [name for name in units if units[name] not in (OTHER[0], SPARE[0])]
    steps = []
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for members in nets_of[name]:
                for other in members:
                    if other not in units:
                        votes[other][units[name]] += 1
        for other, counts in votes.items():
            units[other] = min(counts, key=lambda unit: (-counts[unit], order[unit]))
        frontier = list(votes)
        if frontier:
            steps.append(len(frontier))
    for name in cells:
        units.setdefault(name, UNREACHED[0])
    return units, named, steps
