import math

import numpy as np

SAMPLE_RATE = 38400.0
SAMPLES_PER_SYMBOL = 4
BT = 0.4
PULSE_SYMBOLS = 3
TRAINING_BITS = [i % 2 for i in range(24)]
# A burst's form: bit 0 set for training that begins with a 1, bit 1 set for NRZI level -1 before the training.
FORMS = 4
FLAG_BITS = [0, 1, 1, 1, 1, 1, 1, 0]
PREAMBLE_SYMBOLS = len(TRAINING_BITS) + len(FLAG_BITS)
PHASE_UNITS = 65536


def lane_frequency(lane, lanes):
    return (2 * lane - lanes + 1) * 250.0


# PHASE PULSE

def _gauss_tail(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


def _frequency_pulse(t):
    k = 2.0 * math.pi * BT / math.sqrt(math.log(2.0))
    return 0.5 * (_gauss_tail(k * (t - 0.5)) - _gauss_tail(k * (t + 0.5)))


def _build_phase_pulse(points=6001):
    half = PULSE_SYMBOLS / 2.0
    grid = np.linspace(-half, half, points)
    values = np.array([_frequency_pulse(t) for t in grid])
    steps = (values[1:] + values[:-1]) * 0.5 * (grid[1] - grid[0])
    integral = np.concatenate(([0.0], np.cumsum(steps)))
    return grid, integral * (0.5 / integral[-1])


_PULSE_GRID, _PULSE_VALUES = _build_phase_pulse()


def phase_pulse(t):
    """q(t): 0 before -1.5 symbols, 0.5 after +1.5."""
    half = PULSE_SYMBOLS / 2.0
    if t <= -half:
        return 0.0
    if t >= half:
        return 0.5
    return float(np.interp(t, _PULSE_GRID, _PULSE_VALUES))


# FRAME BITS

def crc16(bits):
    """HDLC CRC over bits in air order; returns the 16 field bits in air order."""
    register = 0xFFFF
    for bit in bits:
        feedback = (register ^ bit) & 1
        register >>= 1
        if feedback:
            register ^= 0x8408
    register ^= 0xFFFF
    return [(register >> i) & 1 for i in range(16)]


def bytes_to_bits(payload):
    return [(byte >> i) & 1 for byte in payload for i in range(8)]


def bits_to_bytes(bits):
    return bytes(sum(bits[8 * n + i] << i for i in range(8)) for n in range(len(bits) // 8))


def stuff(bits):
    out = []
    ones = 0
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            out.append(0)
            ones = 0
    return out


def training_bits(form=0):
    return [(i + form) % 2 for i in range(len(TRAINING_BITS))]


def frame_bits(payload, form=0):
    """Air bits from the first training bit through the end flag."""
    data = bytes_to_bits(payload)
    body = stuff(data + crc16(data))
    return training_bits(form) + FLAG_BITS + body + FLAG_BITS


def form_start_level(form):
    """NRZI level before the first training bit."""
    return -1 if form & 2 else 1


def frame_levels(payload, form=0):
    return nrzi_levels(frame_bits(payload, form), form_start_level(form))


def first_level(form):
    """Level of the first training symbol: -1 for forms 0 and 3, +1 for forms 1 and 2."""
    return -1 if form in (0, 3) else 1


def nrzi_levels(bits, start_level=1):
    levels = []
    level = start_level
    for bit in bits:
        if bit == 0:
            level = -level
        levels.append(level)
    return levels


# WAVEFORM

def phase_track(levels, samples, fraction=0.0, first_symbol=0):
    """theta(n) in radians at t = n/4 - fraction; levels[i] is symbol first_symbol + i, others add nothing."""
    theta = np.zeros(samples)
    count = len(levels)
    for n in range(samples):
        t = n / SAMPLES_PER_SYMBOL - fraction
        first = int(math.floor(t - 2.0))
        total = 0.0
        for k in range(first, first + 5):
            index = k - first_symbol
            if 0 <= index < count:
                total += levels[index] * phase_pulse(t - k - 0.5)
        done = min(max(first - first_symbol, 0), count)
        total += 0.5 * sum(levels[:done])
        theta[n] = math.pi * total
    return theta


def reference_levels():
    """Training and start flag levels, padded with one repeated symbol at each end (symbols -1 to 32)."""
    levels = nrzi_levels(TRAINING_BITS + FLAG_BITS)
    return [levels[0]] + levels + [levels[-1]]


