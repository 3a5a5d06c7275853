#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Test cases for the top-level testbench
# =============================================================================

import copy
import math
import os
import random
import sys
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import irb_model as irb  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

N_SLOTS = 24
CLK_NS = 8.51
BLIND = 300

# The testbench may feed idle words before the stream and after it. A check is
# written only if it holds for up to PRESET_SLACK words between the TIME_HI
# write and the first stream word, and for up to TAIL_WORDS words between the
# end of the stream and the last check read.
PRESET_SLACK = 8192
TAIL_WORDS = 65536

# A case with exact_time also reads the arrival halves REC0 and REC1 of every
# used slot, which the slack test then leaves out. The chip reads one idle
# word at the TIME preset before the stream, because the input pad register
# keeps its last word while the sample clock is stopped and hands it to the
# FIFO on the first edge after the restart. The model reads it as well.
EXACT_FIELDS = (irb.REC0, irb.REC1)
LEAD_WORDS = 1


# =============================================================================
# Stimulus
# =============================================================================

class Interferer:
    def __init__(self, first, pri, width, amplitude, stop=None, jitter=None):
        self.first = Fraction(first)
        self.pri = Fraction(pri)
        self.width = width
        self.amplitude = amplitude
        self.stop = stop
        self.jitter = jitter or {}

    def starts(self, length):
        end = length if self.stop is None else min(self.stop, length)
        k = 0
        while True:
            start = math.floor(self.first + k * self.pri) + self.jitter.get(k, 0)
            if start >= end:
                return
            yield start
            k += 1


class Sweep:
    def __init__(self, length, valid):
        self.length = length
        self.valid = valid

    def is_valid(self, cell):
        for low, high in self.valid:
            if low <= cell <= high:
                return True
        return False


def clutter(cell):
    c = min(cell, 2047)
    value = 900 + int(7000 * math.exp(-c / 350.0))
    if 610 <= c < 660:
        value += 2500
    if 1320 <= c < 1335:
        value += 4000
    return value


