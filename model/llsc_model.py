"""Transaction-level reference model of the lead-lag signal combiner."""

from dataclasses import dataclass, field
from typing import NamedTuple

PARTS = 4
LANES = 4
SOURCES = 4096
EDGES = 2048
TARGETS = 512
SUB_BANKS = 4
GROUP = 4

VALUE_MIN = -(1 << 23)
VALUE_MAX = (1 << 23) - 1
SEQUENCE_MASK = (1 << 29) - 1

ID_VALUE = 0x4C4C5343

OKAY = 0b00
SLVERR = 0b10
DECERR = 0b11

# register offsets
ID = 0x00
CTRL = 0x04
STATUS = 0x08
FLAGS = 0x0C
BIST_CTRL = 0x10
BIST_STATUS = 0x14
BIST_FAIL = 0x18
TICK_COUNT = 0x1C
EVENT_COUNT = 0x20
LANES_REG = 0x24
REGISTER_END = 0x28

INDEX_BASE = 0x10000
EDGE_BASE = 0x20000
ACC_BASE = 0x30000
PART_STRIDE = 0x2000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# arithmetic

def update(move, beta):
    product = move * beta
    return (product + 127 + (product >= 0)) >> 8


def saturate(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


def reprices(value, published, threshold):
    return abs(value - published) >= threshold * 256


# tables

@dataclass
class IndexEntry:
    base: int = 0
    counts: list = field(default_factory=lambda: [0] * PARTS)


@dataclass
class Accumulator:
    value: int = 0
    published: int = 0
    threshold: int = 0


class Event(NamedTuple):
    sequence: int
    target: int
    value: int

    @property
    def partition(self):
        return self.target >> 9

    def pack(self):
        return (self.sequence << 35) | (self.target << 24) | (self.value & 0xFFFFFF)

    @classmethod
    def unpack(cls, word):
        return cls(word >> 35, (word >> 24) & 0x7FF, signed(word, 24))


def edge_word(target, beta):
    return (target << 16) | (beta & 0xFFFF)


def tick_fields(tdata):
    return tdata & 0xFFF, signed(tdata >> 16, 16), (tdata >> 32) & 0xFFFFFFFF


def tick_data(source, move, sequence):
    return (sequence << 32) | ((move & 0xFFFF) << 16) | source


class Engine:

    def __init__(self):
        self.index = [IndexEntry() for _ in range(SOURCES)]
        self.edges = [[0] * EDGES for _ in range(PARTS)]
        self.acc = [[Accumulator() for _ in range(TARGETS)] for _ in range(PARTS)]
        self.tables_valid = True

    def edge(self, part, number):
        word = self.edges[part][number % EDGES]
        return (word >> 16) & 0x1FF, signed(word, 16)

    def edge_list(self, part, source):
        entry = self.index[source]
        return [self.edge(part, entry.base + i) for i in range(entry.counts[part])]

    def tick(self, source, move, sequence):
        """Apply one tick; return its events as one list per partition, in edge order."""
        events = []
        for part in range(PARTS):
            part_events = []
            for target, beta in self.edge_list(part, source):
                acc = self.acc[part][target]
                acc.value = saturate(acc.value + update(move, beta))
                if reprices(acc.value, acc.published, acc.threshold):
                    acc.published = acc.value
                    part_events.append(Event(sequence & SEQUENCE_MASK, (part << 9) | target, acc.value))
            events.append(part_events)
        return events


# event order

def check_event_order(ticks, observed):
    """Return the differences between an observed event stream and the model's ticks.

    ticks holds one list per partition for each accepted tick, as returned by
    Engine.tick. observed holds Event tuples or packed 64-bit words. An empty
    result means the stream is legal.
    """
    observed = [Event.unpack(e) if isinstance(e, int) else e for e in observed]
    errors = []
    position = 0
    for number, tick in enumerate(ticks):
        size = sum(len(part) for part in tick)
        block = observed[position:position + size]
        if len(block) < size:
            errors.append(f"tick {number}: {size - len(block)} events missing")
        for part, expected in enumerate(tick):
            seen = [e for e in block if e.partition == part]
            if seen != expected:
                errors.append(f"tick {number} partition {part}: expected {expected}, got {seen}")
        position += size
    if position < len(observed):
        errors.append(f"{len(observed) - position} events after the last tick")
    return errors


# issue stage

def issue_steps(targets):
    """Issue steps of one partition's edge list (local targets in edge order)."""
    steps = []
    for start in range(0, len(targets), GROUP):
        rest = targets[start:start + GROUP]
        while rest:
            banks = set()
            issued = 0
            for target in rest:
                if target % SUB_BANKS in banks:
                    break
                banks.add(target % SUB_BANKS)
                issued += 1
            steps.append(rest[:issued])
            rest = rest[issued:]
    return steps


def issue_cycles(targets):
    # A tick without edges still passes as one empty group.
    return max(len(issue_steps(targets)), 1)


# memory BIST

MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)


