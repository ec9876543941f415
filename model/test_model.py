# ---------------------------------------------------------------------------
# test_model.py : self-checks of the reference model
# ---------------------------------------------------------------------------
#
# Run with "python3 model/test_model.py" or with pytest. Each check was seen to
# fail once with the wrong input named in the comment above it.

import sys

import waxwing_model as wm


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

SPIKE_WEIGHTS = [100, 200, 300, 400, 350, 200, 100, 50]


def spike_templates(weights):
    """Coarse template with one tap at 7, phase p with weight[p] at tap 7."""
    coarse = [0] * 16
    coarse[7] = 1
    phases = []
    for weight in weights:
        taps = [0] * 16
        taps[7] = weight
        phases.append(taps)
    return coarse, phases


def spike_window(position, height, baseline=100):
    samples = [baseline] * 32
    samples[position] = baseline + height
    return samples


def flat_record(groups, baseline, column=0, line=0):
    return wm.Record(column=column, line=line, samples=[baseline] * (4 * groups))


# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------

# A spike of 1000 at window sample 12 meets the coarse tap 7 at lag 5, so
# F(p) = 1000 * weight[p] and p* = 3. Then n = 350000 - 300000 = 50000,
# d = 2 (800000 - 650000) = 300000, q = floor(16 * 50000 / 300000) = 2,
# pos = 128 * 5 + 16 * 3 + 2 = 690 and range = 512 * 5 + 690 = 3250.
# Intensity is 400000 >> 12 = 97.
# Seen failing with the spike moved to sample 13 (lag 6, range 3378).
def test_single_tap_fit():
    coarse, phases = spike_templates(SPIKE_WEIGHTS)
    result = wm.fit(spike_window(12, 1000), 100, 5, coarse, phases)
    assert result.lag == 5
    assert result.fine == [1000 * w for w in SPIKE_WEIGHTS]
    assert result.phase == 3
    assert (result.numerator, result.denominator) == (50000, 300000)
    assert result.delta == 2
    assert result.position == 690
    assert result.range == 3250
    assert result.intensity == 97


# A falling side gives n = -50000 and q = 2, so delta = -2 and not floor(-2.67).
# Seen failing with the weights of the rising case (delta +2).
def test_negative_delta_is_negated_floor():
    coarse, phases = spike_templates([100, 200, 350, 400, 300, 200, 100, 50])
    result = wm.fit(spike_window(12, 1000), 100, 0, coarse, phases)
    assert result.numerator == -50000
    assert result.delta == -2
    assert result.range == 128 * 5 + 48 - 2


# At p* = 0 the missing neighbor is F(0), so 16 |n| / d is exactly 8 and the
# position is 8 below the phase. At W = 0 and lag 0 that is -8, held at 0.
# Seen failing with the spike at sample 8 (lag 1, range 120).
def test_phase_end_and_range_floor():
    coarse, phases = spike_templates([400, 300, 200, 100, 50, 40, 30, 20])
    result = wm.fit(spike_window(7, 1000), 100, 0, coarse, phases)
    assert (result.lag, result.phase, result.delta) == (0, 0, -8)
    assert result.position == -8
    assert result.range == 0

    coarse, phases = spike_templates([20, 30, 40, 50, 100, 200, 300, 400])
    result = wm.fit(spike_window(7, 1000), 100, 2, coarse, phases)
    assert (result.phase, result.delta, result.range) == (7, 8, 1024 + 112 + 8)


# Equal sums take the smallest lag and phase. With F(3) = F(4) the right
# neighbor equals the peak, so q = 8 exactly.
# Seen failing with the second spike raised by 1 (lag 8).
def test_ties_take_smallest():
    coarse, phases = spike_templates([100, 200, 300, 400, 400, 200, 100, 50])
    samples = spike_window(12, 1000)
    samples[15] = 1100
    result = wm.fit(samples, 100, 0, coarse, phases)
    assert result.lag == 5
    assert result.phase == 3
    assert result.delta == 8


