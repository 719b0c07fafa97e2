import argparse
import math

import numpy as np

import ais_signal
import channel
import demodulator
from generate_cases import FILL, NOISE_RMS, payload, start_at

CONFIG = demodulator.Config(threshold=0x0A00, shift=4)
STACK_LEVELS = (38.0, 28.0, 18.0, 8.0)
STACK_DOPPLERS = (-400.0, 1400.0, -1600.0, 600.0)
WEAK_DISTANCE = 1430


def decoded(signals):
    model = demodulator.run_stream(channel.port_samples(signals), CONFIG, [2 * FILL])
    return {b"".join(word.to_bytes(4, "little") for word in message.words[2:])[:(message.words[0] >> 19) & 31]
            for report in model.reports for message in report.messages}


# FOUR-STACK
# Four bursts 20 samples and 10 dB apart, as the plan's stack, with random payloads and phases and no ramps.
def stack_outcomes(runs, seed):
    rng = np.random.default_rng(seed)
    outcomes = {}
    for _ in range(runs):
        bursts = [channel.Burst(0, payload(rng, 21), start_at(1300 - 20 * k) + 0.3 * k, STACK_LEVELS[k],
                                STACK_DOPPLERS[k], float(rng.uniform(0, 2 * math.pi))) for k in range(4)]
        signals = channel.render(bursts, FILL, NOISE_RMS, int(rng.integers(1 << 30)))
        found = decoded(signals)
        key = "".join("1" if burst.payload in found else "0" for burst in bursts)
        outcomes[key] = outcomes.get(key, 0) + 1
    return outcomes


# RAMPS
# Unmodulated carrier whose amplitude rises before the first training sample and falls after the burst's end,
# linearly, over the given numbers of bits.
def ramped(burst, ramp_up_bits, ramp_down_bits, length):
    wave = channel.burst_waveform(burst, 0, length)
    on = np.nonzero(np.abs(wave) > 0)[0]
    first, last = on[0], on[-1]
    step = 2.0 * math.pi * burst.doppler / ais_signal.SAMPLE_RATE
    up = ais_signal.SAMPLES_PER_SYMBOL * ramp_up_bits
    for k in range(1, up + 1):
        if first - k >= 0:
            wave[first - k] = (1.0 - k / (up + 1)) * wave[first] * np.exp(-1j * step * k)
    down = ais_signal.SAMPLES_PER_SYMBOL * ramp_down_bits
    for k in range(1, down + 1):
        if last + k < length:
            wave[last + k] = (1.0 - k / (down + 1)) * wave[last] * np.exp(1j * step * k)
    return wave


def weak_found(runs, gap, ramp_up, ramp_down, lanes=8):
    """A 20 dB burst that starts gap samples before a 30 dB one, both within 50 Hz of lane centres."""
    rng = np.random.default_rng(1000 + gap + 10 * ramp_up + 100 * ramp_down)
    count = 0
    for _ in range(runs):
        strong_lane, weak_lane = rng.choice(lanes, 2, replace=False)
        strong = channel.Burst(0, payload(rng, 21), start_at(WEAK_DISTANCE - gap) + float(rng.random()), 30.0,
                               ais_signal.lane_frequency(int(strong_lane), lanes) + float(rng.uniform(-50, 50)),
                               float(rng.uniform(0, 2 * math.pi)))
        weak = channel.Burst(0, payload(rng, 21), start_at(WEAK_DISTANCE) + float(rng.random()), 20.0,
                             ais_signal.lane_frequency(int(weak_lane), lanes) + float(rng.uniform(-50, 50)),
                             float(rng.uniform(0, 2 * math.pi)))
        noise = rng.normal(size=(2, FILL)) + 1j * rng.normal(size=(2, FILL))
        signals = [noise[0] * NOISE_RMS / math.sqrt(2.0), noise[1] * NOISE_RMS / math.sqrt(2.0)]
        for burst in (strong, weak):
            signals[0] = signals[0] + NOISE_RMS * ramped(burst, ramp_up, ramp_down, FILL)
        count += weak.payload in decoded(signals)
    return count


def main():
    parser = argparse.ArgumentParser(description="the collision figures of the plan's Rebuild accuracy section")
    parser.add_argument("--runs", type=int, default=64)
    args = parser.parse_args()
    outcomes = stack_outcomes(args.runs, 7)
    print("four-stack of %d runs, bursts 38, 28, 18, 8 dB decoded (1) or not: %s" % (
        args.runs, ", ".join("%s %d" % item for item in sorted(outcomes.items(), reverse=True))))
    for gap, up, down in ((400, 0, 0), (400, 2, 0), (400, 8, 8), (380, 8, 8), (420, 8, 8)):
        print("weak burst %d samples before, ramp-up %d bits, ramp-down %d bits: found in %d of %d" % (
            gap, up, down, weak_found(args.runs, gap, up, down), args.runs), flush=True)


if __name__ == "__main__":
    main()