def backgrounds(width):
    ones = (1 << width) - 1
    patterns = [0, ones]
    block = 1 << ((width - 1).bit_length() - 1)
    while block >= 1:
        pattern = sum(1 << i for i in range(width) if (i // block) % 2 == 0)
        patterns += [pattern, pattern ^ ones]
        block //= 2
    return patterns


def accumulator_backgrounds():
    return [pattern & ((1 << 64) - 1) for pattern in backgrounds(128)]


def march_operations(words, background, width):
    """March C- on one background as (operation, address, data) in execution order."""
    ones = (1 << width) - 1
    data = {"0": background, "1": background ^ ones}
    for order, operations in MARCH_C_MINUS:
        addresses = range(words) if order == "up" else range(words - 1, -1, -1)
        for address in addresses:
            for operation in operations:
                yield operation[0], address, data[operation[1]]


def march_cycles(words, count):
    return 10 * words * count


def bist_cycles(all_backgrounds):
    # The accumulator macros run inside the edge pair's sweep, so a partition
    # takes the edge macros' count.
    edge_count = len(backgrounds(128)) if all_backgrounds else 2
    index_count = len(backgrounds(39)) if all_backgrounds else 2
    return {"partition": march_cycles(256, edge_count), "index": march_cycles(2048, index_count)}


# control interface

def decode(address):
    """Map a word address to its target, or None where the map has nothing."""
    if address < REGISTER_END:
        return ("register", address)
    offset = address & 0xFFFF
    region = address >> 16
    part, inside = offset // PART_STRIDE, offset % PART_STRIDE
    if region == 1 and offset < SOURCES * 8:
        return ("index", offset // 8, (offset // 4) % 2)
    if region == 2 and part < PARTS:
        return ("edge", part, inside // 4)
    if region == 3 and part < PARTS and (inside // 4) % 4 != 3:
        return ("accumulator", part, inside // 16, (inside // 4) % 4)
    return None


class Control:

    def __init__(self, engine=None):
        self.engine = engine or Engine()
        self.run = False
        self.pipeline_idle = True
        self.core_access_busy = False
        self.bist_busy = False
        self.core_reset = False
        self.core_reset_seen = False
        self.bist_all = False
        self.bist_done = False
        self.bist_aborted = False
        self.bist_fail = 0
        self.tick_count = 0
        self.event_count = 0

    @property
    def idle(self):
        return self.pipeline_idle and not self.core_access_busy

    @property
    def core_ready(self):
        return not self.run and self.idle and not self.bist_busy and not self.core_reset

    def check(self, address, write, strobe):
        target = decode(address & ~3)
        if target is None:
            return DECERR, None
        if address & 3 or (write and strobe != 0xF):
            return SLVERR, None
        return OKAY, target

    # reads

    def read(self, address):
        response, target = self.check(address, False, 0xF)
        if response != OKAY:
            return response, 0
        if target[0] == "register":
            return OKAY, self.read_register(target[1])
        if not self.core_ready:
            return SLVERR, 0
        return OKAY, self.read_table(target)

    def read_register(self, offset):
        values = {
            ID: ID_VALUE,
            CTRL: int(self.run),
            STATUS: int(self.idle) | self.bist_busy << 1 | self.core_reset << 2,
            FLAGS: int(self.core_reset_seen),
            BIST_CTRL: self.bist_all << 1,
            BIST_STATUS: int(self.bist_done) | (self.bist_fail != 0) << 1 | self.bist_aborted << 2,
            BIST_FAIL: self.bist_fail,
            TICK_COUNT: self.tick_count & 0xFFFFFFFF,
            EVENT_COUNT: self.event_count & 0xFFFFFFFF,
            LANES_REG: LANES,
        }
        return values.get(offset, 0)

    def read_table(self, target):
        engine = self.engine
        if not engine.tables_valid:
            return None
        kind = target[0]
        if kind == "index":
            entry = engine.index[target[1]]
            if target[2] == 0:
                return entry.base
            return sum(count << (7 * p) for p, count in enumerate(entry.counts))
        if kind == "edge":
            return engine.edges[target[1]][target[2]]
        acc = engine.acc[target[1]][target[2]]
        field_value = (acc.value, acc.published, acc.threshold)[target[3]]
        return field_value & 0xFFFFFFFF

    # writes

    def write(self, address, data, strobe=0xF):
        response, target = self.check(address, True, strobe)
        if response != OKAY:
            return response
        if target[0] == "register":
            return self.write_register(target[1], data)
        if not self.core_ready:
            return SLVERR
        self.write_table(target, data)
        return OKAY

    def write_register(self, offset, data):
        start = data & 1
        if offset == CTRL:
            if start and (self.bist_busy or self.core_reset or self.core_access_busy):
                return SLVERR
            self.run = bool(start)
        elif offset == FLAGS:
            if start:
                self.core_reset_seen = False
        elif offset == BIST_CTRL:
            if start:
                if not self.core_ready:
                    return SLVERR
                self.bist_done = False
                self.bist_aborted = False
                self.bist_fail = 0
                self.bist_busy = True
            self.bist_all = bool(data & 2)
        return OKAY

    def write_table(self, target, data):
        engine = self.engine
        kind = target[0]
        if kind == "index":
            entry = engine.index[target[1]]
            if target[2] == 0:
                entry.base = data & 0x7FF
            else:
                entry.counts = [(data >> (7 * p)) & 0x7F for p in range(PARTS)]
        elif kind == "edge":
            engine.edges[target[1]][target[2]] = data & 0xFFFFFFFF
        else:
            acc = engine.acc[target[1]][target[2]]
            if target[3] == 0:
                acc.value = signed(data, 24)
            elif target[3] == 1:
                acc.published = signed(data, 24)
            else:
                acc.threshold = data & 0xFFFF

    # traffic, BIST and resets

    def accept_tick(self, tdata):
        assert self.run and not self.core_reset
        self.tick_count += 1
        events = self.engine.tick(*tick_fields(tdata))
        self.event_count += sum(len(part) for part in events)
        return events

    def bist_finish(self, fail_mask=0):
        assert self.bist_busy
        self.bist_busy = False
        self.bist_done = True
        self.bist_fail = fail_mask
        self.engine.tables_valid = False

    def core_reset_begin(self):
        self.core_reset = True
        self.core_reset_seen = True
        self.run = False
        self.pipeline_idle = True
        self.core_access_busy = False
        self.tick_count = 0
        self.event_count = 0
        self.bist_done = False
        self.bist_fail = 0
        if self.bist_busy:
            self.bist_busy = False
            self.bist_aborted = True
            self.engine.tables_valid = False

    def core_reset_end(self):
        self.core_reset = False

    def control_reset(self, access_in_flight=False):
        # A table access already in the core completes there, and IDLE stays
        # 0 until it has.
        self.run = False
        self.bist_all = False
        self.bist_aborted = False
        self.core_reset_seen = self.core_reset
        if access_in_flight:
            self.core_access_busy = True

    def both_resets_begin(self):
        # Whichever reset falls first, the control reset ends after the core
        # reset has stopped BIST, so ABORTED is cleared as at power-up.
        self.core_reset_begin()
        self.control_reset()

    def core_access_done(self):
        self.core_access_busy = False