# A flat window gives d = 0 and delta 0; a negative peak clamps the intensity
# to 0 and a large one to 4095.
# Seen failing with the full-scale phase taps set to 100 (intensity 1599).
def test_intensity_clamps():
    coarse, phases = spike_templates(SPIKE_WEIGHTS)
    result = wm.fit([100] * 32, 100, 0, coarse, phases)
    assert (result.lag, result.phase, result.delta, result.intensity) == (0, 0, 0, 0)

    negative = [[-5] * 16 for _ in range(8)]
    result = wm.fit(spike_window(12, 1000), 100, 0, coarse, negative)
    assert result.intensity == 0

    full = [[2047] * 16 for _ in range(8)]
    result = wm.fit([4095] * 32, 0, 0, [2047] * 16, full)
    assert result.fine[0] == 16 * 4095 * 2047
    assert result.intensity == 4095


# ---------------------------------------------------------------------------
# Detection
# ---------------------------------------------------------------------------

# A trigger at sample 13 opens a window at group 1. A second trigger at 28 has
# o = 28 - 4 = 24 and is merged; one at 29 has o = 25 and opens group 5.
# Seen failing with the first record's second pulse at sample 29.
def test_merge_limit():
    record = flat_record(16, 100)
    record.samples[13] = 500
    record.samples[28] = 500
    windows, triggers = wm.detect(record, 100, 50, 1)
    assert [w.start_group for w in windows] == [1]
    assert windows[0].merged
    assert [(t.sample, t.offset, t.merged) for t in triggers] == [(13, None, False), (28, 24, True)]

    record.samples[28] = 100
    record.samples[29] = 500
    windows, triggers = wm.detect(record, 100, 50, 1)
    assert [w.start_group for w in windows] == [1, 5]
    assert not windows[0].merged
    assert triggers[1].offset == 25


# Sample 0 above the level is a trigger, a sample equal to the level is not,
# a run of samples above gives one trigger, and a window past the end of an
# 8-group record is padded with the baseline. run = 0 opens nothing.
# Seen failing with sample 30 lowered to the level (trigger at 31).
def test_trigger_edges_and_padding():
    record = flat_record(8, 100)
    record.samples[0] = 400
    record.samples[1] = 400
    record.samples[9] = 150
    record.samples[30] = 151
    record.samples[31] = 2000
    windows, triggers = wm.detect(record, 100, 50, 1)
    assert [t.sample for t in triggers] == [0, 30]
    assert [w.start_group for w in windows] == [0, 5]
    assert windows[1].samples[:12] == record.samples[20:32]
    assert windows[1].samples[12:] == [100] * 20

    assert wm.detect(record, 100, 50, 0) == ([], [])


# ---------------------------------------------------------------------------
# Lane words and deskew
# ---------------------------------------------------------------------------

# Two records with skew, idles, a reserved word and a header; the second has
# a short lane and loses alignment, and the hunt restarts on the third. Line
# 3001 (0xBB9) is split into 0x3B9 on lane 1 and 2 on lane 2.
# Seen failing with the short lane given its full length (no alignment error).
def test_deskew():
    first = wm.Record(column=517, line=3001, samples=list(range(32)), sequence=0)
    second = wm.Record(column=2, line=7, samples=[5] * 32, sequence=1)
    third = wm.Record(column=9, line=8, samples=[6] * 32, sequence=2)
    lanes = [[wm.IDLE_WORD] * skew for skew in (0, 6, 2, 3)]
    for record, idles in ((first, (0, 3, 8, None)), (second, (1, 1, 1, 1)), (third, (2, 2, 2, 2))):
        words = wm.record_lane_words(record, idles)
        for lane in range(4):
            lanes[lane] += words[lane] + [0xC123]
    lanes[2].remove(wm.sample_word(5))
    records, errors = wm.deskew(lanes)
    assert lanes[0][0] == 0x8000 | 517
    assert lanes[1][6] == 0x8000 | 0x3B9
    assert lanes[2][2] == 0x8000 | 2
    assert [(r.column, r.line) for r in records] == [(517, 3001), (2, 7), (9, 8)]
    assert records[0].samples == list(range(32))
    assert records[1].groups == 7
    assert errors == 1
    assert records[1].ended and not records[2].ended