def build_stream(sweeps, interferers, seed, extra=None):
    rng = random.Random(seed)
    length = sum(s.length for s in sweeps)
    added = [0] * length if extra is None else extra
    for source in interferers:
        for start in source.starts(length):
            amplitude = source.amplitude + rng.randint(-source.amplitude // 8,
                                                       source.amplitude // 8)
            for n in range(start, min(start + source.width, length)):
                added[n] += amplitude

    words = []
    position = []
    n = 0
    for sweep in sweeps:
        for cell in range(sweep.length):
            data = clutter(cell) + rng.randint(-150, 150) + added[n]
            data = max(0, min(data, 0xFFFF))
            words.append((1 if cell == 0 else 0, int(sweep.is_valid(cell)), data))
            position.append(cell)
            n += 1
    return words, position


# =============================================================================
# Model runs
# =============================================================================

class Case:
    def __init__(self, name, summary, words, position, config, plan,
                 period_ns=20.0, timings=None, presets=None, require=None,
                 base_timing=None, exact_time=False):
        self.name = name
        self.summary = summary
        self.words = words
        self.position = position
        self.config = config
        self.plan = plan
        self.period_ns = period_ns
        self.timings = timings
        self.presets = presets
        self.require = require
        self.base_timing = base_timing or irb.Timing()
        self.exact_time = exact_time
        self.lead_words = LEAD_WORDS if exact_time else 0


def run_model(case, timing, preset):
    core = irb.Core(N_SLOTS, timing)
    for addr, value in with_preset(case.config, preset):
        core.write(addr, value)
    for _ in range(case.lead_words):
        core.step(0, 0, 0)
    outputs = []
    for sos, valid, data in case.words:
        outputs.append((sos, valid, core.step(sos, valid, data)))

    # drain the pipeline and the queue with idle words
    for _ in range(64):
        core.step(0, 0, 0)
    idle = 0
    while core.queue or core.queue_count:
        core.step(0, 0, 0)
        idle += 1
        if idle > 200000:
            raise irb.ModelError("%s: queue does not drain" % case.name)
    return outputs, core


def with_preset(config, preset):
    if preset is None:
        return list(config)
    result = []
    for addr, value in config:
        if addr == irb.CTRL:
            result.append((irb.TIME_LO, preset & 0xFFFF))
            result.append((irb.TIME_HI, (preset >> 16) & 0xFF))
        result.append((addr, value))
    if not any(addr == irb.CTRL for addr, _ in config):
        result.append((irb.TIME_LO, preset & 0xFFFF))
        result.append((irb.TIME_HI, (preset >> 16) & 0xFF))
    return result


def record_fields(core, index, exact_time=False):
    """Record registers of one slot whose value does not depend on the testbench."""
    if index not in core.used or exact_time:
        return [irb.REC0, irb.REC1, irb.REC2, irb.REC3]
    fields = [irb.REC2, irb.REC3]
    last = core.records[index][0]
    if (last & 0xFFFF) + PRESET_SLACK <= 0xFFFF:
        fields.insert(0, irb.REC1)
    return fields


def run_checks(case, core):
    """Expand the check plan against a model state into (address, value) pairs."""
    core = copy.deepcopy(core)
    pairs = []
    for item in case.plan:
        if item[0] == "read":
            pairs.append((item[1], core.read(item[1])))
        elif item[0] == "write":
            core.write(item[1], item[2])
            pairs.append((0x80 | item[1], item[2]))
        elif item[0] == "records":
            slots = range(N_SLOTS) if item[1] == "all" else item[1]
            for index in slots:
                core.write(irb.REC_SEL, index)
                pairs.append((0x80 | irb.REC_SEL, index))
                for addr in record_fields(core, index, case.exact_time):
                    pairs.append((addr, core.read(addr)))
        else:
            raise ValueError(item)
    return pairs


def replay_checks(pairs, core):
    """Values that another model state gives for the same check list."""
    core = copy.deepcopy(core)
    result = []
    for addr, value in pairs:
        if addr & 0x80:
            core.write(addr & 0x7F, value)
            result.append((addr, value))
        else:
            result.append((addr, core.read(addr)))
    return result


def choose_preset(case, core, first):
    """Pick the TIME preset that lets the most REC1 checks stand."""
    relative = [(core.records[i][0] - first) & irb.MASK24 for i in sorted(core.used)]
    best = None
    for preset in case.presets:
        score = sum(1 for r in relative
                    if (((r + preset) & 0xFFFF) + PRESET_SLACK) <= 0xFFFF)
        if best is None or score > best[0]:
            best = (score, preset)
    return best[1]


def event_cells(case, core, preset):
    """Sweep position of every claim, spawn, confirm and drop."""
    problems = []
    length = len(case.words)
    for event in core.events:
        kind = event[1]
        if kind not in ("claim", "spawn", "confirm", "drop_misses"):
            continue
        n = (event[0] - preset - case.lead_words) & irb.MASK24
        if n >= length:
            continue
        if case.position[n] < BLIND:
            problems.append("%s of slot %s at word %d, cell %d"
                            % (kind, event[2], n, case.position[n]))
    return problems


def tail_check(case, core):
    """Checks must not change while the testbench feeds idle words."""
    later = copy.deepcopy(core)
    for _ in range(TAIL_WORDS):
        later.step(0, 0, 0)
    return replay_checks(run_checks(case, core), later) == run_checks(case, core)


def evaluate(case):
    presets = case.presets or [None]
    first = presets[0]
    outputs, core = run_model(case, case.base_timing, first)
    preset = first
    if case.presets and len(case.presets) > 1:
        preset = choose_preset(case, core, first)
        moved, core = run_model(case, case.base_timing, preset)
        if moved != outputs:
            raise irb.ModelError("%s: output depends on the TIME preset" % case.name)
    reference = run_checks(case, core)

    # idle words before the stream shift the time base only
    if preset is not None:
        shifted, later = run_model(case, case.base_timing, (preset + PRESET_SLACK) & irb.MASK24)
        kept = [i for i, (addr, _) in enumerate(reference)
                if not (case.exact_time and addr in EXACT_FIELDS)]
        shifted_checks = replay_checks(reference, later)
        if shifted != outputs or any(shifted_checks[i] != reference[i] for i in kept):
            raise irb.ModelError("%s: result depends on idle words before the stream"
                                 % case.name)

    variants = []
    for timing in case.timings or []:
        other_outputs, other = run_model(case, timing, preset)
        if other_outputs != outputs:
            bad = next(i for i, (a, b) in enumerate(zip(outputs, other_outputs)) if a != b)
            raise irb.ModelError("%s: output differs under timing %s from word %d"
                                 % (case.name, timing.name, bad))
        other_checks = replay_checks(reference, other)
        if other_checks != reference:
            diff = [(a, b) for a, b in zip(reference, other_checks) if a != b]
            raise irb.ModelError("%s: checks differ under timing %s: %s"
                                 % (case.name, timing.name, diff[:4]))
        variants.append((timing, other))

    if case.base_timing.service is None:
        for timing, other in [(case.base_timing, core)] + variants:
            if other.queue_max >= 16:
                raise irb.ModelError("%s: queue reaches %d under timing %s"
                                     % (case.name, other.queue_max, timing.name))
    if core.predictor_cycles_max >= 2 * BLIND:
        raise irb.ModelError("%s: predictor needs %d cycles"
                             % (case.name, core.predictor_cycles_max))

    problems = event_cells(case, core, preset or 0)
    if problems:
        raise irb.ModelError("%s: events in the first %d cells: %s"
                             % (case.name, BLIND, problems[:5]))
    if case.require:
        case.require(core)
    if not tail_check(case, core):
        raise irb.ModelError("%s: checks change during the idle tail" % case.name)
    return outputs, core, reference, preset, variants


# =============================================================================
# Register settings
# =============================================================================

def settings(ctrl, **fields):
    values = {
        "THRESH": 0x0400,
        "WIN_TOL": 0x0004,
        "SPAWN_THR": 0x0004,
        "TRK_CFG": 0x0043,
        "GUARD": 0x0002,
        "DECAY": 0x0010,
        "STALE": 0x0400,
        "HIST_CFG": 0x2003,
    }
    values.update(fields)
    config = [(getattr(irb, name), value) for name, value in values.items()]
    config.append((irb.CTRL, ctrl))
    return config


ALL_ON = irb.DET_EN | irb.BLANK_EN | irb.PRED_EN | irb.TRK_EN

STATUS_PLAN = [
    ("read", irb.STATUS),
    ("read", irb.DROP_COUNT),
    ("read", irb.SKIP_COUNT),
    ("read", irb.TRACKS),
    ("read", irb.SWEEP_LO),
    ("read", irb.SWEEP_HI),
    ("read", irb.QUEUE),
    ("read", irb.SLOTS),
]


def normal_timings(cycles_per_word):
    # decay phases of one sweep either way cover the ways of counting sweeps
    return [
        irb.Timing("timed", service=irb.Service(cycles_per_word),
                   predictor_delay=150, stale_period=61, close_slack=5,
                   decay_phase=1),
        irb.Timing("late", queue_delay=90, predictor_delay=290,
                   stale_period=113, close_slack=12, decay_phase=-1),
    ]


def presets_around(high):
    return [(high << 16) | low for low in range(0, 0x10000, 0x100)]


def standard_sweeps(count, length=2500, valid=((BLIND, 2047),)):
    return [Sweep(length, list(valid)) for _ in range(count)]


# =============================================================================
# Cases
# =============================================================================

def case_spi():
    words = []
    rng = random.Random(5)
    for cell in range(256):
        words.append((1 if cell == 0 else 0, 1, clutter(cell) + rng.randint(0, 99)))
    position = list(range(256))

    plan = []
    readable = [irb.ID, irb.CTRL, irb.THRESH, irb.WIN_TOL, irb.SPAWN_THR,
                irb.TRK_CFG, irb.GUARD, irb.DECAY, irb.STALE, irb.HIST_CFG,
                irb.STATUS, irb.DROP_COUNT, irb.SKIP_COUNT, irb.TRACKS,
                irb.SWEEP_LO, irb.SWEEP_HI, irb.QUEUE, irb.SLOTS, irb.REC_SEL,
                irb.REC0, irb.REC1, irb.REC2, irb.REC3]
    unused = [0x0A, 0x0F, 0x1F, 0x20, 0x40, 0x7F]

    # reset values
    for addr in readable + unused:
        plan.append(("read", addr))

    # read-write registers
    patterns = {
        irb.CTRL: [0x0005, 0x000A, 0x000F, 0x0000],
        irb.THRESH: [0x5555, 0xAAAA, 0xFFFF, 0x0001, 0x0400],
        irb.WIN_TOL: [0x0055, 0x00AA, 0x00FF, 0x0004],
        irb.SPAWN_THR: [0x5555, 0xAAAA, 0xFFFF, 0x0004],
        irb.TRK_CFG: [0x0055, 0x00AA, 0x00FF, 0x0043],
        irb.GUARD: [0x0055, 0x00AA, 0x00FF, 0x0002],
        irb.DECAY: [0x0055, 0x00AA, 0x00FF, 0x0010],
        irb.STALE: [0x5555, 0x2AAA, 0x7FFF, 0x0400],
        irb.HIST_CFG: [0x5505, 0xAA0A, 0xFF0C, 0x0100],
        irb.REC_SEL: [0x0015, 0x002A, 0x003F, 0x0000],
    }
    for addr, values in patterns.items():
        for value in values:
            plan.append(("write", addr, value))
            plan.append(("read", addr))
    plan.append(("read", irb.REC0))
    plan.append(("read", irb.REC3))

    # read-only, clear-on-write and write-one-to-clear registers
    for addr in [irb.ID, irb.TRACKS, irb.SWEEP_LO, irb.SWEEP_HI, irb.QUEUE,
                 irb.SLOTS, irb.REC0, irb.REC1, irb.REC2, irb.REC3]:
        plan.append(("write", addr, 0xFFFF))
        plan.append(("read", addr))
    for addr in [irb.DROP_COUNT, irb.SKIP_COUNT]:
        plan.append(("write", addr, 0x0000))
        plan.append(("read", addr))
    plan.append(("write", irb.STATUS, 0xFFFF))
    plan.append(("read", irb.STATUS))
    for addr in unused:
        plan.append(("write", addr, 0xFFFF))
        plan.append(("read", addr))
    plan.append(("read", irb.CTRL))
    plan.append(("read", irb.ID))

    summary = [
        "Register port: reset value of every register, write and read-back of",
        "every read-write register except TIME_LO and TIME_HI, and writes to",
        "read-only, clear-on-write, write-one-to-clear and unused addresses.",
        "No configuration writes. One short sweep passes unchanged with CTRL at 0.",
    ]
    return Case("spi", summary, words, position, [], plan, timings=[])


def case_throughput():
    sweeps = standard_sweeps(10)
    sources = [
        Interferer(431, 451, 3, 7000),
        Interferer(977, 703, 5, 9000),
        Interferer(1503, Fraction(2891, 3), 2, 5000),
    ]
    words, position = build_stream(sweeps, sources, seed=11)
    config = settings(ALL_ON)
    plan = STATUS_PLAN + [("records", list(range(8)) + [N_SLOTS - 1])]
    summary = [
        "Throughput: ten 2,500-cell sweeps with cells 0 to 299 invalid and three",
        "interferers (PRI 451, 703 and 963 2/3 words). Tracks spawn, confirm and",
        "blank by prediction. The testbench runs this case at a 17.02 ns sample",
        "period, one word every two core cycles, and expects no FIFO overflow or underflow.",
    ]
    return Case("throughput", summary, words, position, config, plan,
                period_ns=17.02, timings=normal_timings(17.02 / CLK_NS),
                presets=presets_around(0x35))


def case_tracks():
    sweeps = standard_sweeps(15)
    stop = 9 * 2500
    sources = [
        Interferer(517, 433, 3, 6000),
        Interferer(1211, 617, 5, 9000),
        Interferer(1777, 1051, 2, 4500, stop=stop),
    ]
    words, position = build_stream(sweeps, sources, seed=23)
    config = settings(ALL_ON)
    plan = STATUS_PLAN + [("records", "all")]
    summary = [
        "Tracks: fifteen 2,500-cell sweeps, cells 0 to 299 invalid, three",
        "interferers with PRIs of 433, 617 and 1,051 words. Each spawns a track that",
        "confirms and is blanked by prediction. The third interferer stops at word",
        "%d and its track is dropped after four observed misses. The record of" % stop,
        "every slot is read back, the arrival of the last claim included, which",
        "holds only with exactly one idle word read between the preset and the stream.",
    ]
    return Case("tracks", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS),
                presets=presets_around(0x7C), exact_time=True)


