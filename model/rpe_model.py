#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# SIZES
KEY_LIMIT = 1 << 24
WINDOW_SLOTS = 1024
BUCKETS = 1024
CHAIN_BUCKETS = 4
GROUP_VOXELS = 8
ROW_CAP = 16
POINTS = 216
CHANNELS = 32
COUNTER_MAX = 0xFFFF

# BENCH MEMORY MAP
KEY_ARRAY_ADDRESS = 0x01_0000_0000
FEATURE_ARRAY_ADDRESS = 0x02_0000_0000

# REGISTERS
CONTROL = 0x00
GRID_X = 0x01
GRID_Y = 0x02
GRID_Z = 0x03
KEY_BASE = 0x04
FEATURE_BASE = 0x05
LENGTH = 0x06
SHIFT = 0x07
WEIGHTS0 = 0x08
SALT_RESERVED = 0x0C
STATUS = 0x10
PROPOSALS = 0x11
OVERFLOWS = 0x12
DROPS = 0x13
AXI_ERRORS = 0x14
BAD_KEYS = 0x15
COUNTERS = (PROPOSALS, OVERFLOWS, DROPS, AXI_ERRORS, BAD_KEYS)

REGISTER_RESET = {
    GRID_X: 176, GRID_Y: 200, GRID_Z: 10,
    KEY_BASE: 0, FEATURE_BASE: 0, LENGTH: 0, SHIFT: 0,
    **{WEIGHTS0 + index: 0 for index in range(4)},
}
REGISTER_MASK = {
    GRID_X: 0x7FF, GRID_Y: 0x7FF, GRID_Z: 0x7F,
    KEY_BASE: 0xFFFF_FFFF, FEATURE_BASE: 0xFFFF_FFFF, LENGTH: 0xFF_FFFF, SHIFT: 0xF,
    **{WEIGHTS0 + index: 0xFFFF_FFFF for index in range(4)},
}


class TimingDependent(Exception):
    """The specification's rules leave this outcome to timing, so no case may rely on it."""


class OutsideMemory(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# CORDIC
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20)


def cordic(yaw):
    """Cosine and sine of the yaw, 14 fraction bits."""
    quadrant = (yaw >> 13) & 3
    z = (yaw & 0x1FFF) << 5
    x, y = 9949, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
    return ((x, y), (-y, x), (-x, -y), (y, -x))[quadrant]


# PROPOSAL WORD
@dataclass(frozen=True)
class Proposal:
    cx: int       # 2^-12 voxel
    cy: int       # 2^-12 voxel
    cz: int       # 2^-8 voxel
    length: int   # 2^-8 voxel
    width: int
    height: int
    yaw: int      # 2 pi / 32768
    op: int       # 0 max, 1 weighted sum

    @classmethod
    def decode(cls, word):
        return cls(
            cx=signed(word, 24),
            cy=signed(word >> 24, 24),
            cz=signed(word >> 48, 16),
            length=(word >> 64) & 0xFFFF,
            width=(word >> 80) & 0xFFFF,
            height=(word >> 96) & 0xFFFF,
            yaw=(word >> 112) & 0x7FFF,
            op=(word >> 127) & 1,
        )

    def encode(self):
        word = self.cx & 0xFF_FFFF
        word |= (self.cy & 0xFF_FFFF) << 24
        word |= (self.cz & 0xFFFF) << 48
        word |= (self.length & 0xFFFF) << 64
        word |= (self.width & 0xFFFF) << 80
        word |= (self.height & 0xFFFF) << 96
        word |= (self.yaw & 0x7FFF) << 112
        word |= (self.op & 1) << 127
        return word


@dataclass(frozen=True)
class Grid:
    x: int
    y: int
    z: int

    def inside(self, vx, vy, vz):
        return 0 <= vx < self.x and 0 <= vy < self.y and 0 <= vz < self.z

    def index(self, vx, vy, vz):
        return ((vx * self.y + vy) * self.z + vz) % KEY_LIMIT

    def voxel(self, index):
        return index // (self.y * self.z), index // self.z % self.y, index % self.z


