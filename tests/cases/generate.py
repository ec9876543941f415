#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : testbench case folders from the reference model
# ---------------------------------------------------------------------------

import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

CASES = Path(__file__).resolve().parent
ROOT = CASES.parents[1]
sys.path.insert(0, str(ROOT / "model"))

import waxwing_model as wm

# ---------------------------------------------------------------------------
# Pulse and templates
# ---------------------------------------------------------------------------

SIGMA             = 1.5
UNDERSHOOT        = 0.15
UNDERSHOOT_DELAY  = 3.5
UNDERSHOOT_SIGMA  = 2.5
TEMPLATE_PEAK     = 2047
TEMPLATE_PEAK_TAP = 7
COARSE_SHIFT      = 7 / 16
NOISE             = 2.0

# Echo peaks in a short record lie in [10, 26), one ambiguity interval, and
# an echo at sample t of the window fits near 128 (t - 7).
FOLD_LOW          = 10.0
FOLD_SPAN         = 16
R_AMB_FOLDED      = 128 * FOLD_SPAN
R_AMB_WIDE        = 0x80000


def raw_pulse(x):
    main = math.exp(-0.5 * (x / SIGMA) ** 2)
    tail = math.exp(-0.5 * ((x - UNDERSHOOT_DELAY) / UNDERSHOOT_SIGMA) ** 2)
    return main - UNDERSHOOT * tail


PULSE_PEAK = max(raw_pulse(step / 1000) for step in range(-1000, 1000))


def pulse(x):
    """Receiver response of unit height, with the undershoot of an AC-coupled front end."""
    return raw_pulse(x) / PULSE_PEAK


def template(shift):
    return [round(TEMPLATE_PEAK * pulse(n - TEMPLATE_PEAK_TAP - shift)) for n in range(wm.TEMPLATE_TAPS)]


COARSE = template(COARSE_SHIFT)
PHASES = [template(p / 8) for p in range(wm.PHASES)]


def fold(position):
    """Peak inside a short record and candidate index for a true position in samples."""
    k = math.floor((position - FOLD_LOW) / FOLD_SPAN)
    return position - FOLD_SPAN * k, k


# ---------------------------------------------------------------------------
# Shots
# ---------------------------------------------------------------------------

@dataclass
class Shot:
    column:   int
    line:     int
    groups:   int
    echoes:   list = field(default_factory=list)
    truth:    list = field(default_factory=list)


def synthesize(shot, baseline, rng):
    samples = []
    for i in range(4 * shot.groups):
        value = baseline + rng.gauss(0.0, NOISE)
        for position, amplitude in shot.echoes:
            value += amplitude * pulse(i - position)
        samples.append(min(4095, max(0, round(value))))
    return wm.Record(column=shot.column, line=shot.line, samples=samples)


def terminator(baseline, rng, column=0, line=0):
    """An echo-free record that ends the last one, so that its windows complete."""
    return synthesize(Shot(column, line, wm.MIN_GROUPS), baseline, rng)


# ---------------------------------------------------------------------------
# Lane streams
# ---------------------------------------------------------------------------

@dataclass
class Lanes:
    skew:    tuple = (0, 0, 0, 0)
    spread:  bool = False
    gap:     int = 0
    fillers: bool = False
    before:  tuple = ()


def filler_word(rng, fillers):
    if not fillers:
        return wm.IDLE_WORD
    choice = rng.randrange(4)
    if choice == 0:
        return 0xC000 | rng.randrange(0x1000)
    if choice == 1:
        return 0x4000 | rng.randrange(0x1000)
    return wm.IDLE_WORD


def lane_streams(records, layout, rng):
    lanes = [[wm.IDLE_WORD] * skew for skew in layout.skew]
    starts = []
    for index, record in enumerate(records):
        if layout.before:
            gap = layout.before[index]
        else:
            gap = rng.randint(0, layout.gap) if layout.gap else 0
        for lane in range(wm.LANES):
            lanes[lane] += [filler_word(rng, layout.fillers) for _ in range(gap)]
        starts.append(len(lanes[0]))
        if layout.spread:
            positions = [rng.randint(0, record.groups) for _ in range(wm.LANES)]
        else:
            positions = [rng.randint(0, record.groups)] * wm.LANES
        words = wm.record_lane_words(record, positions)
        for lane in range(wm.LANES):
            lanes[lane] += words[lane]
    return lanes, starts


# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------

TURN = 1 << 32


def horizontal_angle(cycle, rng):
    return (0xF0000000 + 21475 * cycle + rng.randint(-64, 64)) % TURN


