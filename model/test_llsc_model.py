import itertools
import random
from fractions import Fraction

import pytest

import llsc_model as m


def rounded(product):
    exact = Fraction(product, 256)
    magnitude = abs(exact)
    whole = int(magnitude)
    if magnitude - whole >= Fraction(1, 2):
        whole += 1
    return whole if exact >= 0 else -whole


def load(engine, source, part, edges, base=0):
    entry = engine.index[source]
    entry.base = base
    entry.counts[part] = len(edges)
    for i, (target, beta) in enumerate(edges):
        engine.edges[part][(base + i) % m.EDGES] = m.edge_word(target, beta)


# rounding

@pytest.mark.parametrize("product, expected", [
    (0, 0), (127, 0), (128, 1), (383, 1), (384, 2),
    (-127, 0), (-128, -1), (-383, -1), (-384, -2),
    (255, 1), (-255, -1), (256, 1), (-256, -1),
])
def test_rounding_boundaries(product, expected):
    assert m.update(product, 1) == expected
    assert rounded(product) == expected


def test_update_extremes():
    assert m.update(-32768, -32768) == 4_194_304
    assert m.update(-32768, 32767) == -4_194_176
    assert m.update(32767, 32767) == 4_194_048


def test_update_is_odd_and_rounds_to_nearest():
    generator = random.Random(7)
    for _ in range(20_000):
        move = generator.randint(-32767, 32767)
        beta = generator.randint(-32768, 32767)
        assert m.update(move, beta) == rounded(move * beta)
        assert m.update(-move, beta) == -m.update(move, beta)


# move and reverse

def test_review_example_300_at_beta_12345():
    assert m.update(300, 12_345) == 14_467
    assert m.update(-300, 12_345) == -14_467
    truncated = [(move * 12_345) >> 8 for move in (300, -300)]
    assert truncated == [14_466, -14_467]


def test_move_and_reverse_leave_every_accumulator_unchanged():
    generator = random.Random(11)
    engine = m.Engine()
    for part in range(m.PARTS):
        edges = [(generator.randrange(m.TARGETS), generator.randint(-32768, 32767)) for _ in range(40)]
        load(engine, 5, part, edges, base=100 * part)
        for acc in engine.acc[part]:
            acc.value = generator.randint(-4_000_000, 4_000_000)
            acc.threshold = 0xFFFF
    before = [[(a.value, a.published) for a in part] for part in engine.acc]
    for number in range(200):
        move = generator.randint(-32767, 32767)
        engine.tick(5, move, 2 * number)
        engine.tick(5, -move, 2 * number + 1)
    assert [[(a.value, a.published) for a in part] for part in engine.acc] == before


# saturation and threshold

def test_saturated_positive_against_negative_published():
    engine = m.Engine()
    load(engine, 1, 2, [(7, 32767)])
    acc = engine.acc[2][7]
    acc.value, acc.published, acc.threshold = m.VALUE_MAX, m.VALUE_MIN, 0xFFFF
    events = engine.tick(1, 32767, 0x1234_5678)
    assert events[2] == [m.Event(0x1234_5678 & m.SEQUENCE_MASK, (2 << 9) | 7, m.VALUE_MAX)]
    assert acc.published == m.VALUE_MAX
    assert m.signed(m.VALUE_MAX - m.VALUE_MIN, 24) == -1


def test_saturated_negative_against_positive_published():
    engine = m.Engine()
    load(engine, 1, 0, [(3, 32767)])
    acc = engine.acc[0][3]
    acc.value, acc.published, acc.threshold = m.VALUE_MIN, m.VALUE_MAX, 0xFFFF
    events = engine.tick(1, -32768, 9)
    assert events[0] == [m.Event(9, 3, m.VALUE_MIN)]


def test_threshold_zero_reprices_every_update():
    engine = m.Engine()
    load(engine, 3, 1, [(4, 1000), (4, 0), (5, -1000)])
    events = engine.tick(3, 0, 1)
    assert events[1] == [m.Event(1, 512 + 4, 0), m.Event(1, 512 + 4, 0), m.Event(1, 512 + 5, 0)]