# Lane 3 loses the alignment word of the second of three 8-group records. The
# hunt holds the second record's words on lanes 0 to 2 until lane 3 shows the
# third record's, discards them as one sequence behind, and aligns on the
# third record. Lane 3's alignment words hold the sequence alone.
# Seen failing with the third record given the second's sequence (a record
# with the second's header and lane 3's samples from the third).
def test_record_sequence():
    records = [wm.Record(column=40 + n, line=4095 - n, samples=[16 * n + i for i in range(32)], sequence=n + 1)
               for n in range(3)]
    lanes = [[wm.IDLE_WORD] * skew for skew in (6, 0, 2, 4)]
    for record in records:
        words = wm.record_lane_words(record, (None, 3, 8, 0))
        for lane in range(4):
            lanes[lane] += words[lane]
    assert lanes[3][4] == 0x8000 | 0x400
    assert lanes[3][4 + 10] == 0x8000 | 0x800
    lanes[3].remove(0x8000 | 0x800)
    delivered, errors = wm.deskew(lanes)
    assert [(r.column, r.line, r.sequence) for r in delivered] == [(40, 4095, 1), (42, 4093, 3)]
    assert delivered[1].samples == records[2].samples
    assert errors == 1


# ---------------------------------------------------------------------------
# Range ambiguity
# ---------------------------------------------------------------------------

# Line 0, column 10 has no neighbors and keeps 2500. In line 1, column 11
# measures 505; with R_AMB 1000 its candidates are 505, 1505, 2505 and 3505,
# and only 2505 lies within 10 of 2500, so k = 2.
# Seen failing with TOLERANCE 4 (no vote, k = 0).
def test_candidate_vote():
    motion = wm.MotionCompensator()
    first = motion.resolve(10, 0, 2500, 0, 4, 1000, 10)
    assert (first.k, first.resolved) == (0, 2500)
    second = motion.resolve(11, 1, 505, 0, 4, 1000, 10)
    assert second.scores == [0, 0, 1, 0]
    assert (second.k, second.resolved) == (2, 2505)


# Two neighbors that vote for k = 1 and k = 3 tie, and the smaller k wins.
# Candidates are compared in 25 bits: 2^24 - 61 + 100 lies 40 above a
# neighbor at 2^24 - 1, so k = 1 wins, and its range is held at 2^24 - 1.
# Seen failing with the first neighbor at 1510 (k = 3).
def test_tie_and_range_hold():
    motion = wm.MotionCompensator()
    motion.resolve(20, 4, 1500, 0, 1, 0, 0)
    motion.resolve(21, 4, 3500, 0, 1, 0, 0)
    decision = motion.resolve(20, 5, 500, 0, 4, 1000, 0)
    assert decision.scores == [0, 1, 0, 1]
    assert decision.k == 1

    motion = wm.MotionCompensator()
    motion.resolve(5, 0, wm.RANGE_MAX, 0, 1, 0, 0)
    held = motion.resolve(5, 1, wm.RANGE_MAX - 60, 0, 8, 100, 50)
    assert held.scores == [0, 1, 0, 0, 0, 0, 0, 0]
    assert (held.k, held.resolved) == (1, wm.RANGE_MAX)


# The previous-line window is columns c - 2 to c + 2 of line l - 1, and the
# current-line neighbors are the three newest decisions within c - 3 to c + 3.
# Seen failing with column 32 of line 0 moved to 34, outside c + 2.
def test_neighbor_windows():
    motion = wm.MotionCompensator()
    for column in (27, 28, 30, 32, 33):
        motion.resolve(column, 0, 1000 + column, 0, 1, 0, 0)
    for column in (28, 26, 27, 29):
        motion.resolve(column, 1, 2000 + column, 0, 1, 0, 0)
    decision = motion.resolve(30, 1, 0, 0, 1, 0, 0)
    assert sorted(decision.neighbors) == [1028, 1030, 1032, 2027, 2029]


