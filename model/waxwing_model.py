# ---------------------------------------------------------------------------
# waxwing_model.py : bit-exact reference model of Waxwing-KRP
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

KIND_SAMPLE   = 0
KIND_IDLE     = 1
KIND_ALIGN    = 2
KIND_RESERVED = 3
IDLE_WORD     = 0x4000

LANES              = 4
MIN_GROUPS         = 8
MAX_GROUPS         = 4095
WINDOW_GROUPS      = 8
WINDOW_SAMPLES     = 32
PRE_TRIGGER_GROUPS = 2
MERGE_LIMIT        = 24
TEMPLATE_TAPS      = 16
COARSE_LAGS        = 17
PHASES             = 8
TEMPLATES          = 9
DELTA_LIMIT        = 8
INTENSITY_MAX      = 4095
RANGE_MAX          = (1 << 24) - 1
COLUMNS            = 1024
LINE_MODULUS       = 4096
CURRENT_LINE_SLOTS = 3
PREVIOUS_SPAN      = 2
CURRENT_SPAN       = 3
HISTORY_DEPTH      = 256
FRACTION_MAX       = 65535
AGE_LIMIT_MAX      = 400

STATUS_INTERPOLATED = 0
STATUS_EXTRAPOLATED = 1
STATUS_STALE        = 2

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

REG_ID           = 0x0000
REG_CONTROL      = 0x0004
REG_STATUS       = 0x0008
REG_BASELINE     = 0x000C
REG_THRESHOLD    = 0x0010
REG_N_CAND       = 0x0014
REG_R_AMB        = 0x0018
REG_TOLERANCE    = 0x001C
REG_AGE_LIMIT    = 0x0020
REG_ECHOES       = 0x0040
REG_DROPPED      = 0x0044
REG_MERGED       = 0x0048
REG_POINTS       = 0x004C
REG_RECORDS      = 0x0050
REG_ALIGN_ERRORS = 0x0054
REG_TIME         = 0x0058
REG_TEMPLATE     = 0x0400

ID_VALUE = 0x574B5250

STATUS_UNDERFLOW      = 0xF << 12
STATUS_TEMPLATE_ERROR = 1 << 16
STATUS_W1C            = STATUS_UNDERFLOW | STATUS_TEMPLATE_ERROR


def template_address(template, tap):
    return REG_TEMPLATE + 4 * (TEMPLATE_TAPS * template + tap)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed32(value):
    return signed(value, 32)