# GRID POINTS
def step_terms(proposal):
    cos, sin = cordic(proposal.yaw)
    scaled_length = (proposal.length * 5461) >> 8
    scaled_width = (proposal.width * 5461) >> 8
    scaled_height = (proposal.height * 5461) >> 8
    a = (scaled_length * cos) >> 18
    b = (scaled_length * sin) >> 18
    c = (scaled_width * sin) >> 18
    d = (scaled_width * cos) >> 18
    e = scaled_height >> 4
    return a, b, c, d, e


def grid_points(proposal):
    """Point positions in 2^-12 voxel, point p = 36 i + 6 j + k."""
    a, b, c, d, e = step_terms(proposal)
    points = []
    for i in range(6):
        for j in range(6):
            for k in range(6):
                x = proposal.cx + (2 * i - 5) * a - (2 * j - 5) * c
                y = proposal.cy + (2 * i - 5) * b + (2 * j - 5) * d
                z = (proposal.cz << 4) + (2 * k - 5) * e
                points.append((x, y, z))
    return points


@dataclass(frozen=True)
class Neighbour:
    n: int
    voxel: tuple
    index: int
    weight_index: int


def neighbour_voxels(point):
    """All 27 neighbours of a point, in or out of the grid, as (n, voxel, offset) in ascending n."""
    x, y, z = point
    found = []
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for dz in (-1, 0, 1):
                voxel = ((x >> 12) + dx, (y >> 12) + dy, (z >> 12) + dz)
                found.append((9 * (dx + 1) + 3 * (dy + 1) + dz + 1, voxel, (dx, dy, dz)))
    return found


def neighbours(point, grid):
    """In-grid neighbours of a point in ascending n."""
    fraction = [(part >> 8) & 15 for part in point]
    found = []
    for n, voxel, offset in neighbour_voxels(point):
        if not grid.inside(*voxel):
            continue
        distance = sum((16 * delta + 8 - part) ** 2 for delta, part in zip(offset, fraction))
        found.append(Neighbour(n=n, voxel=voxel, index=grid.index(*voxel),
                               weight_index=min(15, distance >> 6)))
    return found


def index_range(proposal, grid):
    a, b, c, d, e = step_terms(proposal)

    def axis(centre, first, second, size):
        spread = 5 * abs(first) + 5 * abs(second)
        low = ((centre - spread) >> 12) - 1
        high = ((centre + spread) >> 12) + 1
        return min(max(low, 0), size - 1), min(max(high, 0), size - 1)

    x_lo, x_hi = axis(proposal.cx, a, c, grid.x)
    y_lo, y_hi = axis(proposal.cy, b, d, grid.y)
    z_lo, z_hi = axis(proposal.cz << 4, e, 0, grid.z)
    lo = (x_lo * grid.y + y_lo) * grid.z + z_lo
    hi = (x_hi * grid.y + y_hi) * grid.z + z_hi
    return lo, hi


# POOLING
def pool_point(rows, op, weights, shift):
    """Pooled word of one point from its kept rows (weight index, 32-byte row) in ascending n."""
    accumulators = [0] * CHANNELS
    for count, (weight_index, row) in enumerate(rows):
        features = [signed(byte, 8) for byte in row]
        if op == 0:
            if count == 0:
                accumulators = features
            else:
                accumulators = [max(acc, f) for acc, f in zip(accumulators, features)]
        else:
            weight = weights[weight_index]
            if count == 0:
                accumulators = [weight * f for f in features]
            else:
                accumulators = [sat(acc + weight * f, 16) for acc, f in zip(accumulators, features)]
    word = 0
    for channel, acc in enumerate(accumulators):
        word |= (sat(acc >> shift, 8) & 0xFF) << (8 * channel)
    return word


# HASH TABLE
def home_bucket(key):
    return (key & 0x3FF) ^ ((key >> 10) & 0x3FF) ^ (((key >> 20) & 0xF) << 6)


