import math
from dataclasses import dataclass, field

import ais_signal
import gmsk_tables

READ_BEFORE = 8
READ_SAMPLES = 1032
SYMBOLS = 256
WINDOWS = SYMBOLS - 1
TRACEBACK = 32

# ESTIMATOR FORMATS
SEGMENT = 32
CORDIC_WIDTH = 20
CORDIC_GUARD = 1
GAIN_OFFSET = 16
GAIN_MAX = 7
SEGMENTS = 4
QUARTER_TURN = 16384
FORM_DELAY = 4
FORM_TURNS = [0, -QUARTER_TURN, 2 * QUARTER_TURN, -QUARTER_TURN]
# Twice the distance in samples from the start to where the phase is taken: the middle of segment 1 (angles of
# segments 0 to 2 weighted 1, 2 and 1), or for forms 1 to 3 the boundary of training segments 0 and 1 (the mean of
# their angles), which lie 4 form samples later.
PHASE_CENTRE = 95
TRAINING_PHASE_CENTRE = 63

# DEROTATOR FORMATS
DEROTATED_BITS = 10
PRESCALED_BITS = 9
COEFFICIENT_SHIFT = gmsk_tables.DEROTATOR_SHIFT - 1
GAIN_LIMIT = 7

# DETECTOR FORMATS
DETECTOR_SHIFT = gmsk_tables.DETECTOR_SHIFT
BRANCH_SHIFT = 3
METRIC_BITS = 13
START_PENALTY = 1 << (METRIC_BITS - 3)
TRACK_GAIN_SHIFT = 1
FREQUENCY_GAIN_SHIFT = 1
FREQUENCY_FRACTION = 4

# BURST FIT
# The loop's unwrapped track, the timing error and the window values are summed from window 1 and kept every
# FIT_BLOCK windows, and the remodulator takes the last block inside the frame.
FIT_BLOCK = 64
FIT_ENTRIES = 3
UNWRAPPED_BITS = 20
FIT_DROP = 4
FIT_SAMPLE_BITS = 14

# PIPELINE
# Input pairs between a window's last pair and the first pair that the new track reaches, with the
# derotator's and the detector's latencies as the RTL has them.
TRACK_LATENCY = 10


def _wrap(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit - 1, min(limit, value))


# ESTIMATOR

@dataclass
class Estimate:
    phase0: int       # phase units, 65536 = 2 pi
    freq: int         # signed phase units per sample
    frac: int         # signed quarter samples, -2..2
    gain_shift: int   # right shift of the samples before derotation
    first_level: int = -1  # level of the first training symbol, from the hit's preamble form


def lane_step(lane, lanes):
    """Lane frequency in phase units per sample, rounded."""
    numerator = (2 * lane - lanes + 1) * 1280
    return (numerator + 1) // 3 if numerator >= 0 else -((-numerator + 1) // 3)


def cordic_angle(x, y, initial=0):
    """atan2(y, x) plus initial in phase units by vectoring, as the estimator computes it."""
    angles = gmsk_tables.cordic_angles()
    x <<= CORDIC_GUARD
    y <<= CORDIC_GUARD
    z = initial
    if x < 0:
        x, y, z = -x, -y, initial + gmsk_tables.HALF_TURN
    for i, angle in enumerate(angles):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert abs(x) < 1 << (CORDIC_WIDTH - 1) and abs(y) < 1 << (CORDIC_WIDTH - 1)
    return z & 0xFFFF


def quarter_fraction(newer, metric, older):
    """Start fraction in quarter samples from the metrics of offsets o+1, o and o-1."""
    numerator = newer - older
    denominator = 2 * metric - older - newer
    if denominator <= 0:
        return 0
    scaled = 4 * abs(numerator)
    size = 0 if scaled < denominator else 1 if scaled < 3 * denominator else 2
    return -size if numerator < 0 else size


def gain_shift(metric, corr_shift):
    top = metric.bit_length() - 1
    return max(0, min(GAIN_MAX, top + corr_shift - GAIN_OFFSET))