# Line tracking: +1 keeps the previous line, a jump clears both parities, and
# 4095 + 1 wraps to 0. A later echo in one column replaces the earlier one as
# the next line's neighbor, while the earlier echo votes as a current-line one.
# Seen failing with line 9 replaced by line 2 (+1, so column 40 of line 1 stays).
def test_line_tracking():
    motion = wm.MotionCompensator()
    motion.resolve(40, 0, 700, 0, 1, 0, 0)
    assert motion.resolve(40, 1, 0, 0, 1, 0, 0).neighbors == [700]
    assert motion.resolve(40, 9, 0, 0, 1, 0, 0).neighbors == []

    motion = wm.MotionCompensator()
    motion.resolve(100, 4094, 300, 0, 1, 0, 0)
    motion.resolve(100, 4095, 400, 0, 1, 0, 0)
    assert motion.resolve(100, 0, 0, 0, 1, 0, 0).neighbors == [400]

    motion = wm.MotionCompensator()
    motion.resolve(7, 2, 1000, 0, 1, 0, 0)
    assert motion.resolve(7, 2, 5000, 0, 1, 0, 0).neighbors == [1000]
    assert motion.resolve(7, 3, 0, 0, 1, 0, 0).neighbors == [5000]

    motion = wm.MotionCompensator()
    motion.resolve(500, 0, 900, 0, 1, 0, 0)
    for line in (1, 2, 3, 4):
        motion.resolve(10, line, 900, 0, 1, 0, 0)
    assert motion.resolve(500, 5, 900, 0, 1, 0, 0).neighbors == []


# ---------------------------------------------------------------------------
# Angle merge
# ---------------------------------------------------------------------------

# The five cases of the angle rule with A = 400. The interpolation between
# (100, 1000) and (200, 2000) at ts = 150 has f = 32768 and gives 1500.
# Seen failing with the interpolation's later sample at 300 (f = 16384).
def test_angle_cases():
    assert wm.angle_at([], 50, 400) == wm.Angle(0, wm.STATUS_STALE, "none")
    assert wm.angle_at([(150, 7)], 100, 400) == wm.Angle(7, wm.STATUS_STALE, "late")
    assert wm.angle_at([(100, 1000), (200, 2000)], 150, 400).value == 1500
    assert wm.angle_at([(100, 1000), (200, 2000)], 150, 400).status == wm.STATUS_INTERPOLATED
    assert wm.angle_at([(100, 1234)], 150, 400) == wm.Angle(1234, wm.STATUS_EXTRAPOLATED, "held")

    extrapolated = wm.angle_at([(0, 1000), (100, 2000)], 150, 400)
    assert extrapolated == wm.Angle(2500, wm.STATUS_EXTRAPOLATED, "extrapolated")