@pytest.mark.parametrize("step, fires", [(2 * 256 - 1, False), (2 * 256, True)])
def test_threshold_boundary(step, fires):
    engine = m.Engine()
    load(engine, 0, 3, [(9, 256)])
    engine.acc[3][9].threshold = 2
    events = engine.tick(0, step, 0)
    assert bool(events[3]) == fires


def test_same_target_twice_in_one_tick_sees_first_update():
    engine = m.Engine()
    load(engine, 2, 0, [(6, 256), (6, 256)])
    engine.acc[0][6].threshold = 1
    events = engine.tick(2, 300, 4)
    assert [e.value for e in events[0]] == [300, 600]


def test_zero_count_tick_changes_nothing():
    engine = m.Engine()
    assert engine.tick(77, 5000, 1) == [[], [], [], []]


def test_sequence_field_wraps_at_29_bits():
    event = m.Event(0xFFFF_FFFF & m.SEQUENCE_MASK, 0x7FF, -1)
    assert m.Event.unpack(event.pack()) == event
    assert event.pack() >> 35 == (1 << 29) - 1


# event order checker

def interleavings(lists):
    if all(not items for items in lists):
        yield []
        return
    for k, items in enumerate(lists):
        if items:
            rest = lists[:k] + [items[1:]] + lists[k + 1:]
            for tail in interleavings(rest):
                yield [items[0]] + tail


def sample_ticks():
    def ev(seq, part, target, value):
        return m.Event(seq, (part << 9) | target, value)
    first = [[ev(1, 0, 1, 10), ev(1, 0, 2, 20)], [ev(1, 1, 1, 30)], [], [ev(1, 3, 8, 40), ev(1, 3, 8, 50)]]
    second = [[], [], [], []]
    third = [[ev(3, 0, 1, 11)], [], [ev(3, 2, 4, 12)], []]
    return [first, second, third]


def test_checker_accepts_every_interleaving():
    ticks = sample_ticks()
    streams = [list(interleavings([list(p) for p in tick])) for tick in ticks]
    assert [len(s) for s in streams] == [30, 1, 2]
    for choice in itertools.product(*streams):
        observed = [e for block in choice for e in block]
        assert m.check_event_order(ticks, observed) == []
        assert m.check_event_order(ticks, [e.pack() for e in observed]) == []


@pytest.mark.parametrize("damage", ["swap within partition", "cross tick", "drop", "repeat", "extra"])
def test_checker_rejects_illegal_streams(damage):
    ticks = sample_ticks()
    stream = [e for tick in ticks for part in tick for e in part]
    if damage == "swap within partition":
        stream[0], stream[1] = stream[1], stream[0]
    elif damage == "cross tick":
        stream[4], stream[5] = stream[5], stream[4]
    elif damage == "drop":
        del stream[2]
    elif damage == "repeat":
        stream.insert(1, stream[0])
    else:
        stream.append(stream[-1])
    assert m.check_event_order(ticks, stream) != []


def test_checker_on_engine_output():
    engine = m.Engine()
    load(engine, 8, 0, [(0, 256), (1, 256)])
    load(engine, 8, 1, [(0, 256)])
    ticks = [engine.tick(8, 512, q) for q in range(3)]
    legal = [ticks[0][1][0], *ticks[0][0], *ticks[1][0], ticks[1][1][0], *[e for p in ticks[2] for e in p]]
    assert m.check_event_order(ticks, legal) == []
    assert m.check_event_order(ticks, legal[3:] + legal[:3]) != []


# issue stage

@pytest.mark.parametrize("targets, cycles", [
    ([], 1), ([0, 1, 2, 3], 1), ([0, 0, 1, 1], 3), ([0, 1, 0, 1], 2),
    ([0, 4, 8, 12], 4), ([0, 1, 2, 3, 4], 2), (list(range(127)), 32),
])
def test_issue_cycles(targets, cycles):
    assert m.issue_cycles(targets) == cycles


