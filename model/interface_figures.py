import argparse
import math
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import ais_signal
import channel
import demodulator
import generate_cases

FORMS = ((0, 1), (0, -1), (1, 1), (1, -1))   # first training bit, NRZI level before it
FORM_NAMES = ("from 0 after +1", "from 0 after -1", "from 1 after +1", "from 1 after -1")
SAMPLES = 1536
DISTANCE = 1200          # first training sample behind the write position
NOISE = 2.0              # LSB rms per component
THRESHOLD = 3000
RAMP_SYMBOLS = 8


def burst(rng, chan, start, doppler, form, count):
    first, level = FORMS[form]
    return channel.Burst(chan, generate_cases.payload(rng, count), start, 0.0, doppler,
                         float(rng.uniform(0.0, 2.0 * math.pi)), first, level, RAMP_SYMBOLS)


def crc_of(payload):
    return sum(bit << i for i, bit in enumerate(ais_signal.crc16(ais_signal.bytes_to_bits(payload))))


def run_model(bursts, amplitudes, seed, lanes):
    rng = np.random.default_rng(seed)
    signals = [NOISE * (rng.normal(size=SAMPLES) + 1j * rng.normal(size=SAMPLES)) for _ in range(2)]
    for item, amplitude in zip(bursts, amplitudes):
        first = max(channel.first_sample(item), 0)
        last = min(first + channel.burst_length(item.payload, item.ramp_symbols) + 2, SAMPLES)
        signals[item.channel][first:last] += amplitude * channel.burst_waveform(item, first, last - first)
    config = demodulator.Config(threshold=THRESHOLD, shift=5, lanes=lanes)
    model = demodulator.run_stream(channel.port_samples(signals), config, [2 * SAMPLES])
    return [message for report in model.reports for message in report.messages]


def found(messages, item):
    """Word 1's sample number less the first training sample, and the metric, of the burst's message."""
    crc = crc_of(item.payload)
    return [((message.words[1] & 0xFFFF) - item.start, message.words[1] >> 16) for message in messages
            if message.words[0] & 0xFFFF == crc and (message.words[0] >> 29) & 1 == item.channel]


# SINGLE BURSTS
# One clean burst of the given form, amplitude 300 to 900 LSB, any Doppler in the lanes' coverage and any start
# fraction.
def single(job):
    form, index, seed, lanes = job
    rng = np.random.default_rng([seed, form, index])
    doppler = float(rng.uniform(-250.0 * lanes, 250.0 * lanes))
    amplitude = float(rng.uniform(300.0, 900.0))
    item = burst(rng, index % 2, SAMPLES - DISTANCE + float(rng.uniform(0.0, 1.0)), doppler, form, 3)
    return form, found(run_model([item], [amplitude], int(rng.integers(1 << 30)), lanes), item), amplitude


# TWO-LEVEL STACKS
# A burst 10 dB under another, near two lane centres, 20 samples later or 0 to 3 earlier, random forms. Payloads of
# three bytes with distinct CRCs, so that each message is told by its CRC.
def stack(job):
    index, seed, lanes = job
    rng = np.random.default_rng([seed, 9, index])
    lane_pair = rng.permutation(lanes)[:2]
    strong = float(rng.uniform(300.0, 900.0))
    start = SAMPLES - DISTANCE + float(rng.uniform(0.0, 1.0))
    later = rng.uniform() < 0.5
    weak_start = start + (20.0 + float(rng.uniform(-0.5, 0.5)) if later else -float(rng.uniform(0.0, 3.0)))
    items = []
    chan = int(rng.integers(0, 2))
    for lane, first in zip(lane_pair, (start, weak_start)):
        doppler = generate_cases.lane_centre(int(lane), lanes) + float(rng.uniform(-100.0, 100.0))
        while True:
            item = burst(rng, chan, first, doppler, int(rng.integers(0, 4)), 3)
            if not items or crc_of(item.payload) != crc_of(items[0].payload):
                break
        items.append(item)
    messages = run_model(items, [strong, strong / math.sqrt(10.0)], int(rng.integers(1 << 30)), lanes)
    return [found(messages, item) for item in items]


def main():
    parser = argparse.ArgumentParser(description="Start accuracy of message word 1 and the metric scale.")
    parser.add_argument("--runs", type=int, default=300, help="single bursts of each form, and stacks")
    parser.add_argument("--seed", type=int, default=2212)
    parser.add_argument("--lanes", type=int, default=demodulator.Config().lanes)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    with ProcessPoolExecutor(arguments.jobs) as pool:
        singles = list(pool.map(single, [(form, index, arguments.seed, arguments.lanes)
                                         for form in range(4) for index in range(arguments.runs)], chunksize=8))
        stacks = list(pool.map(stack, [(index, arguments.seed, arguments.lanes) for index in range(arguments.runs)],
                               chunksize=8))

    print(f"LANES {arguments.lanes}, {arguments.runs} clean single bursts of each form and {arguments.runs} two-level "
          f"stacks, seed {arguments.seed}, noise {NOISE} LSB rms, CORR_SHIFT 5")
    errors = []
    for form in range(4):
        results = [(outcome, amplitude) for each, outcome, amplitude in singles if each == form]
        decoded = [(hit, amplitude) for outcome, amplitude in results for hit in outcome[:1]]
        offsets = [hit[0] for hit, _ in decoded]
        scales = [hit[1] / amplitude for hit, amplitude in decoded]
        errors += offsets
        print(f"form {form} ({FORM_NAMES[form]}): {len(decoded)} of {len(results)} decoded, word 1 "
              f"{min(offsets):+.2f} to {max(offsets):+.2f} samples from the start, metric {min(scales):.1f} A to "
              f"{max(scales):.1f} A")
    weak = [outcome[0][0] for pair in stacks for outcome in pair[1:] if outcome]
    strong = [outcome[0][0] for pair in stacks for outcome in pair[:1] if outcome]
    print(f"stacks: stronger {len(strong)} of {len(stacks)} decoded, word 1 {min(strong):+.2f} to {max(strong):+.2f}; "
          f"weaker {len(weak)} decoded, word 1 {min(weak):+.2f} to {max(weak):+.2f} samples")
    print(f"largest distance of word 1 from the start: {max(abs(value) for value in errors + weak + strong):.2f} "
          f"samples")


if __name__ == "__main__":
    main()