# f is held at 65,535 once ts - t(p) reaches t(p) - t(p-1), so the step is
# (1000 * 65535) >> 16 = 999. A sample 400 after ts does not count at A = 400;
# one 399 after does.
# Seen failing with ts = 199 (f = 64880, angle 2989).
def test_angle_hold_and_age():
    assert wm.angle_at([(0, 1000), (100, 2000)], 250, 400).value == 2999
    assert wm.angle_at([(0, 1000), (100, 2000)], 200, 400).value == 2999
    late = wm.angle_at([(0, 1000), (100, 2000), (550, 9000)], 150, 400)
    assert late.status == wm.STATUS_EXTRAPOLATED
    counted = wm.angle_at([(0, 1000), (100, 2000), (549, 9000)], 150, 400)
    assert counted.status == wm.STATUS_INTERPOLATED
    assert counted.value == 2000 + (7000 * ((50 << 16) // 449) >> 16)


# The step is shifted arithmetically: -1 * 32768 >> 16 is -1. Angles wrap
# modulo 2^32, and stamps compare by their difference modulo 2^32. With a
# sample in every cycle the ring's 256 newest start at stamp 44, so the
# sample before ts = 5 is gone and the point is stale.
# Seen failing with the later angle 101 (step 0, angle 100).
def test_angle_signs_and_wrap():
    assert wm.angle_at([(0, 100), (100, 99)], 50, 400).value == 99
    assert wm.angle_at([(0, 0xFFFFFFF0), (100, 0x10)], 50, 400).value == 0
    across = wm.angle_at([(0xFFFFFFF0, 0), (0x10, 3200)], 0, 400)
    assert (across.value, across.status) == (1600, wm.STATUS_INTERPOLATED)
    every_cycle = [(i, i) for i in range(300)]
    assert wm.angle_at(every_cycle, 5, 400) == wm.Angle(44, wm.STATUS_STALE, "late")


# ---------------------------------------------------------------------------
# Beats, bank words and registers
# ---------------------------------------------------------------------------

# Seen failing with the column given as 0x1FF.
def test_beats():
    beat = wm.pack_beat0(0x123456, 0xABC, 0x3FF, 0x6A5, 5, 1, 2, 1)
    assert beat == 0x123456_ABC_FFEA5_B9
    assert wm.unpack_beat0(beat)["line"] == 0x2A5
    assert wm.pack_beat1(0x89ABCDEF, 0x01234567, 0x1F00D) == 0x89ABCD_012345_F00D


# Seen failing with the column given as 0x155 (word 2 reads 0x95540002).
def test_bank_words():
    window = wm.Window(record=0, column=0x2AA, line=0x9C3, start_group=0x7FE, baseline=0x123,
                       samples=list(range(32)), merged=True)
    words = wm.bank_words(window, 0xFEDCBA98)
    assert words[0] == (0xCBA98 << 12) | 0
    assert words[1] == (0xFED_C3 << 12) | 1
    assert words[2] == (0x26AA << 18) | 2
    assert words[3] == (0x7FE << 20) | 3
    assert words[4] == (0x123 << 20) | 4
    assert words[5] == 5
    assert words[6] == 6
    assert words[31] == (1 << 31) | 31
    marked = wm.bank_words(window, 0xFEDCBA98, 0x1_8A5C, 0xFFFF)
    assert marked[5] == (0x8A5C << 16) | 5
    assert marked[6] == (0xFFFF << 16) | 6
    assert marked[7] == 7
    assert marked[:5] == words[:5] and marked[31] == words[31]


# Seen failing with the end flag taking the merged flag in bit 31.
def test_bank_words_cut():
    samples = list(range(12)) + [100] * 20
    window = wm.Window(record=0, column=1, line=2, start_group=26, baseline=100, samples=samples, stored=3)
    whole = wm.Window(record=0, column=1, line=2, start_group=26, baseline=100, samples=samples)
    words = wm.bank_words(window, 5)
    assert words[:11] == wm.bank_words(whole, 5)[:11]
    assert words[11] == (1 << 31) | 11
    assert words[12:] == [None] * 20
    late = wm.bank_words(window, 5, end_word=True)
    assert late[11] == 11 and late[12] == (1 << 31) | 100 and late[13:] == [None] * 19
    window.stored = 1
    window.merged = True
    window.samples = [7] * 4 + [100] * 28
    words = wm.bank_words(window, 5)
    assert words[4] == (100 << 20) | 100
    assert words[7] == (1 << 31) | (1 << 30) | 100 and words[8] is None


# Seen failing with N_CAND written as 7 in place of 9.
def test_register_clamps():
    config = wm.Config()
    assert (config.n_cand, config.age_limit) == (1, 400)
    config.write(wm.REG_N_CAND, 0)
    assert config.n_cand == 1
    config.write(wm.REG_N_CAND, 9)
    assert config.n_cand == 8
    config.write(wm.REG_AGE_LIMIT, 401)
    assert config.age_limit == 400
    config.write(wm.REG_R_AMB, 0xFFFFFFFF)
    assert config.r_amb == 0xFFFFF
    config.write(wm.template_address(8, 15), 0x800)
    assert config.phase(7)[15] == -2048
    assert config.read(wm.REG_ID) == 0x574B5250



# Seen failing with the clear applied after the set in the decode cycle.
def test_status_write_one_to_clear():
    overflow = 0x5 << 8
    flags = wm.status_flags(overflow, underflow=0b0011, template_error=True)
    assert flags == overflow | 0x3000 | wm.STATUS_TEMPLATE_ERROR
    assert wm.status_flags(flags, write=0) == flags
    assert wm.status_flags(flags, write=0x2000) == overflow | 0x1000 | wm.STATUS_TEMPLATE_ERROR
    assert wm.status_flags(flags, write=0x00010000) == overflow | 0x3000
    assert wm.status_flags(flags, write=0xFFFFFFFF) == overflow
    assert wm.status_flags(flags, write=0x1000, underflow=0b0001) == flags
    assert wm.status_flags(0, write=0x1000, underflow=0b0010) == 0x2000

if __name__ == "__main__":
    failures = 0
    for name, check in sorted(globals().items()):
        if name.startswith("test_") and callable(check):
            try:
                check()
                print(f"pass  {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL  {name} {error}")
    sys.exit(1 if failures else 0)