@pytest.mark.parametrize("targets, steps", [
    ([0, 1, 0, 1], [[0, 1], [0, 1]]),
    ([0, 0, 1, 2, 3], [[0], [0, 1, 2], [3]]),
    ([5, 6, 9, 7, 2, 3], [[5, 6], [9, 7], [2, 3]]),
    ([3, 2, 1, 7, 0], [[3, 2, 1], [7], [0]]),
])
def test_issue_steps_take_the_longest_distinct_prefix(targets, steps):
    assert m.issue_steps(targets) == steps
    assert m.issue_cycles(targets) == len(steps)


# memory BIST

TABLE_1 = [
    "00000000", "11111111", "00001111", "11110000",
    "00110011", "11001100", "01010101", "10101010",
]


def test_backgrounds_for_8_bits_match_table_1():
    assert [format(p, "08b") for p in m.backgrounds(8)] == TABLE_1


@pytest.mark.parametrize("width, count", [(128, 16), (64, 14), (39, 14)])
def test_background_counts(width, count):
    patterns = m.backgrounds(width)
    ones = (1 << width) - 1
    assert len(patterns) == count == len(set(patterns))
    assert patterns[:2] == [0, ones]
    for even, odd in zip(patterns[0::2], patterns[1::2]):
        assert odd == even ^ ones
    assert patterns[2] == (1 << (1 << ((width - 1).bit_length() - 1))) - 1


def test_accumulator_sweep_covers_every_64_bit_background():
    assert set(m.backgrounds(64)) <= set(m.accumulator_backgrounds())


def test_bist_cycle_counts():
    assert m.bist_cycles(True) == {"partition": 40_960, "index": 286_720}
    assert m.bist_cycles(False) == {"partition": 5_120, "index": 40_960}


def test_march_c_minus_finds_a_stuck_bit():
    width, words = 8, 16
    for background in m.backgrounds(width):
        operations = list(m.march_operations(words, background, width))
        assert len(operations) == 10 * words

    def failures(stuck_address):
        memory = [0] * words
        misses = 0
        for background in m.backgrounds(width):
            for operation, address, data in m.march_operations(words, background, width):
                if operation == "w":
                    memory[address] = data | (4 if address == stuck_address else 0)
                elif memory[address] != data:
                    misses += 1
        return misses

    assert failures(None) == 0
    assert failures(5) > 0


# control interface

def ready_control():
    control = m.Control()
    assert control.core_ready
    return control


@pytest.mark.parametrize("address", [0x28, 0xFFFC, 0x18000, 0x1FFFC, 0x28000, 0x3000C, 0x3000D, 0x37FFC, 0x38000])
def test_unmapped_addresses_decode_error(address):
    control = ready_control()
    assert control.read(address) == (m.DECERR, 0)
    assert control.write(address, 1) == m.DECERR


def test_alignment_and_strobe_errors():
    control = ready_control()
    assert control.read(0x10002) == (m.SLVERR, 0)
    assert control.write(0x04, 1, strobe=0x1) == m.SLVERR
    assert control.write(0x20000, 5, strobe=0x7) == m.SLVERR
    assert not control.run and control.engine.edges[0][0] == 0


@pytest.mark.parametrize("state", ["run", "busy", "bist", "core reset"])
def test_table_access_refused_unless_core_ready(state):
    control = ready_control()
    if state == "run":
        control.write(m.CTRL, 1)
    elif state == "busy":
        control.pipeline_idle = False
    elif state == "bist":
        control.write(m.BIST_CTRL, 1)
    else:
        control.core_reset_begin()
    assert control.write(0x20004, 0x1234) == m.SLVERR
    assert control.read(0x20004) == (m.SLVERR, 0)
    assert control.engine.edges[0][1] == 0
    assert control.write(m.BIST_CTRL, 3) == m.SLVERR


