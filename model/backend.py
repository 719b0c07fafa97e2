import math
from dataclasses import dataclass

import numpy as np

import ais_signal
import gmsk_tables

MAX_SYMBOLS = 256
MAX_PAYLOAD_BYTES = 21
BUFFER_SAMPLES = 1536
TABLE_ENTRIES = 128
RESIDUAL_DISTANCE = 4
AGE_BITS = 10
HEAD_SAMPLES = 8
TAIL_SYMBOLS = 2

# Remodulator number formats
PHASE_BITS = 12
SINE_INDEX_BITS = 7
SINE_VALUE_BITS = 9
MANTISSA_BITS = 8
AMPLITUDE_MAX = 4095
QUARTER_TURN = 1 << (PHASE_BITS - 2)
POSITIONS = 32
FINE_BITS = 16

# Burst refinement
FIT_BLOCK = 64
FIT_ENTRIES = 3
FIT_DROP = 4
SLOPE_SHIFT = 14
TIMING_SCALE = 112
TIMING_STEPS = 8
FRACTION_LIMIT = 8
# The loop's step for window m reaches the derotator from sample 4m + 20 + 2 skip on, so that sample and the
# three after it carry it.
TRACK_DELAY_HALVES = 43
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


# FRAME DECODING

def decode_frame(levels):
    """Frame decoder on decided levels (+1 or -1) from symbol 0, as the hardware does it.

    Returns a dict with good, reason, crc (received field, first bit in bit 0), bytes, symbols and payload.
    symbols counts the levels taken through the end flag or through the symbol that ended a failed frame.
    """
    result = {"good": False, "reason": "no end flag", "crc": 0, "bytes": 0, "symbols": 0, "payload": b""}
    previous = 1
    ones = 0
    delay = []
    data = []
    register = 0xFFFF
    for k, level in enumerate(levels[:MAX_SYMBOLS]):
        bit = 1 if level == previous else 0
        previous = level
        result["symbols"] = k + 1
        if k < 24:
            continue
        if k < 32:
            if bit != ais_signal.FLAG_BITS[k - 24]:
                result["reason"] = "start flag"
                return result
            continue

        if ones == 6:
            if bit:
                result["reason"] = "abort"
                return result
            field = delay[:16]
            result["crc"] = sum(b << i for i, b in enumerate(field))
            result["bytes"] = len(data) // 8
            result["payload"] = ais_signal.bits_to_bytes(data)
            if len(delay) < 22 or len(data) % 8 or not data:
                result["reason"] = "length"
                return result
            good = result["crc"] == register ^ 0xFFFF
            result["good"] = good
            result["reason"] = "" if good else "crc"
            return result
        if ones == 5:
            ones = 6 if bit else 0
            continue

        ones = ones + 1 if bit else 0
        delay.append(bit)
        if len(delay) > 22:
            out = delay.pop(0)
            data.append(out)
            feedback = (register ^ out) & 1
            register >>= 1
            if feedback:
                register ^= 0x8408
            if len(data) > 8 * MAX_PAYLOAD_BYTES:
                result["reason"] = "length"
                return result
    return result


# REMODULATION TABLES

def pulse_tap_table(tap):
    """Phase of tap 0..3 (symbols kb-1 .. kb+2) at sub-position r = 0..31, in 1/4096 turn."""
    values = []
    for r in range(POSITIONS):
        x = r + POSITIONS - POSITIONS * tap
        q = ais_signal.phase_pulse(x / POSITIONS)
        values.append(int(round(q * (1 << (PHASE_BITS - 1)))))
    return values


def sine_table():
    """Sine and cosine of the octant at bin centres, unsigned, capped below 1.0."""
    size = 1 << SINE_INDEX_BITS
    scale = 1 << SINE_VALUE_BITS
    step = (math.pi / 4.0) / size
    sines = []
    cosines = []
    for i in range(size):
        angle = (i + 0.5) * step
        sines.append(min(int(round(scale * math.sin(angle))), scale - 1))
        cosines.append(min(int(round(scale * math.cos(angle))), scale - 1))
    return sines, cosines