def training_turn(form, lane, lanes):
    """Angle added to the training segments of a hit of form 1 to 3.

    Those segments come from the offset 4 x form samples newer, so they lead the start flag by that many samples of
    the lane's frequency, and by a whole number of quarter turns that depends on the form.
    """
    delay = FORM_DELAY * form
    return (FORM_TURNS[form] - delay * lane_step(lane, lanes)) & 0xFFFF


def estimate(seg_re, seg_im, lane, lanes, metric_newer, metric, metric_older, corr_shift, form=0):
    """Phase, frequency, start fraction and gain of a hit, bit for bit as the estimator computes them.

    Forms 1 to 3 take the phase and the slope from training segments 0 and 1 alone, since their segment 2 reaches
    into the start flag and their start flag segment comes from another offset.
    """
    turn = training_turn(form, lane, lanes)
    angles = [cordic_angle(re, im, turn if s < SEGMENTS - 1 else 0)
              for s, (re, im) in enumerate(zip(seg_re, seg_im))]
    steps = [_wrap(angles[s + 1] - angles[s]) for s in range(SEGMENTS - 1)]
    if form == 0:
        slope = steps[0] + 2 * steps[1] + steps[2]
        bend = steps[1] - steps[0]
        centre = PHASE_CENTRE
    else:
        slope = 4 * steps[0]
        bend = -2 * steps[0]
        centre = TRAINING_PHASE_CENTRE + 2 * FORM_DELAY * form
    fine = (slope + 64) >> 7
    freq = _wrap(lane_step(lane, lanes) + fine)

    # CARRIER PHASE
    # Taken from the segments' angles, not from the angle of their sum, which nearly cancels in the lane across a
    # bin edge where the segments stand about 85 degrees apart.
    phase = angles[1] + (bend >> 2)
    phase0 = (phase - ((slope * centre + 128) >> 8)) & 0xFFFF
    return Estimate(phase0, freq, quarter_fraction(metric_newer, metric, metric_older),
                    gain_shift(metric, corr_shift), ais_signal.first_level(form))


def estimate_hit(hit, lanes, corr_shift):
    """estimate() of a hit record with seg_re, seg_im, lane, the three metrics and the form."""
    return estimate(list(hit.seg_re), list(hit.seg_im), hit.lane, lanes, hit.metric_newer, hit.metric,
                    hit.metric_older, corr_shift, getattr(hit, "form", 0))


# DEROTATOR

_SINE = gmsk_tables.quarter_sine()


def rotation(phase):
    """(cos, sin) of a 16-bit phase from the quarter-sine table."""
    address = (phase >> 8) & 0xFF
    quadrant = address >> 6
    index = address & 63
    sine = _SINE[index]
    cosine = _SINE[63 - index]
    return [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][quadrant]


def prescale(value, shift):
    """Rounded right shift by the gain shift plus one, saturated to PRESCALED_BITS."""
    shift = min(shift, GAIN_LIMIT) + 1
    value = (value + (1 << (shift - 1))) >> shift
    return _saturate(value, PRESCALED_BITS)


def derotate(sample, phase, shift):
    """One sample (complex integer) times exp(-j phase) after the gain shift, with a gain of
    SINE_SCALE / 2^DEROTATOR_SHIFT."""
    cosine, sine = rotation(phase)
    real = prescale(int(sample.real), shift)
    imag = prescale(int(sample.imag), shift)
    half = 1 << (COEFFICIENT_SHIFT - 1)
    out_real = _saturate((real * cosine + imag * sine + half) >> COEFFICIENT_SHIFT, DEROTATED_BITS)
    out_imag = _saturate((imag * cosine - real * sine + half) >> COEFFICIENT_SHIFT, DEROTATED_BITS)
    return complex(out_real, out_imag)


# DETECTOR

def _reference(frac):
    return gmsk_tables.detector_reference(gmsk_tables.table_fraction(frac))