def test_run_refused_during_bist_and_core_reset():
    control = ready_control()
    assert control.write(m.BIST_CTRL, 3) == m.OKAY
    assert control.read(m.STATUS) == (m.OKAY, 0b011)
    assert control.write(m.CTRL, 1) == m.SLVERR
    assert control.write(m.CTRL, 0) == m.OKAY
    control.bist_finish(fail_mask=1 << 9)
    assert control.read(m.BIST_STATUS) == (m.OKAY, 0b011)
    assert control.read(m.BIST_FAIL) == (m.OKAY, 1 << 9)
    control.core_reset_begin()
    assert control.write(m.CTRL, 1) == m.SLVERR


def test_table_fields():
    control = ready_control()
    address = m.ACC_BASE + 2 * m.PART_STRIDE + 16 * 300
    assert control.write(address, 0xFF80_0000) == m.OKAY
    assert control.write(address + 8, 0x0001_0005) == m.OKAY
    acc = control.engine.acc[2][300]
    assert (acc.value, acc.published, acc.threshold) == (m.VALUE_MIN, 0, 5)
    assert control.read(address) == (m.OKAY, 0xFF80_0000)
    assert control.write(m.INDEX_BASE + 8 * 4095 + 4, (1 << 21) | (2 << 14) | (3 << 7) | 4) == m.OKAY
    assert control.engine.index[4095].counts == [4, 3, 2, 1]
    assert control.write(m.EDGE_BASE + 3 * m.PART_STRIDE + 4 * 2047, 0xFE01_8000) == m.OKAY
    assert control.engine.edge(3, 2047) == (1, -32768)
    assert control.read(m.EDGE_BASE + 3 * m.PART_STRIDE + 4 * 2047) == (m.OKAY, 0xFE01_8000)


def test_registers():
    control = ready_control()
    assert control.read(m.ID) == (m.OKAY, 0x4C4C5343)
    assert control.read(m.LANES_REG) == (m.OKAY, 4)
    assert control.write(m.ID, 0) == m.OKAY
    assert control.read(m.ID) == (m.OKAY, 0x4C4C5343)


def test_core_reset_during_bist_aborts_and_is_seen():
    control = ready_control()
    control.write(m.BIST_CTRL, 1)
    control.core_reset_begin()
    assert control.read(m.STATUS) == (m.OKAY, 0b101)
    control.core_reset_end()
    assert control.read(m.BIST_STATUS) == (m.OKAY, 0b100)
    assert control.read(m.FLAGS) == (m.OKAY, 1)
    assert control.write(m.FLAGS, 1) == m.OKAY
    assert control.read(m.FLAGS) == (m.OKAY, 0)


def test_core_reset_clears_run_and_counters():
    control = ready_control()
    control.write(m.CTRL, 1)
    control.accept_tick(m.tick_data(0, 100, 1))
    assert control.read(m.TICK_COUNT) == (m.OKAY, 1)
    control.core_reset_begin()
    control.core_reset_end()
    assert control.read(m.CTRL) == (m.OKAY, 0)
    assert control.read(m.TICK_COUNT) == (m.OKAY, 0)
    assert control.read(m.FLAGS) == (m.OKAY, 1)


def test_access_in_flight_across_control_reset():
    control = ready_control()
    control.control_reset(access_in_flight=True)
    assert control.read(m.STATUS) == (m.OKAY, 0)
    assert control.write(0x20000, 1) == m.SLVERR
    assert control.write(m.BIST_CTRL, 1) == m.SLVERR
    control.core_access_done()
    assert control.write(0x20000, 1) == m.OKAY


def test_run_refused_while_access_in_flight():
    control = ready_control()
    control.control_reset(access_in_flight=True)
    assert control.write(m.CTRL, 1) == m.SLVERR
    assert control.read(m.CTRL) == (m.OKAY, 0)
    control.core_access_done()
    assert control.write(m.CTRL, 1) == m.OKAY
    assert control.read(m.CTRL) == (m.OKAY, 1)