_TAPS = [pulse_tap_table(tap) for tap in range(4)]
_SINES, _COSINES = sine_table()


# REMODULATION

def remodulation_pairs(symbols):
    """Sample pairs rebuilt: from HEAD_SAMPLES before the start through the tail symbols."""
    return (HEAD_SAMPLES + 4 * (symbols + TAIL_SYMBOLS)) // 2


def _level(levels, symbols, k):
    if 0 <= k < symbols and k < len(levels):
        return 1 if levels[k] > 0 else -1
    return 0


def _rotate(phase, amplitude):
    """Rebuilt I and Q for a PHASE_BITS phase, as signed integers."""
    index_shift = PHASE_BITS - 3 - SINE_INDEX_BITS
    u = phase >> index_shift
    octant = u >> SINE_INDEX_BITS
    index = u & ((1 << SINE_INDEX_BITS) - 1)
    if octant & 1:
        index = ~index & ((1 << SINE_INDEX_BITS) - 1)
    sine = _SINES[index]
    cosine = _COSINES[index]
    swap = (octant ^ (octant >> 1)) & 1
    cos_magnitude = sine if swap else cosine
    sin_magnitude = cosine if swap else sine
    negate_cos = ((octant >> 2) ^ (octant >> 1)) & 1
    negate_sin = (octant >> 2) & 1
    product_i = _scale(amplitude, cos_magnitude)
    product_q = _scale(amplitude, sin_magnitude)
    return (-product_i if negate_cos else product_i), (-product_q if negate_sin else product_q)


def amplitude_format(amplitude):
    """Amplitude clamped to 12 bits, then rounded to an 8-bit mantissa and an exponent."""
    amplitude = min(max(int(amplitude), 0), AMPLITUDE_MAX)
    exponent = max(amplitude.bit_length() - MANTISSA_BITS, 0)
    mantissa = (amplitude + ((1 << exponent) >> 1)) >> exponent
    if mantissa >> MANTISSA_BITS:
        mantissa >>= 1
        exponent += 1
    return mantissa, exponent


def _scale(amplitude, value):
    mantissa, exponent = amplitude
    shift = SINE_VALUE_BITS - exponent
    return (mantissa * value + (1 << (shift - 1))) >> shift


def slope_factor(block):
    """Per-sample phase step in 1/65536 of a phase unit, per unit of twice the centred track sum, scaled by
    2^SLOPE_SHIFT, for a fit over 64 * block windows."""
    windows = FIT_BLOCK * block
    scale = (1 << (FIT_DROP + FINE_BITS + SLOPE_SHIFT)) * 6 / 4
    return int(round(scale / (windows * (windows * windows - 1))))


def mean_factor(block):
    """Fit value at the centre in 1/65536 of a phase unit per unit of the track sum."""
    return int(round((1 << (FIT_DROP + FINE_BITS)) / (FIT_BLOCK * block)))


def amplitude_factor(block):
    """Sample units per window value of a block sum, times 2^(AMPLITUDE_SHIFT + 14)."""
    return gmsk_tables.amplitude_factor() * (1 << 14) // (FIT_BLOCK * block)


@dataclass
class Refinement:
    fraction: int     # start in eighth samples, -8..8
    amplitude: int    # sample units
    fine_start: int   # phase line at sample -HEAD_SAMPLES, 1/65536 of a phase unit
    fine_step: int    # its step per sample