def case_workload():
    length = 2400
    count = 22
    sweeps = standard_sweeps(count, length, valid=((64, length - 1),))
    rng = random.Random(31)

    # Runs of cells take turns in a cycle of three sweeps, so that a cell
    # is hit in one sweep of three and is flagged every time.
    runs = []
    cell = 64
    phase = 0
    while cell < 2048:
        kind = rng.random()
        if kind < 0.3:
            size = rng.randint(1, 3)
        elif kind < 0.7:
            size = rng.randint(4, 12)
        else:
            size = rng.randint(13, 40)
        runs.append((cell, min(size, 2048 - cell), phase))
        cell += size
        phase = (phase + 1) % 3

    extra = [0] * (length * count)
    storms = (7, 14, 20)
    for n in range(2, count):
        base = n * length
        if n in storms:
            for cell in range(100, 2047, 2):
                extra[base + cell] += 30000 + rng.randint(-2000, 2000)
            continue
        for low, size, turn in runs:
            if turn != n % 3:
                continue
            amplitude = rng.randint(3000, 12000)
            for i in range(size):
                extra[base + low + i] += amplitude
    words, position = build_stream(sweeps, [], seed=37, extra=extra)
    config = settings(ALL_ON, SPAWN_THR=0xFFFF, DECAY=0x0002, HIST_CFG=0x0100)

    def require(core):
        # one bin gains at most one count per descriptor with SHIFT 0
        if core.descriptors >= 0xFFFF:
            raise irb.ModelError("workload: spawn threshold reachable")
        if not core.status & irb.STATUS_QUEUE_DROP:
            raise irb.ModelError("workload: queue never full")

    plan = [
        ("read", irb.STATUS),
        ("read", irb.SKIP_COUNT),
        ("read", irb.TRACKS),
        ("read", irb.SWEEP_LO),
        ("read", irb.SWEEP_HI),
        ("read", irb.SLOTS),
        ("write", irb.DROP_COUNT, 0x0000),
        ("read", irb.DROP_COUNT),
        ("write", irb.STATUS, irb.STATUS_QUEUE_DROP),
        ("read", irb.STATUS),
        ("records", "all"),
        ("read", irb.QUEUE),
    ]
    cycles = 20.0 / CLK_NS
    timings = [
        irb.Timing("fast queue", service=irb.Service(cycles, fixed=0, per_difference=2),
                   predictor_delay=150, stale_period=61, close_slack=5, decay_phase=1),
        irb.Timing("slow queue", service=irb.Service(cycles, fixed=14, per_difference=3),
                   predictor_delay=290, stale_period=113, close_slack=12, decay_phase=-1),
    ]
    summary = [
        "Workload: dense interference for the power figure. Twenty-two 2,400-cell",
        "sweeps with cells 0 to 63 invalid. Runs of 1 to 40 cells take turns in a",
        "cycle of three sweeps, so that about a third of the active cells are",
        "flagged in bursts. Sweeps 7, 14 and 20 carry instead a storm of alternate",
        "flagged cells from cell 100 to 2046 that fills the descriptor queue even",
        "at the highest rate the track manager can reach. No track can spawn",
        "(SPAWN_THR 0xFFFF), so all blanking is by flags and the output depends",
        "on the detector alone. STATUS.QUEUE_DROP shows that DROP_COUNT is above",
        "zero; its value depends on the speed of the track manager and is not",
        "checked. QUEUE is read last, after the queue has drained.",
    ]
    return Case("workload", summary, words, position, config, plan,
                timings=timings, presets=presets_around(0x12),
                require=require,
                base_timing=irb.Timing("reference", service=irb.Service(cycles)))