@dataclass
class Config:
    run:       int = 0
    baseline:  int = 0
    threshold: int = 0
    n_cand:    int = 1
    r_amb:     int = 0
    tolerance: int = 0
    age_limit: int = AGE_LIMIT_MAX
    templates: list = field(default_factory=lambda: [[0] * TEMPLATE_TAPS for _ in range(TEMPLATES)])

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.run = data & 1
        elif address == REG_BASELINE:
            self.baseline = data & 0xFFF
        elif address == REG_THRESHOLD:
            self.threshold = data & 0xFFF
        elif address == REG_N_CAND:
            self.n_cand = min(8, max(1, data & 0xF))
        elif address == REG_R_AMB:
            self.r_amb = data & 0xFFFFF
        elif address == REG_TOLERANCE:
            self.tolerance = data & 0xFFFF
        elif address == REG_AGE_LIMIT:
            self.age_limit = min(AGE_LIMIT_MAX, data & 0xFFFF)
        elif REG_TEMPLATE <= address < template_address(TEMPLATES, 0):
            index = (address - REG_TEMPLATE) // 4
            self.templates[index // TEMPLATE_TAPS][index % TEMPLATE_TAPS] = signed(data, 12)

    def read(self, address):
        address &= 0xFFFC
        values = {
            REG_ID:        ID_VALUE,
            REG_CONTROL:   self.run,
            REG_BASELINE:  self.baseline,
            REG_THRESHOLD: self.threshold,
            REG_N_CAND:    self.n_cand,
            REG_R_AMB:     self.r_amb,
            REG_TOLERANCE: self.tolerance,
            REG_AGE_LIMIT: self.age_limit,
        }
        return values.get(address, 0)

    @property
    def coarse(self):
        return self.templates[0]

    def phase(self, p):
        return self.templates[1 + p]


def status_flags(flags, write=None, underflow=0, template_error=False):
    """The STATUS flags after one cycle. A write of 1 clears a W1C bit, and
    a flag set in the write's decode cycle wins over the clear."""
    if write is not None:
        flags &= ~(write & STATUS_W1C)
    flags |= (underflow & 0xF) << 12
    if template_error:
        flags |= STATUS_TEMPLATE_ERROR
    return flags


# ---------------------------------------------------------------------------
# Lane words and shot records
# ---------------------------------------------------------------------------

def word_kind(word):
    return (word >> 14) & 3


def sample_word(value):
    return value & 0xFFF


def align_word(payload):
    return 0x8000 | (payload & 0xFFF)


@dataclass
class Record:
    column:   int
    line:     int
    samples:  list
    ended:    bool = True
    sequence: int = 0

    @property
    def groups(self):
        return len(self.samples) // LANES

    def header(self, lane):
        sequence = (self.sequence & 3) << 10
        if lane == 0:
            return sequence | (self.column & 0x3FF)
        if lane == 1:
            return sequence | (self.line & 0x3FF)
        if lane == 2:
            return sequence | ((self.line >> 10) & 3)
        return sequence


def record_sequence(word):
    return (word >> 10) & 3


def header_record(words):
    """An empty record from the four alignment words of its header."""
    return Record(column=words[0] & 0x3FF, line=(words[1] & 0x3FF) | ((words[2] & 3) << 10), samples=[],
                  ended=False, sequence=record_sequence(words[0]))


def record_lane_words(record, idle_positions):
    """Words of one record per lane; idle_positions[lane] sample words precede that lane's idle."""
    lanes = []
    for lane in range(LANES):
        words = [align_word(record.header(lane))]
        body = [sample_word(s) for s in record.samples[lane::LANES]]
        position = idle_positions[lane]
        if position is not None:
            body.insert(position, IDLE_WORD)
        lanes.append(words + body)
    return lanes


def deskew(lanes):
    """Records in the order the core delivers them, from the four lane word streams.

    The fill levels, the hunt limit and the flush are not modelled, so heads
    whose sequences are two records apart, which wait for the flush in the
    design, raise ValueError.
    """
    streams = [[w for w in lane if word_kind(w) in (KIND_SAMPLE, KIND_ALIGN)] for lane in lanes]
    heads = [0] * LANES
    records = []
    align_errors = 0
    aligned = False
    current = None

    while True:

        # hunt
        if not aligned:
            for lane in range(LANES):
                while heads[lane] < len(streams[lane]) and word_kind(streams[lane][heads[lane]]) != KIND_ALIGN:
                    heads[lane] += 1
            if any(heads[lane] >= len(streams[lane]) for lane in range(LANES)):
                break
            words = [streams[lane][heads[lane]] for lane in range(LANES)]
            sequences = [record_sequence(w) for w in words]
            if len(set(sequences)) > 1:
                behind = [lane for lane in range(LANES) if (sequences[lane] + 1) % 4 in sequences]
                if not behind:
                    raise ValueError(f"alignment word sequences {sequences} are not adjacent")
                for lane in behind:
                    heads[lane] += 1
                continue
            current = header_record(words)
            records.append(current)
            heads = [h + 1 for h in heads]
            aligned = True
            continue

        # aligned
        if any(heads[lane] >= len(streams[lane]) for lane in range(LANES)):
            break
        words = [streams[lane][heads[lane]] for lane in range(LANES)]
        kinds = {word_kind(w) for w in words}
        heads = [h + 1 for h in heads]
        if kinds == {KIND_SAMPLE}:
            current.samples.extend(w & 0xFFF for w in words)
        elif kinds == {KIND_ALIGN}:
            current.ended = True
            current = header_record(words)
            records.append(current)
        else:
            # Nothing is popped on a mix, so the hunt finds the alignment words at the heads.
            heads = [h - 1 for h in heads]
            align_errors += 1
            current.ended = True
            aligned = False

    return records, align_errors


# ---------------------------------------------------------------------------
# Detection
# ---------------------------------------------------------------------------

@dataclass
class Trigger:
    sample: int
    offset: int
    merged: bool


@dataclass
class Window:
    record:      int
    column:      int
    line:        int
    start_group: int
    baseline:    int
    samples:     list
    merged:      bool = False
    complete:    bool = True
    stored:      int = WINDOW_GROUPS
    triggers:    list = field(default_factory=list)


def detect(record, baseline, threshold, run, record_index=0):
    """Windows and triggers of one record, with the record's BASELINE, THRESHOLD and run."""
    level = (baseline + threshold) & 0x1FFF
    windows = []
    triggers = []
    previous_above = False

    for i, value in enumerate(record.samples):
        above = value > level
        trigger = above and not previous_above
        previous_above = above
        if not trigger or not run:
            continue
        group = i // LANES
        if windows:
            offset = i - LANES * windows[-1].start_group
            if offset <= MERGE_LIMIT:
                windows[-1].merged = True
                windows[-1].triggers.append(i)
                triggers.append(Trigger(i, offset, True))
                continue
        else:
            offset = None
        start = max(0, group - PRE_TRIGGER_GROUPS)
        windows.append(Window(record=record_index, column=record.column, line=record.line,
                              start_group=start, baseline=baseline, samples=[], triggers=[i]))
        triggers.append(Trigger(i, offset, False))

    for window in windows:
        first = LANES * window.start_group
        window.stored = min(WINDOW_GROUPS, len(record.samples) // LANES - window.start_group)
        for j in range(WINDOW_SAMPLES):
            if first + j < len(record.samples):
                window.samples.append(record.samples[first + j])
            else:
                window.samples.append(baseline)
        if not record.ended and first + WINDOW_SAMPLES > len(record.samples):
            window.complete = False

    return windows, triggers


def bank_words(window, timestamp, horizontal_mark=0, vertical_mark=0, end_word=False):
    """The record-bank words that the detector writes for a window, sample in [11:0] and window
    information in [31:12], with None for a word that is not written. A window cut by its
    record's end is written up to its stored groups, at least two, and its last word carries
    the end flag; with end_word (the record ended after that word was written) a separate end
    word follows instead. The marks count each axis's encoder samples stamped at or before the
    shot, modulo 2^16."""
    information = [0] * WINDOW_SAMPLES
    timestamp &= 0xFFFFFFFF
    information[0] = timestamp & 0xFFFFF
    information[1] = ((timestamp >> 20) << 8) | (window.line & 0xFF)
    information[2] = (((window.line >> 8) & 0xF) << 16) | ((window.column & 0x3FF) << 6)
    information[3] = (window.start_group & 0xFFF) << 8
    information[4] = (window.baseline & 0xFFF) << 8
    information[5] = (horizontal_mark & 0xFFFF) << 4
    information[6] = (vertical_mark & 0xFFFF) << 4
    information[31] = int(window.merged) << 19
    words = [(information[j] << 12) | (window.samples[j] & 0xFFF) for j in range(WINDOW_SAMPLES)]
    if window.stored >= WINDOW_GROUPS:
        return words

    # end flag, in the last written word or in the first missing group's lane 0
    written = LANES * max(window.stored, PRE_TRIGGER_GROUPS)
    flag = (1 << 31) | (int(window.merged) << 30)
    if end_word:
        return words[:written] + [flag | (window.baseline & 0xFFF)] + [None] * (WINDOW_SAMPLES - written - 1)
    words[written - 1] |= flag
    return words[:written] + [None] * (WINDOW_SAMPLES - written)


# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------

@dataclass
class Fit:
    coarse:      list
    fine:        list
    lag:         int
    phase:       int
    numerator:   int
    denominator: int
    delta:       int
    position:    int
    range:       int
    intensity:   int


def correlate(x, offset, template):
    total = sum(x[offset + n] * template[n] for n in range(TEMPLATE_TAPS))
    assert -(1 << 29) <= total < (1 << 29), "correlation exceeds 30 bits signed"
    return total


def first_maximum(values):
    best = 0
    for index, value in enumerate(values):
        if value > values[best]:
            best = index
    return best


def fit(samples, baseline, start_group, coarse, phases):
    x = [signed(s - baseline, 13) for s in samples]

    # coarse pass
    coarse_sums = [correlate(x, lag, coarse) for lag in range(COARSE_LAGS)]
    lag = first_maximum(coarse_sums)

    # fine pass
    fine_sums = [correlate(x, lag, phases[p]) for p in range(PHASES)]
    phase = first_maximum(fine_sums)

    # interpolation
    peak = fine_sums[phase]
    before = fine_sums[phase - 1] if phase > 0 else peak
    after = fine_sums[phase + 1] if phase < PHASES - 1 else peak
    numerator = after - before
    denominator = 2 * (2 * peak - before - after)
    if denominator == 0:
        step = 0
    else:
        step = min(DELTA_LIMIT, (16 * abs(numerator)) // denominator)
    delta = step if numerator >= 0 else -step

    position = 128 * lag + 16 * phase + delta
    distance = max(0, 512 * start_group + position) & RANGE_MAX
    intensity = min(INTENSITY_MAX, max(0, peak >> 12))
    return Fit(coarse_sums, fine_sums, lag, phase, numerator, denominator, delta, position, distance, intensity)


def fit_window(window, config):
    return fit(window.samples, window.baseline, window.start_group,
               config.coarse, [config.phase(p) for p in range(PHASES)])


# ---------------------------------------------------------------------------
# Range ambiguity
# ---------------------------------------------------------------------------

@dataclass
class Decision:
    k:          int
    resolved:   int
    scores:     list
    neighbors:  list


class MotionCompensator:

    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = [[False] * COLUMNS for _ in range(2)]
        self.words = [[0] * COLUMNS for _ in range(2)]
        self.current_line = 0
        self.recent = []

    def track(self, line):
        if line == self.current_line:
            return
        if line == (self.current_line + 1) % LINE_MODULUS:
            self.valid[line % 2] = [False] * COLUMNS
        else:
            self.valid = [[False] * COLUMNS for _ in range(2)]
        self.recent = []
        self.current_line = line

    def neighbors(self, column, line):
        parity = (line - 1) % 2
        found = []
        for c in range(column - PREVIOUS_SPAN, column + PREVIOUS_SPAN + 1):
            if 0 <= c < COLUMNS and self.valid[parity][c]:
                found.append(self.words[parity][c] & RANGE_MAX)
        for c, resolved in self.recent:
            if abs(c - column) <= CURRENT_SPAN:
                found.append(resolved)
        return found

    def resolve(self, column, line, distance, intensity, n_cand, r_amb, tolerance):
        line &= LINE_MODULUS - 1
        self.track(line)
        found = self.neighbors(column, line)

        scores = []
        for k in range(n_cand):
            candidate = (distance + k * r_amb) & ((1 << 25) - 1)
            scores.append(sum(1 for n in found if abs(candidate - n) <= tolerance))
        k = first_maximum(scores)
        resolved = min(RANGE_MAX, distance + k * r_amb)

        parity = line % 2
        self.words[parity][column] = (((intensity >> 4) & 0xFF) << 24) | resolved
        self.valid[parity][column] = True
        self.recent = (self.recent + [(column, resolved)])[-CURRENT_LINE_SLOTS:]
        return Decision(k, resolved, scores, found)


# ---------------------------------------------------------------------------
# Angle merge
# ---------------------------------------------------------------------------

@dataclass
class Angle:
    value:  int
    status: int
    case:   str


def angle_at(history, timestamp, age_limit, depth=HISTORY_DEPTH):
    """Angle of one axis at a shot timestamp.

    history holds the (stamp, angle) samples of the axis accepted since reset,
    oldest first. The ring is taken as it stands when the point is decided,
    which assumes fewer than depth newer samples arrive before then.
    """
    counted = [s for s in history if signed32(s[0] - timestamp) <= 0 or signed32(s[0] - timestamp) < age_limit]
    if not counted:
        return Angle(0, STATUS_STALE, "none")
    retained = counted[-depth:]
    older = [i for i, (stamp, _) in enumerate(retained) if signed32(stamp - timestamp) <= 0]
    if not older:
        return Angle(retained[0][1] & 0xFFFFFFFF, STATUS_STALE, "late")

    p = older[-1]
    stamp, base = retained[p]
    elapsed = signed32(timestamp - stamp)

    # interpolation
    if p + 1 < len(retained):
        next_stamp, next_angle = retained[p + 1]
        span = signed32(next_stamp - stamp)
        fraction = (elapsed << 16) // span
        step = (signed32(next_angle - base) * fraction) >> 16
        return Angle((base + step) & 0xFFFFFFFF, STATUS_INTERPOLATED, "interpolated")

    # extrapolation
    if p == 0:
        return Angle(base & 0xFFFFFFFF, STATUS_EXTRAPOLATED, "held")
    previous_stamp, previous_angle = retained[p - 1]
    span = signed32(stamp - previous_stamp)
    if elapsed >= span:
        fraction = FRACTION_MAX
    else:
        fraction = (elapsed << 16) // span
    step = (signed32(base - previous_angle) * fraction) >> 16
    return Angle((base + step) & 0xFFFFFFFF, STATUS_EXTRAPOLATED, "extrapolated")


# ---------------------------------------------------------------------------
# Point beats
# ---------------------------------------------------------------------------

def pack_beat0(distance, intensity, column, line, k, merged, vertical_status=0, horizontal_status=0):
    return ((distance & RANGE_MAX) << 40 | (intensity & 0xFFF) << 28 | (column & 0x3FF) << 18
            | (line & 0x3FF) << 8 | (k & 7) << 5 | (int(merged) & 1) << 4
            | (vertical_status & 3) << 2 | (horizontal_status & 3))


def pack_beat1(horizontal, vertical, timestamp):
    return ((horizontal >> 8) & 0xFFFFFF) << 40 | ((vertical >> 8) & 0xFFFFFF) << 16 | (timestamp & 0xFFFF)


def unpack_beat0(beat):
    return {
        "range":             (beat >> 40) & RANGE_MAX,
        "intensity":         (beat >> 28) & 0xFFF,
        "column":            (beat >> 18) & 0x3FF,
        "line":              (beat >> 8) & 0x3FF,
        "k":                 (beat >> 5) & 7,
        "merged":            (beat >> 4) & 1,
        "vertical_status":   (beat >> 2) & 3,
        "horizontal_status": beat & 3,
    }


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

@dataclass
class Point:
    window:   Window
    fit:      Fit
    decision: Decision

    @property
    def beat0(self):
        return pack_beat0(self.decision.resolved, self.fit.intensity, self.window.column,
                          self.window.line, self.decision.k, self.window.merged)


@dataclass
class Result:
    records:      list
    windows:      list
    triggers:     list
    points:       list
    align_errors: int = 0

    @property
    def echoes(self):
        return len(self.windows)

    @property
    def merged(self):
        return sum(1 for t in self.triggers if t.merged)


def run_records(records, config, compensator=None):
    """Every window of the records, fitted and resolved in echo order, with no drops."""
    compensator = compensator or MotionCompensator()
    result = Result(records=records, windows=[], triggers=[], points=[])
    for index, record in enumerate(records):
        windows, triggers = detect(record, config.baseline, config.threshold, config.run, index)
        result.windows.extend(windows)
        result.triggers.extend(triggers)
        for window in windows:
            if not window.complete:
                continue
            result_fit = fit_window(window, config)
            decision = compensator.resolve(window.column, window.line, result_fit.range, result_fit.intensity,
                                           config.n_cand, config.r_amb, config.tolerance)
            result.points.append(Point(window, result_fit, decision))
    return result


def run_lanes(lanes, config):
    records, align_errors = deskew(lanes)
    result = run_records(records, config)
    result.align_errors = align_errors
    return result
