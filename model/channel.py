import math
from dataclasses import dataclass

import numpy as np

import ais_signal

PORT_MAX = 2047
PORT_MIN = -2048
TAIL_SYMBOLS = 2
MAX_DOPPLER = 6000.0


@dataclass
class Burst:
    channel: int
    payload: bytes
    start: float        # channel sample index of the first training sample, fraction allowed
    level_db: float     # amplitude over the noise floor's RMS
    doppler: float = 0.0
    phase: float = 0.0  # carrier phase at the start, radians
    training_first: int = 0   # first training bit
    level_before: int = 1     # NRZI level before the first training bit
    ramp_symbols: int = 0     # ramp-up before the training and ramp-down after the end flag, 0 for none

    @property
    def form(self):
        """Preamble form as ais_signal numbers it: bit 0 the first training bit, bit 1 a level of -1 before it."""
        return self.training_first | (2 if self.level_before < 0 else 0)


# BURST WAVEFORM

def burst_symbols(payload):
    return len(ais_signal.frame_bits(payload))


def burst_levels(payload, training_first=0, level_before=1):
    return ais_signal.nrzi_levels(ais_signal.frame_bits(payload, training_first), level_before)


def burst_length(payload, ramp_symbols=0):
    tail = max(ramp_symbols, TAIL_SYMBOLS)
    return ais_signal.SAMPLES_PER_SYMBOL * (ramp_symbols + burst_symbols(payload) + tail) + 2


def first_sample(burst):
    """First channel sample index that a burst's carrier may reach."""
    return int(math.floor(burst.start)) - 1 - ais_signal.SAMPLES_PER_SYMBOL * burst.ramp_symbols


# RAMPS
# The ramp-up holds the NRZI level that precedes the training, and the ramp-down, which begins after the end flag,
# carries no modulation. Both follow a raised cosine.

def envelope(relative, symbols, ramp_symbols):
    if ramp_symbols == 0:
        return np.ones(len(relative))
    ramp = ais_signal.SAMPLES_PER_SYMBOL * ramp_symbols
    end = ais_signal.SAMPLES_PER_SYMBOL * symbols
    rise = 0.5 - 0.5 * np.cos(math.pi * np.clip(relative + ramp + 0.5, 0.0, ramp) / ramp)
    fall = 0.5 + 0.5 * np.cos(math.pi * np.clip(relative - end + 0.5, 0.0, ramp) / ramp)
    return rise * fall


def burst_waveform(burst, first_index, length):
    """Samples first_index .. first_index + length - 1 of one burst at unit noise floor, zero outside the carrier."""
    if abs(burst.doppler) > MAX_DOPPLER:
        raise ValueError("Doppler outside the channel's range")
    symbols = burst_symbols(burst.payload)
    ramp = burst.ramp_symbols
    index = first_index + np.arange(length)
    relative = index - burst.start
    fraction = (first_index - burst.start) / ais_signal.SAMPLES_PER_SYMBOL
    levels = [burst.level_before] * ramp + burst_levels(burst.payload, burst.training_first, burst.level_before)
    theta = ais_signal.phase_track(levels, length, -fraction, -ramp)
    if ramp:
        # The phase track counts the ramp-up's symbols from its own start, so the carrier phase is taken back to the
        # first training sample.
        theta = theta - math.pi * 0.5 * burst.level_before * ramp
    carrier = 2.0 * math.pi * burst.doppler * relative / ais_signal.SAMPLE_RATE + burst.phase
    amplitude = 10.0 ** (burst.level_db / 20.0) * envelope(relative, symbols, ramp)
    # The carrier covers the whole samples nearest the burst's span, as the remodulator rebuilds it, so a
    # fractional start does not leave a lone sample at either end.
    tail = max(ramp, TAIL_SYMBOLS)
    on_air = ((relative >= -0.5 - ais_signal.SAMPLES_PER_SYMBOL * ramp)
              & (relative < ais_signal.SAMPLES_PER_SYMBOL * (symbols + tail) - 0.5))
    return np.where(on_air, amplitude * np.exp(1j * (theta + carrier)), 0.0)


# SCENE

def render(bursts, samples, noise_rms, seed):
    """Both channels as complex samples in port units, bursts plus complex Gaussian noise."""
    rng = np.random.default_rng(seed)
    channels = []
    for channel in range(2):
        noise = rng.normal(size=samples) + 1j * rng.normal(size=samples)
        channels.append(noise * (noise_rms / math.sqrt(2.0)))
    for burst in bursts:
        first = max(first_sample(burst), 0)
        last = min(first + burst_length(burst.payload, burst.ramp_symbols) + 2, samples)
        if last > first:
            channels[burst.channel][first:last] += noise_rms * burst_waveform(burst, first, last - first)
    return channels


# PORT

def quantize(values):
    """Rounds to the port's 12-bit I and Q and saturates; returns the integers and the count of clipped parts."""
    real = np.round(values.real)
    imag = np.round(values.imag)
    clipped = int(np.count_nonzero((real > PORT_MAX) | (real < PORT_MIN)))
    clipped += int(np.count_nonzero((imag > PORT_MAX) | (imag < PORT_MIN)))
    real = np.clip(real, PORT_MIN, PORT_MAX).astype(np.int64)
    imag = np.clip(imag, PORT_MIN, PORT_MAX).astype(np.int64)
    return real, imag, clipped


def port_samples(channels, order=(0, 1)):
    """Port sequence of (chan, I, Q), one sample of each listed channel in turn."""
    quantized = [quantize(values) for values in channels]
    samples = []
    for n in range(len(channels[0])):
        for channel in order:
            real, imag, _ = quantized[channel]
            samples.append((channel, int(real[n]), int(imag[n])))
    return samples


def port_word(channel, real, imag):
    return (channel << 24) | ((real & 0xFFF) << 12) | (imag & 0xFFF)