def case_review_wide():
    length = 2400
    count = 21
    sweeps = standard_sweeps(count, length)
    sources = [
        Interferer(800, 1100, 40, 8000),
        Interferer(Fraction(3028, 3), Fraction(640, 3), 3, 6000),
    ]
    words, position = build_stream(sweeps, sources, seed=41)
    config = settings(irb.DET_EN | irb.PRED_EN | irb.TRK_EN, HIST_CFG=0x1403)
    plan = STATUS_PLAN + [("records", list(range(6)))]
    summary = [
        "Review, wide pulses and a fractional PRI: twenty-one 2,400-cell sweeps,",
        "cells 0 to 299 invalid, BLANK_EN clear so that only predicted cells are",
        "blanked. One interferer sends 40-word pulses every 700 words, exactly on",
        "time, so that a window of 996 to 1004 meets a pulse over cells 1000 to",
        "1039 of the sweep that starts at word 24000. Its track must confirm and",
        "blank. The other has a PRI of 213 1/3 words and is tracked for over 200",
        "PRIs.",
    ]
    return Case("review_wide", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS),
                presets=presets_around(0x5A))


def case_review_sparse():
    sweeps = standard_sweeps(5) + standard_sweeps(4, 8000, valid=((BLIND, 1299),))
    switch = 5 * 2500
    sources = [
        Interferer(613, 431, 4, 7000),
        Interferer(1409, 577, 3, 6000, stop=switch + 900),
    ]
    words, position = build_stream(sweeps, sources, seed=43)
    config = settings(ALL_ON)
    plan = STATUS_PLAN + [("records", list(range(6)))]
    summary = [
        "Review, long sweep period: five 2,500-cell sweeps, then four 8,000-cell",
        "sweeps with valid cells 300 to 1299 only, so that one window in eight",
        "lies in active cells. The interferer with a PRI of 431 words must keep",
        "its confirmed track with no miss. The interferer with a PRI of 577 words",
        "stops, and its track is dropped after four observed misses, by which time",
        "about 27 of its windows have closed.",
    ]
    return Case("review_sparse", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS),
                presets=presets_around(0x21))