def test_core_reset_clears_bist_result():
    control = ready_control()
    control.write(m.BIST_CTRL, 1)
    control.bist_finish(fail_mask=(1 << 25) | 1)
    assert control.read(m.BIST_STATUS) == (m.OKAY, 0b011)
    control.core_reset_begin()
    control.core_reset_end()
    assert control.read(m.BIST_STATUS) == (m.OKAY, 0)
    assert control.read(m.BIST_FAIL) == (m.OKAY, 0)


def test_power_up_with_both_resets_leaves_core_reset_seen():
    control = m.Control()
    control.core_reset_begin()
    control.control_reset()
    control.core_reset_end()
    assert control.read(m.FLAGS) == (m.OKAY, 1)


AFTER_BOTH_RESETS = {
    m.ID: 0x4C4C5343,
    m.CTRL: 0,
    m.STATUS: 0b001,
    m.FLAGS: 1,
    m.BIST_CTRL: 0,
    m.BIST_STATUS: 0,
    m.BIST_FAIL: 0,
    m.TICK_COUNT: 0,
    m.EVENT_COUNT: 0,
    m.LANES_REG: 4,
}


def registers(control):
    return {offset: control.read(offset)[1] for offset in AFTER_BOTH_RESETS}


@pytest.mark.parametrize("bist_ctrl", [1, 3])
def test_both_resets_during_bist_clear_every_status(bist_ctrl):
    control = ready_control()
    assert control.write(m.BIST_CTRL, bist_ctrl) == m.OKAY
    control.both_resets_begin()
    assert control.read(m.STATUS) == (m.OKAY, 0b101)
    control.core_reset_end()
    assert registers(control) == AFTER_BOTH_RESETS
    assert not control.engine.tables_valid
    assert control.write(m.BIST_CTRL, 1) == m.OKAY


@pytest.mark.parametrize("seed", range(20))
def test_both_resets_look_like_power_up(seed):
    # Power-up starts every flop at random, BIST busy included, so both
    # resets from any state must read alike.
    rng = random.Random(seed)
    control = m.Control()
    for name in ("run", "pipeline_idle", "core_access_busy", "bist_busy", "core_reset",
                 "core_reset_seen", "bist_all", "bist_done", "bist_aborted"):
        setattr(control, name, rng.random() < 0.5)
    control.bist_fail = rng.getrandbits(26)
    control.tick_count = rng.getrandbits(32)
    control.event_count = rng.getrandbits(32)
    control.both_resets_begin()
    control.core_reset_end()
    assert registers(control) == AFTER_BOTH_RESETS


def test_control_reset_after_the_abort_clears_aborted():
    control = ready_control()
    control.write(m.BIST_CTRL, 1)
    control.core_reset_begin()
    control.core_reset_end()
    assert control.read(m.BIST_STATUS) == (m.OKAY, 0b100)
    control.control_reset()
    assert control.read(m.BIST_STATUS) == (m.OKAY, 0)
    assert control.read(m.BIST_FAIL) == (m.OKAY, 0)


def test_control_reset_alone_lets_a_later_core_reset_abort():
    control = ready_control()
    control.write(m.BIST_CTRL, 3)
    control.control_reset()
    assert control.read(m.STATUS) == (m.OKAY, 0b011)
    assert control.read(m.BIST_CTRL) == (m.OKAY, 0)
    control.core_reset_begin()
    control.core_reset_end()
    assert control.read(m.BIST_STATUS) == (m.OKAY, 0b100)


def test_both_resets_clear_an_old_abort():
    control = ready_control()
    control.write(m.BIST_CTRL, 1)
    control.core_reset_begin()
    control.core_reset_end()
    assert control.read(m.BIST_STATUS) == (m.OKAY, 0b100)
    control.both_resets_begin()
    control.core_reset_end()
    assert registers(control) == AFTER_BOTH_RESETS