def refine(fit, symbols, frac, gain_shift):
    """Start, amplitude and phase line, as the remodulator derives them from the detector's block sums."""
    block = max(1, min(symbols // FIT_BLOCK, FIT_ENTRIES))
    track_sum, track_sum_sum, timing, base = fit[block - 1]
    windows = FIT_BLOCK * block

    # TIMING
    # The timing sum follows the start error at about 1 / 56 of the window values per eighth sample, so the
    # correction is round(-56 T / B) eighth samples.
    steps = 0
    if base > 0:
        for step in range(TIMING_STEPS):
            if TIMING_SCALE * abs(timing) >= (2 * step + 1) * base:
                steps += 1
    correction = -steps if timing > 0 else steps
    fraction = max(-FRACTION_LIMIT, min(FRACTION_LIMIT, 2 * frac + correction))

    # PHASE LINE
    twice_centred = (windows + 1) * track_sum - 2 * track_sum_sum
    step = (twice_centred * slope_factor(block)) >> SLOPE_SHIFT
    centre = track_sum * mean_factor(block)
    # The fit's centre, window (windows + 1) / 2, is this many half samples after sample -HEAD_SAMPLES.
    skip = 1 if frac > 0 else 0
    distance = 4 * (windows + 1) + TRACK_DELAY_HALVES + 2 * HEAD_SAMPLES + 4 * skip
    start = centre - ((step * distance) >> 1) + (1 << (FINE_BITS - 1))

    # AMPLITUDE
    scaled = (max(base, 0) * amplitude_factor(block)) << gain_shift
    amplitude = min(scaled >> (gmsk_tables.AMPLITUDE_SHIFT + 14), 0xFFFF)
    return Refinement(fraction, amplitude, start, step)


def remodulate(levels, symbols, phase0, freq, frac, amplitude, fine_start=1 << (FINE_BITS - 1), fine_step=0):
    """Rebuilt burst as the remodulator computes it, bit for bit.

    levels: decided levels (+1/-1) from symbol 0; phase0: 16-bit phase at the start; freq: signed 16-bit phase
    step per sample; frac: signed eighth samples (-8..8); amplitude: sample units; fine_start and fine_step: the
    phase line at sample -HEAD_SAMPLES and its step per sample, in 1/65536 of a phase unit. Returns a list of
    complex integers for samples n = -HEAD_SAMPLES .. 4 * (symbols + 2) - 1.
    """
    amplitude = amplitude_format(amplitude)
    drop = 16 - PHASE_BITS
    mask = (1 << PHASE_BITS) - 1
    out = []
    accumulated = 0
    window_base = -3
    for m in range(remodulation_pairs(symbols)):
        n0 = 2 * m - HEAD_SAMPLES
        j = 2 * POSITIONS // 4 * m - 5 * POSITIONS // 2 - frac
        kb = j // POSITIONS
        r0 = j % POSITIONS
        while window_base < kb:
            accumulated += QUARTER_TURN * _level(levels, symbols, window_base - 1)
            window_base += 1
        fine0 = (fine_start + 2 * m * fine_step) >> FINE_BITS
        fine1 = (fine_start + (2 * m + 1) * fine_step) >> FINE_BITS
        frequency_phase = phase0 - HEAD_SAMPLES * freq + 2 * m * freq
        base0 = ((frequency_phase + fine0) & 0xFFFF) >> drop
        base1 = ((frequency_phase + freq + fine1) & 0xFFFF) >> drop
        taps0 = sum(_level(levels, symbols, kb - 1 + i) * _TAPS[i][r0] for i in range(4))
        if r0 < POSITIONS - POSITIONS // 4:
            r1 = r0 + POSITIONS // 4
            taps1 = sum(_level(levels, symbols, kb - 1 + i) * _TAPS[i][r1] for i in range(4))
            accumulated1 = accumulated
        else:
            r1 = r0 - (POSITIONS - POSITIONS // 4)
            taps1 = sum(_level(levels, symbols, kb + i) * _TAPS[i][r1] for i in range(4))
            accumulated1 = accumulated + QUARTER_TURN * _level(levels, symbols, kb - 1)
        phases = [(base0 + accumulated + taps0) & mask, (base1 + accumulated1 + taps1) & mask]
        for phase in phases:
            if n0 < 0:
                out.append(0j)
                continue
            i_part, q_part = _rotate(phase, amplitude)
            out.append(complex(i_part, q_part))
    return out


def saturate(value):
    return min(max(int(value), SAMPLE_MIN), SAMPLE_MAX)


def subtract(samples, rebuilt):
    """In-place subtraction with saturation of I and Q to 16 bits."""
    return [complex(saturate(s.real - r.real), saturate(s.imag - r.imag)) for s, r in zip(samples, rebuilt)]


# RESIDUAL RULE

class BurstTable:
    """Decoded bursts per channel by start sample number and CRC, the oldest overwritten.

    An entry leaves the table at the second 1,024-sample step of its channel's sample number after its insert,
    by when its start lies more than a buffer behind the write position, as in the RTL. The lookup's cost
    follows the entries that are left.
    """

    def __init__(self):
        self.entries = [[], []]

    def flush(self):
        self.__init__()

    def retire(self, channel, now):
        step = now >> AGE_BITS
        self.entries[channel] = [entry for entry in self.entries[channel] if (entry[2] >> AGE_BITS) + 2 > step]

    def live(self, channel, now):
        self.retire(channel, now)
        return len(self.entries[channel])

    def insert(self, channel, start, crc, now):
        self.retire(channel, now)
        self.entries[channel] = self.entries[channel][1 - TABLE_ENTRIES:] + [(start, crc & 0xFFFF, now)]

    def lookup(self, channel, start, crc, now):
        self.retire(channel, now)
        return any(is_residual(entry, start, crc, now) for entry in self.entries[channel])


def is_residual(entry, start, crc, now):
    entry_start, entry_crc, _ = entry
    return (entry_crc == crc and abs(start - entry_start) <= RESIDUAL_DISTANCE
            and now - entry_start <= BUFFER_SAMPLES)


# CANCELLATION

def true_burst(levels, symbols, amplitude, phase0, frequency, fraction):
    """Burst as sent, in floating point: phase0 in rad, frequency in Hz, fraction in samples."""
    count = HEAD_SAMPLES + 4 * (symbols + TAIL_SYMBOLS)
    theta = ais_signal.phase_track(list(levels[:symbols]), count, fraction / 4.0, first_symbol=2)
    n = np.arange(count) - HEAD_SAMPLES
    phase = theta + phase0 + 2.0 * math.pi * frequency / ais_signal.SAMPLE_RATE * n
    burst = amplitude * np.exp(1j * phase)
    burst[n < 0] = 0.0
    return burst


def cancellation_db(payload, amplitude, phase0=0.7, frequency=1250.0, fraction=0.0, phase_error=0.0,
                    frequency_error=0.0, fraction_error=0.0, amplitude_error=0.0, quantize=True):
    """Residual power after subtraction relative to the burst's power, in dB, for given estimate errors.

    The burst is sent with the true parameters and rounded to integer samples when quantize is set. The
    remodulator rebuilds it from the estimates (true value plus error, in rad, Hz, samples and relative
    amplitude), with a flat phase track. Powers are taken over the rebuilt span.
    """
    bits = ais_signal.frame_bits(payload)
    levels = ais_signal.nrzi_levels(bits)
    symbols = len(levels)
    sent = true_burst(levels, symbols, amplitude, phase0, frequency, fraction)
    if quantize:
        sent = np.round(sent.real) + 1j * np.round(sent.imag)
    estimate_phase = int(round((phase0 + phase_error) / (2.0 * math.pi) * 65536)) & 0xFFFF
    estimate_freq = int(round((frequency + frequency_error) / ais_signal.SAMPLE_RATE * 65536))
    estimate_frac = max(-FRACTION_LIMIT, min(FRACTION_LIMIT, int(round((fraction + fraction_error) * 8))))
    estimate_amplitude = int(round(amplitude * (1.0 + amplitude_error)))
    rebuilt = np.array(remodulate(levels, symbols, estimate_phase, estimate_freq, estimate_frac,
                                  estimate_amplitude))
    span = np.arange(len(sent)) >= HEAD_SAMPLES
    residual = sent[span] - rebuilt[span]
    power = np.mean(np.abs(sent[span]) ** 2)
    return 10.0 * math.log10(np.mean(np.abs(residual) ** 2) / power)


def quantization_floor_db(amplitude):
    """Rounding of the sent and rebuilt samples alone: 1/6 of a unit squared per complex sample each."""
    return 10.0 * math.log10((2.0 / 6.0) / amplitude ** 2)