def case_review_switch():
    wide = ((BLIND, 2047),)
    narrow = ((BLIND, 949),)
    sweeps = standard_sweeps(5, 2500, wide)
    for n in range(10):
        valid = ((BLIND, 499), (541, 949)) if n % 3 == 1 else narrow
        sweeps.append(Sweep(1000, list(valid)))
    for n in range(4):
        valid = ((BLIND, 1199), (1261, 2047)) if n == 2 else wide
        sweeps.append(Sweep(2500, list(valid)))
    gap_start = sum(s.length for s in sweeps)
    sweeps += [Sweep(2500, []) for _ in range(4)]
    sweeps += standard_sweeps(2, 2500, wide)
    sources = [
        Interferer(523, 377, 3, 7000, stop=gap_start),
        Interferer(1187, 829, 6, 9000, stop=gap_start),
    ]
    words, position = build_stream(sweeps, sources, seed=47)
    config = settings(ALL_ON, STALE=0x0018)
    plan = STATUS_PLAN + [("records", list(range(6)))]
    summary = [
        "Review, sweep length, gaps, time base wrap and stale drop: five",
        "2,500-cell sweeps, ten 1,000-cell sweeps with valid cells 300 to 949,",
        "four 2,500-cell sweeps, four sweeps with vin_valid low throughout and two",
        "clean sweeps. Some sweeps have a further gap of invalid cells. Two",
        "interferers (PRI 377 and 829 words) are tracked across the switches. The",
        "TIME preset puts the 2^24 wrap of the time base at a time when both",
        "tracks are confirmed. The interferers stop at the invalid sweeps, and",
        "with STALE at 0x18 (6,144 words) both tracks are dropped as stale there.",
    ]
    return Case("review_switch", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS),
                presets=[((1 << 24) - w) for w in range(20000, 30000, 64)])