def vertical_angle(cycle, rng):
    phase = (cycle % 12000) / 12000
    triangle = 4 * phase - 1 if phase < 0.5 else 3 - 4 * phase
    return (0x10000000 + round(0x02000000 * triangle) + rng.randint(-64, 64)) % TURN


def encoder_axis(axis, first, interval, last, rng, gaps=()):
    samples = []
    cycle = first
    while cycle <= last:
        if not any(low <= cycle < high for low, high in gaps):
            angle = horizontal_angle(cycle, rng) if axis == 0 else vertical_angle(cycle, rng)
            samples.append((cycle, axis, angle))
        cycle += interval
    return samples


def encoder_stream(*axes):
    """Both axes in offer order; a sample that meets another is offered one cycle later."""
    stream = []
    for cycle, axis, angle in sorted(sample for samples in axes for sample in samples):
        if stream and cycle <= stream[-1][0]:
            cycle = stream[-1][0] + 1
        stream.append((cycle, axis, angle))
    return stream


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

THRESHOLD = 96
TOLERANCE = 768


@dataclass
class Case:
    name:      str
    seed:      int
    baseline:  int
    threshold: int
    n_cand:    int
    r_amb:     int
    tolerance: int
    age_limit: int
    records:   list
    layout:    Lanes
    encoder:   list
    ppm:       list = field(default_factory=list)
    notes:     list = field(default_factory=list)
    lanes:     list = field(default_factory=list)
    starts:    list = field(default_factory=list)
    result:    object = None

    def config(self):
        writes = []
        for t in range(wm.TEMPLATES):
            taps = COARSE if t == 0 else PHASES[t - 1]
            for n, tap in enumerate(taps):
                writes.append((wm.template_address(t, n), tap & 0xFFF))
        writes += [
            (wm.REG_BASELINE,  self.baseline),
            (wm.REG_THRESHOLD, self.threshold),
            (wm.REG_N_CAND,    self.n_cand),
            (wm.REG_R_AMB,     self.r_amb),
            (wm.REG_TOLERANCE, self.tolerance),
            (wm.REG_AGE_LIMIT, self.age_limit),
            (wm.REG_CONTROL,   1),
        ]
        return writes

    def model_config(self):
        config = wm.Config()
        for address, data in self.config():
            config.write(address, data)
        return config


def standard_encoder(horizontal, vertical):
    def build(last, rng):
        return encoder_stream(encoder_axis(0, 0, horizontal, last, rng), encoder_axis(1, 37, vertical, last, rng))
    return build


def build_case(name, seed, rng, shots, baseline, n_cand, r_amb, tolerance, layout, encoder,
               threshold=THRESHOLD, ppm=()):
    """Synthesizes the records, lays out the lane streams and runs them through the model."""
    records = [synthesize(shot, baseline, rng) for shot in shots]
    records.append(terminator(baseline, rng, line=shots[-1].line))
    return records_case(name, seed, rng, records, baseline, n_cand, r_amb, tolerance, layout, encoder,
                        threshold, ppm)


def records_case(name, seed, rng, records, baseline, n_cand, r_amb, tolerance, layout, encoder,
                 threshold=THRESHOLD, ppm=()):
    """Lays out the lane streams of finished records and runs them through the model."""
    for index, record in enumerate(records):
        record.sequence = index % 4
    lane_rng = random.Random(seed + 1)
    lanes, starts = lane_streams(records, layout, lane_rng)
    last = max(len(lane) for lane in lanes) + 2500
    case = Case(name, seed, baseline, threshold, n_cand, r_amb, tolerance, wm.AGE_LIMIT_MAX, records, layout,
                encoder(last, rng), list(ppm), lanes=lanes, starts=starts)

    # the model's own deskew must give back the records
    seen, errors = wm.deskew(lanes)
    assert errors == 0 and len(seen) == len(records)
    for built, delivered in zip(records, seen):
        assert (built.column, built.line, built.sequence, built.samples) == \
               (delivered.column, delivered.line, delivered.sequence, delivered.samples)

    case.result = wm.run_records(seen, case.model_config())
    assert all(window.complete for window in case.result.windows)
    assert len(case.result.points) == len(case.result.windows)
    return case


def assert_single_k(case):
    """Every decision is k = 0, and stays so whatever subset of the points is delivered."""
    ranges = [point.fit.range for point in case.result.points]
    assert all(point.decision.k == 0 for point in case.result.points)
    if case.n_cand > 1:
        assert case.r_amb > max(ranges) - min(ranges) + case.tolerance