class HashTable:
    def __init__(self):
        self.slots = [[None, None] for _ in range(BUCKETS)]   # (key, window slot)
        self.displaced = [0] * BUCKETS
        self.back = [None] * WINDOW_SLOTS                     # (bucket, slot)

    def chain(self, key):
        home = home_bucket(key)
        return [(home + offset) % BUCKETS for offset in range(CHAIN_BUCKETS)]

    def chain_full(self, key):
        return all(entry is not None for bucket in self.chain(key) for entry in self.slots[bucket])

    def insert(self, key, window_slot):
        """Insert into the first empty slot of the chain, returns the bucket offset from home."""
        for offset, bucket in enumerate(self.chain(key)):
            for position in (0, 1):
                if self.slots[bucket][position] is None:
                    self.slots[bucket][position] = (key, window_slot)
                    if offset:
                        self.displaced[home_bucket(key)] += 1
                    self.back[window_slot] = (bucket, position)
                    return offset
        raise AssertionError(f"insert of key {key:#x} into a full chain")

    def evict(self, window_slot):
        bucket, position = self.back[window_slot]
        key, _ = self.slots[bucket][position]
        self.slots[bucket][position] = None
        if bucket != home_bucket(key):
            self.displaced[home_bucket(key)] -= 1
        self.back[window_slot] = None

    def probe(self, key):
        """Window slot of the key or None, and the number of buckets read."""
        for offset, bucket in enumerate(self.chain(key)):
            for entry in self.slots[bucket]:
                if entry is not None and entry[0] == key:
                    return entry[1], offset + 1
            if offset == 0 and self.displaced[bucket] == 0:
                return None, 1
        return None, CHAIN_BUCKETS


# MEMORY AND TABLE
class MemoryImage:
    def __init__(self, keys, rows):
        self.keys = list(keys)
        self.rows = list(rows)

    def key_word(self, address):
        entry, rest = divmod(address - KEY_ARRAY_ADDRESS, 4)
        if rest or not 0 <= entry < len(self.keys):
            raise OutsideMemory(f"key read at {address:#x}")
        return self.keys[entry]

    def row(self, address):
        entry, rest = divmod(address - FEATURE_ARRAY_ADDRESS, 32)
        if rest or not 0 <= entry < len(self.rows):
            raise OutsideMemory(f"feature read at {address:#x}")
        return self.rows[entry]


VALID, BAD_KEY, KEY_ERROR, FEATURE_ERROR = "valid", "bad key", "key beat error", "feature beat error"