def case_slots():
    # A PRI of 999 words against 2,331-word sweeps moves every pulse by a
    # third of the PRI from one sweep to the next. The interferers' phases
    # all lie within that third, so no pulse meets a pulse of the two
    # previous sweeps. HIST_CFG takes differences from 996 to 1,023 words
    # only, and interferers that start together are more than 24 words
    # apart in phase, so no difference between two of them spawns a track.
    length = 2331
    count = 18
    pri = 999
    sweeps = standard_sweeps(count, length)
    rng = random.Random(61)
    total = N_SLOTS + 2
    phases = [(25 * index) // 2 for index in range(total)]
    begin = 2 * length + 400
    stop = 9 * length
    stopped = set(range(2, 13, 2)) | set(range(3, 14, 2))
    sources = []
    for index in range(total):
        first = begin + phases[index] + (0 if index % 2 == 0 else 3 * pri)
        sources.append(Interferer(first, pri, rng.randint(2, 5), rng.randint(6000, 9000),
                                  stop=stop if index in stopped else None))
    for index in range(3, 14, 2):
        sources.append(Interferer(13 * length + 400 + phases[index], pri, rng.randint(2, 5),
                                  rng.randint(6000, 9000)))
    words, position = build_stream(sweeps, sources, seed=67)
    config = settings(ALL_ON, SPAWN_THR=0x0001, HIST_CFG=0xF902)
    plan = STATUS_PLAN + [("records", "all")]
    summary = [
        "Slots: eighteen 2,331-cell sweeps, cells 0 to 299 invalid, and %d" % total,
        "interferers with a PRI of 999 words in two groups that start three PRIs",
        "apart. Every slot takes a track, and two spawns are skipped while all",
        "slots are valid. Twelve interferers stop at sweep 9 and their tracks in",
        "slots 1 to 6 and 14 to 19 are dropped by misses. The skipped interferers",
        "spawn into slots 1 and 2, and six new interferers from sweep 13 on spawn",
        "into six more of the freed slots. The record of every slot is read back.",
    ]
    return Case("slots", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS),
                presets=presets_around(0x52))


def slot_gap_sources(length, pri):
    rng = random.Random(61)
    phases = [(25 * index) // 2 for index in range(N_SLOTS + 2)]
    begin = 2 * length + 400
    return [Interferer(begin + phase + (0 if index % 2 == 0 else 3 * pri), pri,
                       rng.randint(2, 5), rng.randint(6000, 9000))
            for index, phase in enumerate(phases)]


def case_slot_gap():
    # The interferers are those of the slots case, none of them stopping.
    # A first model run finds the one whose track spawns into slot 19, and
    # from word `hidden` on its pulses fall in short runs of invalid cells.
    # The cells past the pulse stay valid, so the words between the end of
    # each window of slot 19 and its close are active.
    length = 2331
    count = 12
    pri = 999
    hidden = 7 * length
    sweeps = standard_sweeps(count, length)
    sources = slot_gap_sources(length, pri)
    config = settings(ALL_ON, SPAWN_THR=0x0001, HIST_CFG=0xF902)
    plan = STATUS_PLAN + [("records", "all")]
    presets = presets_around(0x5A)
    words, position = build_stream(sweeps, sources, seed=67)
    probe = Case("slot_gap", [], words, position, config, plan)
    _, core = run_model(probe, probe.base_timing, presets[0])
    spawn = next(e for e in core.events if e[1] == "spawn" and e[2] == 19)
    word = (spawn[3] - presets[0]) & irb.MASK24
    source = next(s for s in sources if any(abs(start - word) <= 2 for start in s.starts(len(words))))

    for start in source.starts(len(words)):
        if start < hidden:
            continue
        for n in range(start - 1, min(start + source.width, len(words))):
            sos, valid, data = words[n]
            words[n] = (sos, 0, data)

    def require(core):
        if not core.slots[19].valid:
            raise irb.ModelError("slot_gap: slot 19 holds no track at the end")
        misses = [e for e in core.events if e[1] == "miss" and e[2] == 19]
        if misses:
            raise irb.ModelError("slot_gap: slot 19 counts %d misses" % len(misses))

    summary = [
        "Slot gap: twelve 2,331-cell sweeps, cells 0 to 299 invalid, and the",
        "%d interferers of the slots case with a PRI of 999 words, none of" % len(sources),
        "which stops. From word %d on, every pulse of the interferer whose" % hidden,
        "track is in slot 19 falls in invalid cells, from the cell before it to",
        "its last cell. Each window of slot 19 then holds inactive cells followed",
        "by active ones before it closes, so it is not observable, and the track",
        "counts no miss and stays valid. The record of every slot is read back.",
    ]
    return Case("slot_gap", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS), presets=presets, require=require)


def case_bitmap_fill():
    # Short sweeps stop the clear of the next bitmap early, so the current
    # bitmap of the fourth sweep still holds the zeros of the memory fill in
    # its upper words.
    sweeps = [Sweep(32, [(0, 31)]) for _ in range(3)] + [Sweep(2100, [(0, 2047)])]
    words, position = build_stream(sweeps, [], seed=53)
    config = [(irb.CTRL, irb.PRED_EN)]
    plan = [("read", irb.TRACKS), ("read", irb.SWEEP_LO), ("read", irb.SWEEP_HI),
            ("read", irb.QUEUE)]
    summary = [
        "Bitmap fill: three sweeps of 32 words, then one of 2,100 words with",
        "every cell valid, right after a reset. CTRL sets PRED_EN alone. The",
        "predictor cannot finish the clear of the next bitmap within a 32-word",
        "sweep, so the fourth sweep reads words of the bitmap that only the",
        "memory fill has written. No cell may be blanked. STATUS is not checked,",
        "because the short sweeps set PRED_LATE.",
    ]
    return Case("bitmap_fill", summary, words, position, config, plan, timings=[],
                presets=presets_around(0x3D))