def mixed_shots(count, rng, first_line, echo_weights, columns=200):
    """Records of 8 to 24 groups with 0 to 2 echoes, each column and line pair used once."""
    shots = []
    for index in range(count):
        groups = rng.randint(8, 24)
        echoes = rng.choices((0, 1, 2), weights=echo_weights)[0]
        if groups < 16:
            echoes = min(echoes, 1)
        positions = []
        if echoes == 1:
            positions.append(rng.uniform(10.0, 4 * groups - 6.0))
        if echoes == 2:
            positions.append(rng.uniform(10.0, 4 * groups - 40.0))
            positions.append(rng.uniform(positions[0] + 26.0, 4 * groups - 6.0))
        shots.append(Shot(column=100 + index % columns, line=first_line + index // columns, groups=groups,
                          echoes=[(p, rng.uniform(200.0, 2600.0)) for p in positions]))
    return shots


def traffic_case(name, seed, count, baseline, n_cand, layout, first_line, echo_weights=(2, 5, 3),
                 threshold=THRESHOLD, quiet_start=0):
    rng = random.Random(seed)
    shots = mixed_shots(count, rng, first_line, echo_weights)
    if quiet_start:
        # one echo in the first record, then echo-free records while its window is fitted
        shots[0].groups = 24
        shots[0].echoes = [(12.0, 1800.0)]
        for shot in shots[1:1 + quiet_start]:
            shot.echoes = []
    case = build_case(name, seed, rng, shots, baseline, n_cand, R_AMB_WIDE, TOLERANCE, layout,
                      standard_encoder(150, 330), threshold=threshold)
    assert_single_k(case)
    return case


# ---------------------------------------------------------------------------
# workload
# ---------------------------------------------------------------------------