class Table:
    def __init__(self, memory, config, error_beats):
        self.memory = memory
        self.length = config.length
        self.key_address = config.key_base << 8
        self.feature_address = config.feature_base << 8
        self.error_beats = error_beats
        if self.length:
            groups = -(-self.length // GROUP_VOXELS)
            memory.key_word(self.key_address)
            memory.key_word(self.key_address + 32 * groups - 4)
            memory.row(self.feature_address)
            memory.row(self.feature_address + 32 * (self.length - 1))

    def key(self, voxel):
        return self.memory.key_word(self.key_address + 4 * voxel)

    def row(self, voxel):
        return self.memory.row(self.feature_address + 32 * voxel)

    def key_beat(self, voxel):
        return self.key_address + 32 * (voxel // GROUP_VOXELS)

    def feature_beat(self, voxel):
        return self.feature_address + 32 * voxel

    def classify(self, voxel):
        key_failed = self.key_beat(voxel) in self.error_beats
        feature_failed = self.feature_beat(voxel) in self.error_beats
        key = self.key(voxel)
        if (key_failed or key >= KEY_LIMIT) and feature_failed:
            raise TimingDependent(f"voxel {voxel} has a failed feature beat behind a bad or failed key")
        if key_failed:
            return KEY_ERROR, None
        if key >= KEY_LIMIT:
            return BAD_KEY, None
        if feature_failed:
            return FEATURE_ERROR, key
        return VALID, key

    def irregular_from(self, voxel):
        """Table voxels from this one on that would count in AXI_ERRORS or BAD_KEYS."""
        return [v for v in range(voxel, self.length) if self.classify(v)[0] is not VALID]


# WINDOW
class Counters:
    def __init__(self):
        self.values = dict.fromkeys(COUNTERS, 0)

    def count(self, address):
        self.values[address] = min(COUNTER_MAX, self.values[address] + 1)


@dataclass
class PointTrace:
    hits: list = field(default_factory=list)       # (n, key, buckets read) of every occupied neighbour
    rows: list = field(default_factory=list)       # the kept ones


@dataclass
class ProposalResult:
    words: list
    lo: int
    hi: int
    overflow: bool
    dropped: int          # drops during this proposal's refill
    inserted: int         # keys inserted into this window up to the proposal's start
    present: frozenset    # keys in the window at the start
    counts: tuple         # displaced count of every bucket at the start
    points: list


class Window:
    """Window slots, hash banks and refill position of one table, from voxel 0 on."""

    def __init__(self, table, counters):
        self.table = table
        self.counters = counters
        self.hash = HashTable()
        self.next = 0
        self.oldest = 0
        self.dropped = set()
        self.key_slot = {}
        self.slot_voxel = [None] * WINDOW_SLOTS
        self.displaced_inserts = 0
        self.inserted = 0
        self.last_key = None      # last key read, so a key above hi may already be known
        self.drop_log = []
        self.full_chain_log = []  # keys that found their chain full
        self.stale = False

    def full(self):
        return self.next - self.oldest == WINDOW_SLOTS

    def evictable(self, limit):
        return limit is not None and self.oldest < self.next and self.table.key(self.oldest) < limit

    def _release_dropped(self):
        while self.oldest < self.next and self.oldest in self.dropped:
            self.dropped.discard(self.oldest)
            self.oldest += 1

    def _evict_oldest(self, limit):
        if not self.evictable(limit):
            return False
        voxel = self.oldest
        slot = voxel % WINDOW_SLOTS
        self.hash.evict(slot)
        del self.key_slot[self.table.key(voxel)]
        self.slot_voxel[slot] = None
        self.oldest += 1
        self._release_dropped()
        return True

    def _drop(self, voxel):
        self.dropped.add(voxel)
        self.next += 1
        self._release_dropped()

    def _take(self, limit, may_drop):
        """Insert or drop the next table voxel, False if the insert has to wait."""
        voxel = self.next
        kind, key = self.table.classify(voxel)
        if kind is KEY_ERROR:
            if voxel % GROUP_VOXELS == 0:
                self.counters.count(AXI_ERRORS)
            self._drop(voxel)
            return True
        if kind is BAD_KEY:
            self.counters.count(BAD_KEYS)
            self._drop(voxel)
            return True
        self.last_key = key
        if kind is FEATURE_ERROR:
            self.counters.count(AXI_ERRORS)
            self._drop(voxel)
            return True

        if self.hash.chain_full(key):
            self.full_chain_log.append(key)
        while self.hash.chain_full(key):
            if self._evict_oldest(limit):
                continue
            if not may_drop:
                return False
            self.counters.count(DROPS)
            self.drop_log.append(key)
            self._drop(voxel)
            return True

        slot = voxel % WINDOW_SLOTS
        if self.hash.insert(key, slot):
            self.displaced_inserts += 1
        self.key_slot[key] = slot
        self.slot_voxel[slot] = voxel
        self.inserted += 1
        self.next += 1
        return True

    def prepare(self, lo, hi):
        """Refill for the oldest waiting proposal with nothing in flight, True on overflow.

        L is the proposal's own lo here. A chain-full insert within [lo, hi] that cannot evict
        is dropped, and a full window whose oldest voxel is at or above lo is an overflow.
        """
        if self.stale:
            raise TimingDependent("memory was swapped without a restart")
        while self.next < self.table.length:
            kind, key = self.table.classify(self.next)
            if kind is VALID and key > hi:
                known = self.last_key is not None and self.last_key > hi
                if self.full() and not self.evictable(lo) and not known:
                    raise TimingDependent(
                        f"window fills exactly at the end of range [{lo}, {hi}], "
                        "so overflow or a normal start depends on the key read-ahead")
                return False
            if self.full():
                if not self._evict_oldest(lo):
                    if kind is not VALID:
                        raise TimingDependent(f"window full at a {kind} after range [{lo}, {hi}]")
                    return True
            self._take(lo, may_drop=True)
        return False

    def settle(self):
        """Reads that happen with no proposal at all: free slots only, no eviction, no drop."""
        if self.stale:
            raise TimingDependent("memory was swapped without a restart")
        while self.next < self.table.length and not self.full():
            if not self._take(None, may_drop=False):
                break

    def pool(self, proposal, grid, weights, shift):
        words = []
        traces = []
        for number, point in enumerate(grid_points(proposal)):
            trace = PointTrace()
            rows = []
            for neighbour in neighbours(point, grid):
                slot, buckets = self.hash.probe(neighbour.index)
                expected_slot = self.key_slot.get(neighbour.index)
                if slot != expected_slot:
                    raise AssertionError(f"probe of {neighbour.index:#x} disagrees with the window")
                if slot is None:
                    continue
                hit = (neighbour.n, neighbour.index, buckets)
                trace.hits.append(hit)
                if len(rows) < ROW_CAP:
                    rows.append((neighbour.weight_index, self.table.row(self.slot_voxel[slot])))
                    trace.rows.append(hit)
            last = int(number == POINTS - 1)
            words.append((last << 256) | pool_point(rows, proposal.op, weights, shift))
            traces.append(trace)
        return words, traces


# CONFIGURATION AND SESSION
@dataclass(frozen=True)
class Config:
    grid: Grid
    key_base: int
    feature_base: int
    length: int
    shift: int
    weights: tuple

    @classmethod
    def from_registers(cls, registers):
        weights = tuple((registers[WEIGHTS0 + index // 4] >> (8 * (index % 4))) & 0xFF
                        for index in range(16))
        return cls(grid=Grid(registers[GRID_X], registers[GRID_Y], registers[GRID_Z]),
                   key_base=registers[KEY_BASE],
                   feature_base=registers[FEATURE_BASE],
                   length=registers[LENGTH],
                   shift=registers[SHIFT],
                   weights=weights)

    def table_fields(self):
        return self.grid, self.key_base, self.feature_base, self.length


class Session:
    """The block as the testbench script drives it, at the level of whole proposals."""

    def __init__(self, memory):
        self.memory = memory
        self.registers = dict(REGISTER_RESET)
        self.error_beats = set()
        self.results = []
        self.reset_core()

    # Core reset and window restart
    def reset_core(self):
        self.counters = Counters()
        self.config = Config.from_registers(self.registers)
        self._restart_window()

    def _restart_window(self):
        self.window = Window(Table(self.memory, self.config, self.error_beats), self.counters)
        self.last_lo = None

    def reset_ring(self):
        self.registers = dict(REGISTER_RESET)

    # Ring access
    def write(self, address, data):
        if address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]
        elif address == CONTROL:
            raise ValueError("CONTROL is written through update or restart")

    def read(self, address):
        if address in REGISTER_MASK:
            return self.registers[address]
        if address == STATUS:
            return 1        # ready and no update pending, as after a drain
        if address in COUNTERS:
            self.window.settle()
            late = self.window.table.irregular_from(self.window.next)
            if late:
                raise TimingDependent(
                    f"voxels {late[:4]} may or may not have been read when the counters are read")
            return self.counters.values[address]
        return 0

    def update(self, restart=False):
        new = Config.from_registers(self.registers)
        changed = new.table_fields() != self.config.table_fields()
        self.config = new
        if restart or changed:
            self._restart_window()

    # Memory model
    def swap_memory(self, memory):
        self.memory = memory
        self.window.stale = True

    def error_key(self, group):
        self._error((self.registers[KEY_BASE] << 8) + 32 * group)

    def error_feature(self, voxel):
        self._error((self.registers[FEATURE_BASE] << 8) + 32 * voxel)

    def _error(self, address):
        if self.window.table.length:
            raise TimingDependent("an error beat set while the table is being read")
        self.error_beats.add(address)

    # Proposals
    def send(self, word):
        proposal = Proposal.decode(word)
        config = self.config
        lo, hi = index_range(proposal, config.grid)
        if self.last_lo is not None and lo < self.last_lo:
            raise TimingDependent(f"proposal {len(self.results)} breaks the lo order")
        self.last_lo = lo
        drops_before = self.counters.values[DROPS]
        overflow = self.window.prepare(lo, hi)
        if overflow:
            self.counters.count(OVERFLOWS)
        words, traces = self.window.pool(proposal, config.grid, config.weights, config.shift)
        self.counters.count(PROPOSALS)
        result = ProposalResult(words=words, lo=lo, hi=hi, overflow=overflow,
                                dropped=self.counters.values[DROPS] - drops_before,
                                inserted=self.window.inserted,
                                present=frozenset(self.window.key_slot),
                                counts=tuple(self.window.hash.displaced),
                                points=traces)
        self.results.append(result)
        return result


# CASE FILES
def read_hex(path):
    lines = [line.split("//")[0].strip() for line in Path(path).read_text().splitlines()]
    lines = [line for line in lines if line]
    count = int(lines[0], 16)
    values = [int(line, 16) for line in lines[1:]]
    if len(values) != count:
        raise ValueError(f"{path}: count line says {count}, file holds {len(values)}")
    return values


def read_memory(case, suffix=""):
    keys = read_hex(case / f"keys{suffix}.hex")
    rows = [value.to_bytes(32, "little") for value in read_hex(case / f"features{suffix}.hex")]
    return MemoryImage(keys, rows)


def replay(case):
    """Run a case's script through the model, returns a list of mismatches."""
    case = Path(case)
    proposals = read_hex(case / "proposals.hex")
    expected = read_hex(case / "expected.hex")
    session = Session(read_memory(case))
    problems = []
    sent = []
    repeated = []
    command = None
    for number, text in enumerate((case / "script.txt").read_text().splitlines(), 1):
        fields = text.split("#")[0].split()
        if not fields:
            continue
        command, arguments = fields[0], fields[1:]
        if command == "write":
            session.write(int(arguments[0], 16), int(arguments[1], 16))
        elif command == "expect":
            address, data = int(arguments[0], 16), int(arguments[1], 16)
            value = session.read(address)
            if value != data:
                problems.append(f"line {number}: register {address:#04x} is {value:#x}, script expects {data:#x}")
        elif command in ("update", "restart"):
            session.update(restart=command == "restart")
        elif command == "send":
            # A send either follows on the last new proposal or repeats proposals already sent
            first, stop = int(arguments[0]), int(arguments[1])
            if stop > len(proposals) or (first != len(sent) and stop > len(sent)):
                problems.append(f"line {number}: send {first} {stop} neither follows on proposal "
                                f"{len(sent)} of {len(proposals)} nor repeats sent ones")
            for index in range(first, min(stop, len(proposals))):
                words = session.send(proposals[index]).words
                if index < len(sent):
                    repeated.append((number, index, words))
                else:
                    sent.append(words)
        elif command == "reset_core":
            session.reset_core()
        elif command == "reset_ring":
            session.reset_ring()
        elif command == "swap_memory":
            session.swap_memory(read_memory(case, "2"))
        elif command == "error_key":
            session.error_key(int(arguments[0]))
        elif command == "error_feature":
            session.error_feature(int(arguments[0]))
        elif command in ("drain", "wait_words", "measure_from", "latency", "end"):
            pass
        else:
            problems.append(f"line {number}: unknown command {command}")
    if command != "end":
        problems.append("script does not finish with end")
    words = [word for result in sent for word in result]
    if len(words) != len(expected):
        problems.append(f"model gives {len(words)} words, expected.hex holds {len(expected)}")
    for entry, (model, stored) in enumerate(zip(words, expected)):
        if model != stored:
            problems.append(f"word {entry} (proposal {entry // POINTS}, point {entry % POINTS}) differs")
            break
    for number, index, again in repeated:
        if again != expected[POINTS * index:POINTS * (index + 1)]:
            problems.append(f"line {number}: proposal {index} sent again gives other words")
            break
    return problems


def main():
    parser = argparse.ArgumentParser(description="Replay test cases through the reference model.")
    parser.add_argument("cases", nargs="+", type=Path, help="case directories")
    arguments = parser.parse_args()
    failed = False
    for case in arguments.cases:
        try:
            problems = replay(case)
        except (OSError, ValueError, IndexError, TimingDependent, OutsideMemory) as error:
            problems = [f"{type(error).__name__}: {error}"]
        for problem in problems:
            print(f"{case.name}: {problem}")
        print(f"{case.name}: {'FAIL' if problems else 'PASS'}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