def case_long_pri():
    length = 2200
    sweeps = standard_sweeps(19, length)
    sources = [
        Interferer(2 * length + 400, 4 * length, 3, 7000, stop=14 * length),
        Interferer(9 * length + 1450, 20 * length, 300, 6000),
    ]
    words, position = build_stream(sweeps, sources, seed=59)
    config = settings(irb.DET_EN | irb.PRED_EN | irb.TRK_EN, SPAWN_THR=0x0000,
                      TRK_CFG=0x0000, HIST_CFG=0x8006)
    plan = STATUS_PLAN + [("records", [0, 1])]
    summary = [
        "Long PRI: nineteen 2,200-cell sweeps, cells 0 to 299 invalid, and one",
        "interferer with a PRI of 8,800 words, four sweeps, at cell 400.",
        "SPAWN_THR and TRK_CFG are 0, so that the second pulse spawns a track,",
        "the third confirms it and the first observed miss drops it. HIST_CFG",
        "sets SHIFT 6 and MIN_BIN 128. BLANK_EN is clear, so only the predicted",
        "pulse of the sweep at word 30,800 is blanked. The interferer stops",
        "after it and the track is dropped at its next window. A single pulse",
        "of 300 words at cell 1450 of sweep 9 gives a run that ends with its",
        "255th word and a second descriptor for the rest.",
    ]
    return Case("long_pri", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS),
                presets=presets_around(0x44))


def case_sweep_start():
    # The two sweeps before HIST_READY are longer than the rest, and later
    # sweeps write cells 0 to 649 only. The cell just past the end of any
    # later sweep therefore keeps the noise of the early sweeps.
    lengths = [1000, 1000, 800, 700, 900, 750, 850, 700, 800, 950, 800, 900, 700, 850]
    sweeps = [Sweep(length, [(0, 999 if index < 2 else 649)])
              for index, length in enumerate(lengths)]
    extra = [0] * sum(lengths)
    base = 0
    for index, length in enumerate(lengths):
        for cell in range(3):
            extra[base + cell] += 3000 + 1600 * index
        base += length
    words, position = build_stream(sweeps, [], seed=71, extra=extra)
    config = settings(irb.DET_EN | irb.BLANK_EN)

    def require(core):
        if core.flags != 3 * (len(lengths) - 2):
            raise irb.ModelError("sweep_start: %d flagged cells" % core.flags)

    plan = STATUS_PLAN
    summary = [
        "Sweep start: two sweeps of 1,000 cells with every cell valid, then",
        "twelve sweeps of 700 to 950 cells with valid cells 0 to 649, so that the",
        "sos word is an active cell. A pulse over cells 0 to 2 of every sweep",
        "rises by 1,600 from one sweep to the next. It is flagged against both",
        "previous sweeps, and the sos word is blanked with the mean of the two",
        "previous pulses. Only the detector acts (DET_EN and BLANK_EN), so no",
        "claim, spawn or drop can fall in the first cells of a sweep.",
    ]
    return Case("sweep_start", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS),
                presets=presets_around(0x63), require=require)


def case_long_slot():
    # All five interferers share a PRI of seven sweeps and start one sweep
    # apart. HIST_CFG takes differences from 14,656 to 16,383 words only, so
    # a difference between two interferers is either below that range or
    # above it, and each second pulse spawns the track of its own source.
    length = 2100
    pri = 7 * length
    sweeps = standard_sweeps(28, length)
    sources = [Interferer((2 + index) * length + 500 + 200 * index, pri, width, amplitude)
               for index, (width, amplitude) in enumerate([(3, 7000), (2, 6500), (4, 8000),
                                                            (3, 7500)])]
    early = 6 * length + 1300 + 2 * pri - 2
    sources.append(Interferer(6 * length + 1300, pri, 3, 9000, jitter={2: -2}))
    words, position = build_stream(sweeps, sources, seed=73)
    config = settings(ALL_ON, SPAWN_THR=0x0001, TRK_CFG=0x0042, HIST_CFG=0xE506)

    def require(core):
        spawns = [(e[2], e[4]) for e in core.events if e[1] == "spawn"]
        if spawns != [(index, pri) for index in range(5)]:
            raise irb.ModelError("long_slot: spawns %s" % spawns)
        claims = [e[4] for e in core.events if e[1] == "claim" and e[2] == 4]
        if len(claims) != 2 or claims[0] != -2:
            raise irb.ModelError("long_slot: claim errors of slot 4 %s" % claims)

    plan = STATUS_PLAN + [("records", list(range(6)))]
    summary = [
        "Long PRI in slot 4: twenty-eight 2,100-cell sweeps, cells 0 to 299",
        "invalid, and five interferers with a PRI of 14,700 words, seven sweeps,",
        "that start one sweep apart. SPAWN_THR is 1 and HIST_CFG sets SHIFT 6 and",
        "MIN_BIN 229, so that only differences of 14,656 to 16,383 words count and",
        "every second pulse spawns the track of its own interferer, in slots 0",
        "to 4. The third pulse of the last interferer comes two words early, so",
        "the first claim of slot 4 refines a PRI of more than 2^13 words by a",
        "negative error. The fourth pulse must be claimed in the window that the",
        "refined PRI places.",
    ]
    # The claim centre of the early pulse is summed in carry-save form from
    # its arrival, the PRI and the error. Only a preset that leaves bit 13 of
    # that arrival clear makes the sum depend on the carry of the PRI's bit 13.
    presets = [p for p in presets_around(0x6B) if not (p + early) & 0x2000]
    return Case("long_slot", summary, words, position, config, plan,
                timings=normal_timings(20.0 / CLK_NS),
                presets=presets, require=require)