def window_sums(samples, reference, odd):
    """Branch values [a_{m-1} bit][a_m bit], phase errors, and the phase error of sample 3 of symbol m - 1 less
    that of sample 1 of symbol m, of one window of four derotated samples."""
    branch = [[0, 0], [0, 0]]
    error = [[0, 0], [0, 0]]
    difference = [[0, 0], [0, 0]]
    for position, sample in enumerate(samples):
        y_re = int(sample.real) >> DETECTOR_SHIFT
        y_im = int(sample.imag) >> DETECTOR_SHIFT
        for bit in range(2):
            d_re, d_im = reference[position][bit]
            straight_re = y_re * d_re
            straight_im = y_im * d_im
            cross_re = y_im * d_re
            cross_im = y_re * d_im
            if odd:
                branch[1][bit] += cross_re + cross_im
                branch[0][1 - bit] += cross_re - cross_im
            else:
                branch[1][bit] += straight_re - straight_im
                branch[0][1 - bit] += straight_re + straight_im
            if position & 1:
                if odd:
                    upper = straight_im - straight_re
                    lower = -straight_re - straight_im
                else:
                    upper = cross_re + cross_im
                    lower = cross_re - cross_im
                error[1][bit] += upper
                error[0][1 - bit] += lower
                if position == 1:
                    difference[1][bit] += upper
                    difference[0][1 - bit] += lower
                else:
                    difference[1][bit] -= upper
                    difference[0][1 - bit] -= lower
    return branch, error, difference


def _state(sign, previous, current):
    return (sign << 2) | (previous << 1) | current


def _greater_equal(a, b):
    return _wrap(a - b, METRIC_BITS) >= 0


@dataclass
class Demodulation:
    levels: list                      # decided a_k, +1 or -1, k = 0..255
    fit: list                         # (track sum, sum of track sums, timing error, window values) per block
    track: list = field(default_factory=list)        # track applied to each input pair
    derotated: list = field(default_factory=list)    # derotator output samples
    errors: list = field(default_factory=list)       # phase error of the tentative path per window


def start_state(first_level):
    """Detector state before window 1: both levels of the first training symbol, and the sign that the
    estimator's phase convention gives them."""
    return _state(1, 1, 1) if first_level > 0 else _state(0, 0, 0)


class _Detector:
    def __init__(self, frac, first_level=-1):
        self.reference = _reference(frac)
        self.metric = [-START_PENALTY] * 8
        self.metric[start_state(first_level)] = 0
        self.history = [0] * 4
        self.best = 0
        self.levels = []
        self.timing_sum = 0
        self.timing_base = 0

    def step(self, m, samples):
        odd = m & 1
        branch, error, difference = window_sums(samples, self.reference, odd)
        scaled = [[value >> BRANCH_SHIFT for value in row] for row in branch]

        # ADD COMPARE SELECT
        metric = [0] * 8
        history = [0] * 4
        for sign in range(2):
            for previous in range(2):
                candidates = []
                for before in (1, 0):
                    flip = before ^ odd
                    origin = _state(sign ^ flip, before, previous)
                    candidates.append((self.metric[origin], before, sign ^ flip))
                (plus, _, plus_sign), (minus, _, minus_sign) = candidates
                if _greater_equal(plus, minus):
                    survivor, before, origin_sign = plus, 1, plus_sign
                else:
                    survivor, before, origin_sign = minus, 0, minus_sign
                history[sign * 2 + previous] = ((self.history[origin_sign * 2 + before] << 1) | before) & ((1 << TRACEBACK) - 1)
                for current in range(2):
                    value = scaled[previous][current]
                    metric[_state(sign, previous, current)] = _wrap(survivor + (-value if sign else value), METRIC_BITS)
        output_from = self.best
        self.metric = metric
        self.history = history
        if m > TRACEBACK:
            self.levels.append((history[output_from] >> (TRACEBACK - 1)) & 1)

        # TENTATIVE PATH
        finalists = []
        for sign in range(2):
            for previous in range(2):
                upper = scaled[previous][1] >= scaled[previous][0]
                current = int(upper) ^ sign
                if scaled[previous][1] == scaled[previous][0]:
                    current = 1
                finalists.append((metric[_state(sign, previous, current)], sign, previous, current))
        first = finalists[0] if _greater_equal(finalists[0][0], finalists[1][0]) else finalists[1]
        second = finalists[2] if _greater_equal(finalists[2][0], finalists[3][0]) else finalists[3]
        winner = first if _greater_equal(first[0], second[0]) else second
        _, sign, previous, current = winner
        self.best = sign * 2 + previous
        self.best_levels = (previous, current)
        value = error[previous][current]
        measured = branch[previous][current]
        slope = difference[previous][current]
        if sign:
            value, measured, slope = -value, -measured, -slope

        # TIMING SUMS
        # A start error shows as phase error in proportion to the signal's frequency at the two error samples:
        # both follow the level in an equal-level window, and across a transition the first follows a_{m-1} and
        # the second has the opposite sign.
        if previous == current:
            self.timing_sum += value if current else -value
        else:
            self.timing_sum += slope if previous else -slope
        self.timing_base += measured
        return value

    def flush(self):
        sign_previous = self.best
        history = self.history[sign_previous]
        for age in range(TRACEBACK - 2, -1, -1):
            self.levels.append((history >> age) & 1)
        self.levels.extend(self.best_levels)
        return self.levels