def workload():
    rng = random.Random(101)
    shots = []
    for index in range(1200):
        first = (rng.uniform(10.0, 20.0), rng.uniform(250.0, 2600.0))
        second = (rng.uniform(44.0, 57.0), rng.uniform(250.0, 2600.0))
        shots.append(Shot(column=index % 1024, line=index // 1024, groups=16, echoes=[first, second]))
    case = build_case("workload", 101, rng, shots, 512, 8, R_AMB_WIDE, TOLERANCE, Lanes(skew=(0, 2, 1, 3)),
                      standard_encoder(97, 211))
    assert_single_k(case)
    assert case.result.merged == 0
    return case


# ---------------------------------------------------------------------------
# sustained and encoder_limits
# ---------------------------------------------------------------------------

def surface(line, column):
    return 12.0 + 0.8 * column + 1.2 * line + 3.0 * math.sin(2 * math.pi * column / 37 + line / 5)


def ambiguous_shots(lines, columns, rng):
    """The surface starts again at every block of consecutive columns."""
    shots = []
    for line in range(lines):
        index = 0
        for place, column in enumerate(columns):
            index = index + 1 if place > 0 and column == columns[place - 1] + 1 else 0
            position, k = fold(surface(line, index) + rng.uniform(-0.2, 0.2))
            shots.append(Shot(column=column, line=line, groups=8,
                              echoes=[(position, rng.uniform(300.0, 2600.0))], truth=[k]))
    return shots


def check_resolution(case, shots, minimum):
    truth = [k for shot in shots for k in shot.truth]
    chosen = [point.decision.k for point in case.result.points]
    assert len(truth) == len(chosen)
    agree = sum(1 for t, c in zip(truth, chosen) if t == c) / len(truth)
    assert agree >= minimum, f"{case.name}: only {agree:.3f} of decisions match the scene"
    assert sum(1 for k in chosen if k > 0) > len(chosen) // 2
    case.notes.append(f"{agree:.3f} of decisions equal the scene's k, {max(chosen)} is the largest k")


# Three blocks of columns, so that both line parities reach the upper line
# buffers. The first point of each block has no current-line neighbor, so
# from line 10 on it resolves its k above 0 from the previous line alone.
SUSTAINED_COLUMNS = list(range(0, 64)) + list(range(600, 618)) + list(range(730, 748))


def sustained():
    rng = random.Random(202)
    shots = ambiguous_shots(24, SUSTAINED_COLUMNS, rng)
    case = build_case("sustained", 202, rng, shots, 512, 8, R_AMB_FOLDED, TOLERANCE, Lanes(skew=(1, 0, 3, 2)),
                      standard_encoder(100, 300))
    check_resolution(case, shots, 0.99)
    starts = [(shot.line % 2, point.decision.k) for shot, point in zip(shots, case.result.points)
              if shot.column in (600, 730)]
    for parity in (0, 1):
        assert sum(1 for odd, k in starts if odd == parity and k > 0) >= 8
    return case


def limited_encoder(last, rng):
    """Intervals of 500 and 1,000 cycles, nothing before cycle 1,500 and a horizontal gap."""
    return encoder_stream(encoder_axis(0, 1500, 500, last, rng, gaps=[(8000, 11500)]),
                          encoder_axis(1, 2300, 1000, last, rng))


def encoder_limits():
    rng = random.Random(303)
    shots = ambiguous_shots(18, list(range(100)), rng)
    case = build_case("encoder_limits", 303, rng, shots, 512, 8, R_AMB_FOLDED, TOLERANCE, Lanes(skew=(0, 1, 2, 3)),
                      limited_encoder)
    check_resolution(case, shots, 0.99)
    case.notes.append("no encoder sample before cycle 1500, horizontal gap 8000 to 11500")
    return case


# ---------------------------------------------------------------------------
# Long records with an encoder sample of each axis every 8 cycles
# ---------------------------------------------------------------------------

TRIANGLE       = (500, 1000, 1500, 1500, 1000, 500)
LONG_GROUPS    = 400
FAST_BASELINE  = 100
FAST_THRESHOLD = 120


def fast_encoder(last, rng):
    return encoder_stream(encoder_axis(0, 0, 8, last, rng), encoder_axis(1, 4, 8, last, rng))


def triangle_record(column, line, groups, pulse_groups, rng):
    """Noise from 60 to 200, and a triangular pulse that triggers in each group listed."""
    samples = [rng.randint(60, 200) for _ in range(4 * groups)]
    for group in pulse_groups:
        first = 4 * group + rng.randrange(4)
        for offset, height in enumerate(TRIANGLE):
            samples[first + offset] += height
    return wm.Record(column=column, line=line, samples=samples)


def long_records(count, pulse_groups, rng):
    records = [triangle_record(index % 1024, index // 1024, LONG_GROUPS, pulse_groups, rng)
               for index in range(count)]
    records.append(terminator(FAST_BASELINE, rng, line=records[-1].line))
    return records


# 39 echoes in every record of about 403 cycles, one per 10.34 cycles, just
# below the rated load. A record change that cost the angle merge more than
# about 13 cycles would let the backlog grow past the record banks within
# the 150 records.
def encoder_fast():
    rng = random.Random(1212)
    records = long_records(150, range(8, 389, 10), rng)
    case = records_case("encoder_fast", 1212, rng, records, FAST_BASELINE, 8, 1024, 300,
                        Lanes(skew=(0, 3, 1, 2), spread=True, gap=1), fast_encoder, threshold=FAST_THRESHOLD)
    assert case.result.echoes == 150 * 39 and case.result.merged == 0
    return case


# 56 echoes in every record, one per 7.2 cycles, so that the output stays
# backlogged from the sixth record on. R_AMB is wide, so that every point
# takes k = 0 whichever windows are dropped.
def workload_long():
    rng = random.Random(1313)
    records = long_records(40, range(8, 394, 7), rng)
    case = records_case("workload_long", 1313, rng, records, FAST_BASELINE, 8, R_AMB_WIDE, TOLERANCE,
                        Lanes(skew=(2, 0, 3, 1), spread=True, gap=1), fast_encoder, threshold=FAST_THRESHOLD)
    assert_single_k(case)
    assert case.result.merged == 0
    return case


# ---------------------------------------------------------------------------
# single_engine
# ---------------------------------------------------------------------------

# Sample 4g + 2 is the first above BASELINE + THRESHOLD, so the pulse
# triggers in group g.
SINGLE_PULSE   = (220, 800, 1600, 2000, 1600, 800, 220)
SINGLE_GROUPS  = 20
SINGLE_SETTLE  = 64


def single_record(column, trigger_group):
    samples = [FAST_BASELINE] * (4 * SINGLE_GROUPS)
    for offset, value in enumerate(SINGLE_PULSE):
        if 4 * trigger_group + 1 + offset < len(samples):
            samples[4 * trigger_group + 1 + offset] = value
    return wm.Record(column=column, line=0, samples=samples)


def single_pairs():
    """(idle words, groups of A's window past its record, B's trigger group) of each pair."""
    pairs = [(gap, past, trigger) for gap in (30, 300, 3000, 10000) for past in (1, 3, 5) for trigger in (0, 2, 4)]
    pairs += [(30, past, trigger) for past in (2, 4) for trigger in (0, 2, 4)]
    return pairs


# Record A's window runs past A's end and completes only when B's alignment
# words arrive, so its last groups are written while B's first groups come
# in. With one engine both windows go to the same record bank.
def single_engine():
    rng = random.Random(1414)
    records = []
    before = []
    for number, (gap, past, trigger) in enumerate(single_pairs()):
        records.append(single_record(2 * number, SINGLE_GROUPS - 6 + past))
        records.append(single_record(2 * number + 1, trigger))
        before += [SINGLE_SETTLE if number else 0, gap]
    records.append(terminator(FAST_BASELINE, rng, column=1023))
    before.append(SINGLE_SETTLE)
    case = records_case("single_engine", 1414, rng, records, FAST_BASELINE, 1, 0, 0,
                        Lanes(skew=(0, 2, 1, 3), spread=True, before=tuple(before)), standard_encoder(150, 330),
                        threshold=FAST_THRESHOLD)
    for number, (gap, past, trigger) in enumerate(single_pairs()):
        first, second = case.result.windows[2 * number:2 * number + 2]
        assert first.start_group + wm.WINDOW_GROUPS - SINGLE_GROUPS == past
        assert second.triggers[0] // wm.LANES == trigger
    case.notes.append(f"{len(single_pairs())} pairs, idle gaps of 30 to 10,000 words")
    return case


# ---------------------------------------------------------------------------
# single_engine_cut
# ---------------------------------------------------------------------------

CUT_GROUPS       = 29
CUT_TAIL_GROUPS  = 12
CHAIN_COUNT      = 15
CHAIN_LENGTH     = 5
CHAIN_GAPS       = (20, 60)
CHAIN_SPACING    = 34


def pulse_record(column, line, groups, trigger_groups):
    """Every sample BASELINE but the single-engine pulse, which triggers in each group listed."""
    samples = [FAST_BASELINE] * (4 * groups)
    for group in trigger_groups:
        for offset, value in enumerate(SINGLE_PULSE):
            if 4 * group + 1 + offset < len(samples):
                samples[4 * group + 1 + offset] = value
    return wm.Record(column=column, line=line, samples=samples)


def cut_pairs():
    """(idle words, groups of A's window past its record, B's first trigger group, second one's distance)."""
    return [(gap, past, first, distance) for gap in (30, 300) for past in (1, 3, 5) for first in (0, 2, 4)
            for distance in (34, 40, 48)]


# Words from one trigger to the next across a record change, the alignment
# word included and the idle word inside the record left out.
def trigger_spacing(groups, trigger, gap, next_trigger):
    return groups - trigger + gap + 1 + next_trigger


# Release 1.4 wrote the BASELINE groups of a cut window after its record had
# ended, ahead of the next record's windows. With one engine every window
# goes to the same bank, so B's second window, or the second record after
# the cut one in a chain, met a write queue that had not drained. Pairs lie
# on line 1 and chains on line 2.
def single_engine_cut():
    rng = random.Random(1515)
    records = []
    before = []
    for gap, past, first, distance in cut_pairs():
        records.append(pulse_record(len(records), 1, CUT_GROUPS, [CUT_GROUPS - 6 + past]))
        before.append(SINGLE_SETTLE if records[:-1] else 0)
        records.append(pulse_record(len(records), 1, first + distance + CUT_TAIL_GROUPS, [first, first + distance]))
        before.append(gap)

    # chains: a cut window, then short records with one window each
    for chain in range(CHAIN_COUNT):
        groups = rng.randint(10, 20)
        trigger = groups - 6 + 1 + chain % 5
        records.append(pulse_record(len(records), 2, groups, [trigger]))
        before.append(SINGLE_SETTLE)
        for _ in range(CHAIN_LENGTH):
            next_groups = rng.randint(8, 12)
            next_trigger = rng.randrange(next_groups)
            gap = rng.randint(*CHAIN_GAPS)
            shortfall = CHAIN_SPACING - trigger_spacing(groups, trigger, gap, next_trigger)
            if shortfall > 0:
                gap += shortfall
            assert CHAIN_GAPS[0] <= gap <= CHAIN_GAPS[1]
            records.append(pulse_record(len(records), 2, next_groups, [next_trigger]))
            before.append(gap)
            groups, trigger = next_groups, next_trigger

    records.append(terminator(FAST_BASELINE, rng, column=1023, line=2))
    before.append(SINGLE_SETTLE)
    case = records_case("single_engine_cut", 1515, rng, records, FAST_BASELINE, 1, 0, 0,
                        Lanes(skew=(1, 3, 0, 2), spread=True, before=tuple(before)), standard_encoder(150, 330),
                        threshold=FAST_THRESHOLD)

    windows = case.result.windows
    assert len(windows) == 3 * len(cut_pairs()) + CHAIN_COUNT * (1 + CHAIN_LENGTH) and case.result.merged == 0
    for number, (gap, past, first, distance) in enumerate(cut_pairs()):
        a, b_first, b_second = windows[3 * number:3 * number + 3]
        assert a.start_group + wm.WINDOW_GROUPS - CUT_GROUPS == past and a.stored < wm.WINDOW_GROUPS
        assert b_first.triggers[0] // wm.LANES == first
        assert (b_second.triggers[0] - b_first.triggers[0]) // wm.LANES == distance
    chained = windows[3 * len(cut_pairs()):]
    cut = sum(1 for window in chained if window.stored < wm.WINDOW_GROUPS)
    case.notes.append(f"{len(cut_pairs())} pairs, {CHAIN_COUNT} chains of {CHAIN_LENGTH} short records, "
                      f"{cut} of {len(chained)} chain windows cut")
    return case


# ---------------------------------------------------------------------------
# ebuf
# ---------------------------------------------------------------------------

def ebuf():
    rng = random.Random(404)
    shots = []
    for block in range(5):
        index = len(shots)
        shots.append(Shot(column=index % 1024, line=index // 1024, groups=wm.MAX_GROUPS,
                          echoes=[(8000.25 + 1000 * block, 1800.0)]))
        for _ in range(390):
            index = len(shots)
            shots.append(Shot(column=index % 1024, line=index // 1024, groups=wm.MIN_GROUPS,
                              echoes=[(18.0 + (index % 8) / 8, 1200.0)]))
    layout = Lanes(skew=(0, 3, 1, 6), spread=True, gap=1, fillers=True)
    ppm = [(200, 200, 200, -200), (-200, -200, -200, -200), (200, -200, 200, -200)]
    case = build_case("ebuf", 404, rng, shots, 480, 1, 0, 0, layout, standard_encoder(150, 330), ppm=ppm)
    assert_single_k(case)
    return case


# ---------------------------------------------------------------------------
# scan_lines
# ---------------------------------------------------------------------------

SCAN_COLUMNS = range(440, 521)

# Column 747 is written in line 10 and read next in line 4095, after a jump
# that clears both sets of valid flags.
JUMP_POSITION = 14.0


def scan_surface(sequence, column):
    if column < 440 or column > 520:
        return 12.0 + 0.2 * (column % 16) + 0.4 * sequence
    return 14.0 + 0.55 * (column - 440) + 0.8 * sequence


def scan_lines():
    rng = random.Random(505)
    shots = []
    probes = {}

    def echo(sequence, line, column, groups=8):
        position, k = fold(scan_surface(sequence, column) + rng.uniform(-0.15, 0.15))
        return Shot(column, line, groups, [(position, rng.uniform(400.0, 2400.0))], [k])

    def dark(line, column):
        return Shot(column, line, 8)

    def probe(name, shot):
        shots.append(shot)
        probes[name] = sum(len(s.echoes) for s in shots) - 1

    def scan(sequence, line, columns, missing=(), runs=0):
        columns = list(columns)
        skipped = set(missing)
        for _ in range(runs):
            start = rng.randint(4, len(columns) - 10)
            skipped |= set(columns[start:start + rng.randint(3, 8)])
        for column in columns:
            shots.append(dark(line, column) if column in skipped else echo(sequence, line, column))

    # lines 0 to 5: first line after reset and the stale column 500
    scan(0, 0, SCAN_COLUMNS)
    scan(1, 1, SCAN_COLUMNS, missing=range(470, 479))
    scan(2, 2, SCAN_COLUMNS, missing=range(491, 521))
    scan(3, 3, SCAN_COLUMNS, runs=2)
    scan(4, 4, SCAN_COLUMNS, missing=range(491, 521))
    scan(5, 5, range(440, 500), missing=range(471, 500))
    probe("stale", Shot(500, 5, 8, [(fold(scan_surface(0, 500))[0] + 0.3, 1500.0)], [None]))
    scan(5, 5, range(501, 521), missing=range(501, 521))

    # line 6: two-echo shots, one alone at column 475
    first = rng.uniform(10.0, 13.5)
    for column in SCAN_COLUMNS:
        if column == 475:
            probe("double", Shot(475, 6, 16, [(first, 1600.0), (first + 28.0, 900.0)], [None, None]))
        elif 471 <= column <= 479:
            shots.append(dark(6, column))
        elif column in (455, 490, 505):
            shot = echo(6, 6, column, groups=16)
            shot.echoes.append((shot.echoes[0][0] + rng.uniform(26.0, 34.0), 700.0))
            shot.truth.append(None)
            shots.append(shot)
        else:
            shots.append(echo(6, 6, column))

    # line 7: column 475 sees only the later echo of line 6
    for column in SCAN_COLUMNS:
        if column == 475:
            probe("later", Shot(475, 7, 8, [(first + 12.0, 1400.0)], [None]))
        elif 466 <= column <= 474:
            shots.append(dark(7, column))
        else:
            shots.append(echo(7, 7, column))

    # line 9 after a skipped line 8: column 470 must not see line 6
    scan(9, 9, range(440, 470), missing=range(440, 470))
    probe("skipped", Shot(470, 9, 8, [(fold(scan_surface(6, 470))[0] + 0.2, 1500.0)], [None]))
    scan(9, 9, range(471, 521), missing=range(471, 476))

    # lines 10, 4094, 4095 (right to left), 0 and 1, with the edge columns
    edges = list(range(0, 7)) + list(SCAN_COLUMNS) + list(range(1017, 1024))
    scan(10, 10, edges, runs=1)
    probe("jump_source", Shot(747, 10, 16, [(JUMP_POSITION + 2 * FOLD_SPAN, 1500.0)], [None]))
    scan(11, 4094, edges, runs=2)
    scan(12, 4095, edges[::-1], runs=1)
    probe("jump", Shot(747, 4095, 8, [(JUMP_POSITION, 1500.0)], [None]))
    scan(13, 0, edges)
    scan(14, 1, edges, runs=2)

    case = build_case("scan_lines", 505, rng, shots, 512, 8, R_AMB_FOLDED, TOLERANCE,
                      Lanes(skew=(2, 0, 1, 0), gap=2), standard_encoder(200, 350))
    points = case.result.points
    assert sum(len(s.echoes) for s in shots) == len(points)

    # stale column 500: line 0 would have voted for k = 2
    stale = points[probes["stale"]]
    old = [p for p in points if (p.window.line, p.window.column) == (0, 500)][0]
    assert stale.decision.k == 0 and not stale.decision.neighbors
    assert abs(stale.fit.range + 2 * R_AMB_FOLDED - old.decision.resolved) <= case.tolerance

    # two-echo column: the later echo gives k = 1, the earlier one would give none
    earlier = points[probes["double"] - 1]
    later = points[probes["later"]]
    assert later.decision.neighbors == [points[probes["double"]].decision.resolved]
    assert later.decision.k == 1
    assert all(abs(later.fit.range + k * R_AMB_FOLDED - earlier.decision.resolved) > case.tolerance
               for k in range(case.n_cand))

    # skipped line: line 6 would have voted for k = 1
    skipped = points[probes["skipped"]]
    line6 = [p.decision.resolved for p in points if p.window.line == 6 and 468 <= p.window.column <= 472]
    assert skipped.decision.k == 0 and not skipped.decision.neighbors
    assert any(abs(skipped.fit.range + R_AMB_FOLDED - n) <= case.tolerance for n in line6)

    # line jump: line 10 would have voted for k = 2 at column 747 of line 4095
    jump = points[probes["jump"]]
    source = points[probes["jump_source"]]
    assert jump.decision.k == 0 and not jump.decision.neighbors
    assert abs(jump.fit.range + 2 * R_AMB_FOLDED - source.decision.resolved) <= case.tolerance

    # An isolated point after a dark run takes k = 0, so later points may follow it off the scene's k.
    truth = [k for shot in shots for k in shot.truth]
    compared = [(t, p.decision.k) for t, p in zip(truth, points) if t is not None]
    agree = sum(1 for t, c in compared if t == c) / len(compared)
    assert sum(1 for p in points if p.decision.k > 0) > len(points) // 3
    case.notes.append(f"{agree:.3f} of decisions equal the scene's k; probes: stale line 5 column 500, "
                      f"line 7 column 475 after a two-echo column, line 9 column 470 after a skipped line, "
                      f"line 4095 column 747 after a line jump")
    return case


# ---------------------------------------------------------------------------
# merge
# ---------------------------------------------------------------------------

def merge():
    rng = random.Random(606)
    pairs = []
    for separation in range(1, 41):
        for first_amplitude, second_amplitude in ((1500.0, 1500.0), (700.0, 2400.0), (2400.0, 500.0)):
            first = 20.0 + rng.uniform(0.0, 4.0)
            pairs.append([(first, first_amplitude), (first + separation, second_amplitude)])

    # record start, record end, three echoes in one window, a clipped echo and one below threshold
    extras = [
        [(0.2, 1500.0)],
        [(1.6, 900.0), (30.0, 900.0)],
        [(90.5, 1400.0)],
        [(94.0, 2000.0)],
        [(30.0, 1000.0), (38.0, 1000.0), (46.0, 1000.0)],
        [(40.0, 5000.0)],
        [(12.0, 80.0)],
    ]
    shots = [Shot(index, 3000, 24, echoes) for index, echoes in enumerate(pairs + extras)]
    case = build_case("merge", 606, rng, shots, 600, 1, 0, 0, Lanes(skew=(0, 0, 5, 2)), standard_encoder(150, 330))

    offsets = {t.offset for t in case.result.triggers if t.offset is not None}
    assert 24 in offsets and 25 in offsets
    case.notes.append(f"merge offsets seen: {min(offsets)} to {max(offsets)}, including 24 (merged) and 25 (new)")
    return case


# ---------------------------------------------------------------------------
# Reset, register and backpressure traffic
# ---------------------------------------------------------------------------

def lane_reset():
    layout = Lanes(skew=(0, 4, 2, 6), spread=True, gap=3, fillers=True)
    return traffic_case("lane_reset", 707, 600, 450, 8, layout, 100)


def core_reset():
    return traffic_case("core_reset", 808, 600, 700, 8, Lanes(skew=(3, 0, 1, 2), gap=2), 200, threshold=90)


def reset_sweep():
    return traffic_case("reset_sweep", 909, 900, 512, 8, Lanes(skew=(0, 1, 2, 3), gap=2), 300)


def registers():
    return traffic_case("registers", 1010, 500, 0x3A0, 3, Lanes(skew=(1, 1, 0, 0)), 400, threshold=0x0C0,
                        quiet_start=6)


def backpressure():
    return traffic_case("backpressure", 1111, 900, 512, 8, Lanes(skew=(0, 2, 4, 6)), 500, echo_weights=(1, 3, 6))


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_hex(path, case, values, width):
    digits = width // 4
    lines = [f"// generated by tests/cases/generate.py (case {case.name}); do not edit"]
    lines += [f"{value & ((1 << width) - 1):0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(case):
    folder = CASES / case.name
    folder.mkdir(exist_ok=True)
    result = case.result

    for lane in range(wm.LANES):
        write_hex(folder / f"lane{lane}.hex", case, case.lanes[lane], 16)
    write_hex(folder / "encoder.hex", case,
              [(cycle << 64) | (axis << 63) | angle for cycle, axis, angle in case.encoder], 96)
    write_hex(folder / "config.hex", case, [(address << 32) | data for address, data in case.config()], 48)
    write_hex(folder / "expected.hex", case, [point.beat0 for point in result.points], 64)
    write_hex(folder / "counts.hex", case, [result.echoes, result.merged, len(result.records)], 32)

    index = {}
    for number, point in enumerate(result.points):
        index.setdefault(point.window.record, []).append(number)
    rows = []
    first = 0
    for number, start in enumerate(case.starts):
        count = len(index.get(number, []))
        rows.append((start << 40) | (first << 16) | count)
        first += count
    write_hex(folder / "records.hex", case, rows, 64)

    if case.ppm:
        write_hex(folder / "lane_ppm.hex", case,
                  [sum((ppm & 0xFFFF) << (16 * lane) for lane, ppm in enumerate(setup)) for setup in case.ppm], 64)


def summary(case):
    result = case.result
    words = max(len(lane) for lane in case.lanes)
    ks = [point.decision.k for point in result.points]
    print(f"{case.name:15s} records {len(result.records):5d}  echoes {result.echoes:5d}  merged {result.merged:4d}  "
          f"k>0 {sum(1 for k in ks if k):5d}  lane words {words:6d}  encoder {len(case.encoder):4d}")
    for note in case.notes:
        print(f"{'':15s} {note}")


BUILDERS = [workload, sustained, ebuf, lane_reset, core_reset, reset_sweep, registers,
            encoder_limits, scan_lines, merge, backpressure, encoder_fast, workload_long, single_engine,
            single_engine_cut]


def main(names):
    for builder in BUILDERS:
        if names and builder.__name__ not in names:
            continue
        case = builder()
        write_case(case)
        summary(case)


if __name__ == "__main__":
    main(sys.argv[1:])