# =============================================================================
# Files
# =============================================================================

def write_case(case, outputs, core, checks, preset, variants):
    folder = os.path.join(CASE_DIR, case.name)
    os.makedirs(folder, exist_ok=True)

    config = with_preset(case.config, preset) if case.config or preset is not None else []
    with open(os.path.join(folder, "config.hex"), "w") as f:
        for addr, value in config:
            f.write("%02X\n%04X\n" % (addr, value))
        f.write("FF\n")

    with open(os.path.join(folder, "stim.hex"), "w") as f:
        for sos, valid, data in case.words:
            f.write("%05X\n" % ((sos << 17) | (valid << 16) | data))

    with open(os.path.join(folder, "expect.hex"), "w") as f:
        for sos, valid, data in outputs:
            f.write("%05X\n" % ((sos << 17) | (valid << 16) | data))

    with open(os.path.join(folder, "check.hex"), "w") as f:
        for addr, value in checks:
            f.write("%02X\n%04X\n" % (addr, value))
        f.write("FF\n")

    blanked = sum(1 for a, b in zip(case.words, outputs) if a != b)
    sweeps = sum(1 for w in case.words if w[0])
    with open(os.path.join(folder, "info.txt"), "w") as f:
        f.write("Generated by model/gen_cases.py from the reference model in model/irb_model.py.\n")
        f.write("Do not edit. Run make cases to regenerate.\n")
        for line in case.summary:
            f.write(line + "\n")
        f.write("Words: %d in %d sweeps.\n" % (len(case.words), sweeps))
        f.write("Sample period: %.2f ns.\n" % case.period_ns)
        if preset is not None and case.lead_words:
            f.write("TIME preset: 0x%06X (%d idle word read at this time, then the stream).\n"
                    % (preset, case.lead_words))
        elif preset is not None:
            f.write("TIME preset: 0x%06X (first stream word read at this time).\n" % preset)
            wrap = (1 << 24) - preset
            if wrap < len(case.words):
                f.write("The time base wraps at stream word %d, or up to %d words earlier\n"
                        % (wrap, PRESET_SLACK))
                f.write("when the testbench feeds idle words after the TIME_HI write.\n")
        f.write("Flagged cells: %d. Descriptors: %d. Output words changed: %d.\n"
                % (core.flags, core.descriptors, blanked))
        kinds = {}
        for event in core.events:
            kinds[event[1]] = kinds.get(event[1], 0) + 1
        f.write("Model events: %s.\n" % ", ".join("%s %d" % item for item in sorted(kinds.items())))
        f.write("Model queue maximum: %d. Model DROP_COUNT: %d. Predictor estimate: %d core cycles.\n"
                % (core.queue_max, core.drop_count, core.predictor_cycles_max))
        for timing, other in variants:
            f.write("Same outputs and checks under timing %s (queue maximum %d, drops %d).\n"
                    % (timing.name, other.queue_max, other.drop_count))
        f.write("Checks: %d register reads.\n" % sum(1 for a, _ in checks if a < 0x80))


def main():
    builders = [case_workload, case_throughput, case_tracks, case_review_wide,
                case_review_sparse, case_review_switch, case_spi, case_slots, case_slot_gap,
                case_bitmap_fill,
                case_long_pri, case_sweep_start, case_long_slot]
    if len(sys.argv) > 1:
        builders = [b for b in builders if b.__name__[5:] in sys.argv[1:]]
    for builder in builders:
        case = builder()
        outputs, core, checks, preset, variants = evaluate(case)
        write_case(case, outputs, core, checks, preset, variants)
        print("%-14s %6d words  %4d checks" % (case.name, len(case.words),
                                               sum(1 for a, _ in checks if a < 0x80)))


if __name__ == "__main__":
    main()