class _Loop:
    """Second-order phase loop: the phase moves by the error's step plus the integrated frequency."""

    def __init__(self):
        self.frequency = 0
        self.unwrapped = 0

    def step(self, error):
        self.frequency += error >> FREQUENCY_GAIN_SHIFT
        step = error + (error >> TRACK_GAIN_SHIFT) + (self.frequency >> FREQUENCY_FRACTION)
        self.unwrapped = _wrap(self.unwrapped + step, UNWRAPPED_BITS)
        return step


def demodulate(samples, est):
    """Derotator and detector over samples o-8 .. o+1023 (1,032 complex integers), cycle for cycle with the
    RTL when the pairs arrive back to back."""
    assert len(samples) == READ_SAMPLES
    skip = gmsk_tables.sample_skip(est.frac)
    detector = _Detector(est.frac, est.first_level)
    loop = _Loop()
    updates = {}
    track = 0
    applied = []
    derotated = []
    errors = []
    fit = []
    track_sum = 0
    track_sum_sum = 0
    accumulator = (est.phase0 - 8 * est.freq) & 0xFFFF
    for p in range(READ_SAMPLES // 2):
        for step in updates.pop(p, []):
            track = (track + step) & 0xFFFF
        applied.append(track)
        first = (accumulator + track) & 0xFFFF
        second = (first + est.freq) & 0xFFFF
        accumulator = (accumulator + 2 * est.freq) & 0xFFFF
        derotated.append(derotate(samples[2 * p], first, est.gain_shift))
        derotated.append(derotate(samples[2 * p + 1], second, est.gain_shift))

        # WINDOW END
        # Window m holds stream samples 4m + 6 .. 4m + 9, which are input samples skip later.
        last = 2 * p + 1 - 2 * skip
        if (last - 9) % 4 == 0 and 1 <= (last - 9) // 4 <= WINDOWS:
            m = (last - 9) // 4
            begin = 4 * m + 6 + skip
            error = detector.step(m, derotated[begin:begin + 4])
            errors.append(error)
            updates.setdefault(p + TRACK_LATENCY, []).append(loop.step(error))
            sample = _saturate(loop.unwrapped >> FIT_DROP, FIT_SAMPLE_BITS)
            track_sum += sample
            track_sum_sum += track_sum
            if m % FIT_BLOCK == 0 and len(fit) < FIT_ENTRIES:
                fit.append((track_sum, track_sum_sum, detector.timing_sum, detector.timing_base))

    levels = detector.flush()
    return Demodulation([2 * bit - 1 for bit in levels], fit, applied, derotated, errors)
