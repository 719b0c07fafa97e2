import argparse
import json
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import ais_signal
import channel
import demodulator
import generate_cases

GENERATOR = "model/generate_signal_cases.py"
LANES = demodulator.Config().lanes
RAMP_SYMBOLS = 8
CLEAN_AMPLITUDE = 800.0
CLEAN_NOISE = 2.0          # LSB rms per component
PROCEDURE = (
    "after a core reset write the registers and send the samples. After each count in pass_start_after_written "
    "wait until SMP_WRITTEN reaches it, write PASS_START and wait for PASS_COUNT to step before sending more. "
    "Every expected message must arrive exactly once, with word 0's kind, channel, byte count and CRC, the payload "
    "words, and a start within two samples of the burst's first training sample. The lane, metric and pass fields "
    "are not expected, and no other message may arrive.")


@dataclass
class SignalCase:
    name: str
    seed: int
    description: str
    bursts: list               # channel.Burst with level_db 0, scaled by amplitudes
    amplitudes: list           # LSB
    samples: int               # per channel
    noise: float               # LSB rms per component
    threshold: int
    sweep_span: int
    passes: list               # port samples written before each PASS_START
    order: tuple = (0, 1)
    shift: int = 5


# SCENE
# Amplitudes and noise are given in port LSB, as the defects' inputs state them, rather than in dB over a noise
# floor as in the other generators.

def render(case):
    rng = np.random.default_rng(case.seed)
    signals = []
    for _ in range(2):
        noise = rng.normal(size=case.samples) + 1j * rng.normal(size=case.samples)
        signals.append(noise * case.noise)
    for burst, amplitude in zip(case.bursts, case.amplitudes):
        first = max(channel.first_sample(burst), 0)
        last = min(first + channel.burst_length(burst.payload, burst.ramp_symbols) + 2, case.samples)
        signals[burst.channel][first:last] += amplitude * channel.burst_waveform(burst, first, last - first)
    return signals


def build(case):
    signals = render(case)
    clipped = sum(channel.quantize(values)[2] for values in signals)
    stream = channel.port_samples(signals, case.order)
    config = demodulator.Config(threshold=case.threshold, shift=case.shift, sweep_span=case.sweep_span)
    model = demodulator.run_stream(stream, config, case.passes)
    return stream, model, clipped


def expected_message(burst):
    data = ais_signal.bytes_to_bits(burst.payload)
    crc = sum(bit << i for i, bit in enumerate(ais_signal.crc16(data)))
    frame = {"bytes": len(burst.payload), "payload": burst.payload, "crc": crc}
    start = int(math.floor(burst.start + 0.5))
    lane = generate_cases.lane_of(burst.doppler, LANES)
    return demodulator.message_words(burst.channel, lane, frame, 0, 0, start)


def model_outcome(case, model):
    """Copies of each burst's message among those that the model sends."""
    sent = [(message.words[0] & 0xFFFF, message.channel, message.start) for report in model.reports
            for message in report.messages]
    outcome = []
    for index, burst in enumerate(case.bursts):
        words = expected_message(burst)
        copies = sum(1 for crc, chan, start in sent
                     if crc == words[0] & 0xFFFF and chan == burst.channel and abs(start - (words[1] & 0xFFFF)) <= 2)
        outcome.append(copies)
    return outcome


# CASES

def clean_burst(rng, chan, start, doppler, training_first=0, level_before=1, count=None):
    count = int(rng.integers(1, 3)) if count is None else count
    return channel.Burst(chan, generate_cases.payload(rng, count), start, 0.0, doppler,
                         float(rng.uniform(0.0, 2.0 * math.pi)), training_first, level_before, RAMP_SYMBOLS)


# The threshold lies at two thirds of a clean burst's peak metric (about 24,000 here) and above the metrics one
# training period away from the peak, each of which would cost a failed hit.
FORMS_THRESHOLD = 16000


def case_preamble_forms():
    """Two bursts on each channel, one of each form, each near the centre of its own lane."""
    rng = np.random.default_rng(1301)
    samples = 1536
    lanes = rng.permutation(LANES)[:4]
    forms = [(0, 1), (0, -1), (1, 1), (1, -1)]
    places = [(0, 1410.3), (0, 1010.6), (1, 1405.8), (1, 1006.1)]
    bursts = []
    for (first, level), (chan, distance), lane in zip(forms, places, lanes):
        doppler = generate_cases.lane_centre(int(lane), LANES) + float(rng.uniform(-100.0, 100.0))
        bursts.append(clean_burst(rng, chan, samples - distance, doppler, first, level))
    description = ("four clean bursts, one of each preamble form (training from 0 with NRZI level +1 before it, "
                   "from 0 with -1, from 1 with +1, from 1 with -1), amplitude 800 LSB, noise 2 LSB rms per "
                   "component, each within 100 Hz of its own lane's centre, M.1371 ramps of 8 bits, two on each "
                   "channel at 1,010 and 1,410 samples behind the write position, CORR_THRESHOLD 16,000, one pass")
    return SignalCase("preamble_forms", 1301, description, bursts, [CLEAN_AMPLITUDE] * 4, samples, CLEAN_NOISE,
                      FORMS_THRESHOLD, 1424, [2 * samples])


# Two bursts of fixed parameters close to a bin edge, noise-free on channel A alone, with 1,198 samples fed. Their
# samples are counted from 1 and their carrier phase is given at the start of the ramp-up, so the first training
# sample is channel sample 197 and lies 1,001 samples behind the write position. In this reading the first burst
# is taken in lane 4 with a start fraction of -2 quarter samples and a Doppler estimate of -74 phase units per
# sample, and what its subtraction leaves gives two failed hits.
EDGE_SAMPLES = 1198
EDGE_START = 197.0


def case_bin_edge(name, seed, amplitude, doppler, ramp_phase, payload):
    ramp_samples = ais_signal.SAMPLES_PER_SYMBOL * RAMP_SYMBOLS
    phase = ramp_phase + 2.0 * math.pi * doppler * ramp_samples / ais_signal.SAMPLE_RATE
    burst = channel.Burst(0, payload, EDGE_START, 0.0, doppler, phase, 0, 1, RAMP_SYMBOLS)
    description = ("noise-free burst on channel A alone, amplitude %d LSB, %.2f Hz, carrier phase %.4f rad at the "
                   "start of its ramp-up, first training sample at sample 198 counted from 1, %d payload bytes, "
                   "M.1371 ramps of 8 bits, 1,198 samples fed after a core reset, CORR_THRESHOLD 6,000, one pass" % (
                       amplitude, doppler, ramp_phase, len(payload)))
    return SignalCase(name, seed, description, [burst], [amplitude], EDGE_SAMPLES, 0.0, 6000, 1012,
                      [EDGE_SAMPLES], order=(0,))


def case_bin_edge_zero():
    return case_bin_edge("bin_edge_zero", 1311, 601, -29.63, 3.4958, bytes(21))


def case_bin_edge_outer():
    payload = bytes.fromhex("78b1dee0fcebc6e95c26846e0bd0be5ff0be148c0d")
    return case_bin_edge("bin_edge_outer", 1312, 333, 1468.58, 0.5204, payload)


# Bursts that the model of release 2.0 misses, as printed by --search 200: each lies 34 to 42 Hz below a bin edge,
# and its hit is taken in the lane across the edge.
EDGE_MISSES = [
    # channel, edge Hz, Hz below it, phase rad, start, payload
    (0, 0.0, 35.529, 1.8469, 194.990, "bfc2"),
    (1, 1500.0, 37.526, 2.3892, 194.066, "59a9"),
]


def case_bin_edge_phases():
    bursts = [channel.Burst(chan, bytes.fromhex(payload), start, 0.0, edge - below, phase, 0, 1, RAMP_SYMBOLS)
              for chan, edge, below, phase, start, payload in EDGE_MISSES]
    description = ("a noise-free burst on each channel, amplitude 800 LSB, 35.5 Hz below the bin edge at 0 Hz on "
                   "channel A and 37.5 Hz below the one at 1,500 Hz on channel B, at carrier phases that the model "
                   "of release 2.0 misses, 1,004 samples behind the write position, M.1371 ramps of 8 bits, "
                   "CORR_THRESHOLD 6,000, one pass")
    return SignalCase("bin_edge_phases", 1313, description, bursts, [CLEAN_AMPLITUDE] * 2, EDGE_SAMPLES, 0.0, 6000,
                      1012, [2 * EDGE_SAMPLES])


def search_edge_misses(tries, seed):
    """Clean bursts 34 to 42 Hz below a bin edge, 1,004 samples behind the write position, that the model misses."""
    rng = np.random.default_rng(seed)
    edges = [(lane - LANES // 2) * 500.0 for lane in range(1, LANES)]
    misses = []
    for _ in range(tries):
        edge = float(rng.choice(edges))
        below = float(rng.uniform(34.0, 42.0))
        start = EDGE_SAMPLES - 1004 + float(rng.uniform(0.0, 1.0))
        burst = clean_burst(rng, 0, start, edge - below)
        case = SignalCase("search", seed, "", [burst], [CLEAN_AMPLITUDE], EDGE_SAMPLES, 0.0, 6000, 1012,
                          [EDGE_SAMPLES], order=(0,))
        _, model, _ = build(case)
        if not model_outcome(case, model)[0]:
            misses.append((edge, below, burst.phase, start, burst.payload.hex()))
    return misses


# RESIDUAL RULE
# The identical frame comes again on channel A 2,048 samples and then 3,074 samples after the first, two buffer laps
# plus two samples, each decoded in a pass when it is 1,010 samples behind the write position.

def case_residual_laps():
    rng = np.random.default_rng(1321)
    first = 100.4
    lags = [0, 2048, 3074]
    doppler = generate_cases.lane_centre(5, LANES) + 40.0
    payload = generate_cases.payload(rng, 2)
    bursts = [channel.Burst(0, payload, first + lag, 0.0, doppler, float(rng.uniform(0.0, 2.0 * math.pi)), 0, 1,
                            RAMP_SYMBOLS) for lag in lags]
    passes = [int(first + lag) + 1010 for lag in lags]
    description = ("one clean burst on channel A, amplitude 800 LSB, noise 2 LSB rms per component, then the "
                   "identical frame 2,048 and 3,074 samples after it; a pass when each is 1,010 samples behind the "
                   "write position, so that each copy is decoded and sent")
    return SignalCase("residual_laps", 1321, description, bursts, [CLEAN_AMPLITUDE] * 3, passes[-1] + 16,
                      CLEAN_NOISE, 0x2000, 1024, passes, order=(0,))


# WEAKER FORMS UNDER A STRONGER BURST
# A weaker burst whose form takes its training from 8 or 12 samples newer must be found in the pass that removes
# the stronger burst over it. Hits are declared from 1,000 samples behind the write position on, so with the weaker
# burst just inside that edge no failed hit newer than its own sends the sweep back far enough to cover the form's
# training by chance. The window fill after the subtraction must then reach that training itself.
WEAK_DB = 10.0
WEAK_THRESHOLD = 6000


def case_weak_forms():
    """A form-2 burst 20 samples newer than a form-0 burst on channel A and a form-3 burst at the start of a form-0
    burst on channel B, each 10 dB weaker, the two of a pair near different lane centres."""
    seed = 1341
    rng = np.random.default_rng(seed)
    samples = 1536
    weak = CLEAN_AMPLITUDE * 10.0 ** (-WEAK_DB / 20.0)
    lanes = rng.permutation(LANES)[:4]
    centres = [generate_cases.lane_centre(int(lane), LANES) + float(rng.uniform(-60.0, 60.0)) for lane in lanes]
    start_a = samples - 1022 + float(rng.uniform(0.0, 0.5))
    start_b = samples - 1003 + float(rng.uniform(0.0, 0.5))
    bursts = [
        clean_burst(rng, 0, start_a, centres[0], 0, 1, count=2),
        clean_burst(rng, 0, start_a + 20.0, centres[1], 0, -1, count=2),
        clean_burst(rng, 1, start_b, centres[2], 0, 1, count=2),
        clean_burst(rng, 1, start_b, centres[3], 1, -1, count=2),
    ]
    description = ("on channel A a form-0 burst (training from 0, NRZI level +1 before it) 1,022 samples behind "
                   "the write position and a form-2 burst (training from 0, level -1) %.0f dB weaker 20 samples "
                   "newer, on channel B a form-0 burst and a form-3 burst (training from 1, level -1) %.0f dB weaker "
                   "at the same start 1,003 samples behind, amplitudes 800 and %.0f LSB, noise 2 LSB rms per "
                   "component, each within 60 Hz of its own lane's centre, M.1371 ramps of 8 bits, 2-byte "
                   "payloads, CORR_THRESHOLD %d, one pass, in which all four must be decoded" % (
                       WEAK_DB, WEAK_DB, weak, WEAK_THRESHOLD))
    return SignalCase("weak_forms", seed, description, bursts, [CLEAN_AMPLITUDE, weak, CLEAN_AMPLITUDE, weak],
                      samples, CLEAN_NOISE, WEAK_THRESHOLD, 1100, [2 * samples])


CASES = [case_preamble_forms, case_bin_edge_zero, case_bin_edge_outer, case_bin_edge_phases, case_residual_laps,
         case_weak_forms]


# WRITE

def write(case, stream, model, clipped, folder):
    folder.mkdir(parents=True, exist_ok=True)
    messages = [expected_message(burst) for burst in case.bursts]
    with open(folder / (case.name + ".hex"), "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        for chan, real, imag in stream:
            handle.write("%07x\n" % channel.port_word(chan, real, imag))
    with open(folder / (case.name + ".expected"), "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        handle.write("# config threshold shift span interval run: %08x %x %03x %03x %x\n" % (
            case.threshold, case.shift, case.sweep_span, 0x80, 0))
        handle.write("# passes after written: %s\n" % " ".join("%x" % count for count in case.passes))
        for words in messages:
            handle.write(" ".join("%08x" % word for word in words) + "\n")
    record = {
        "generated_by": GENERATOR,
        "name": case.name,
        "description": case.description,
        "seed": case.seed,
        "lanes": LANES,
        "noise_lsb_rms": case.noise,
        "port_samples": len(stream),
        "samples_per_channel": case.samples,
        "channels": list(case.order),
        "clipped_parts": clipped,
        "registers": {
            "CTRL": 0,
            "CORR_THRESHOLD": case.threshold,
            "CORR_SHIFT": case.shift,
            "SWEEP_SPAN": case.sweep_span,
        },
        "pass_start_after_written": case.passes,
        "bursts": [
            {
                "channel": burst.channel,
                "start": round(burst.start, 4),
                "amplitude_lsb": amplitude,
                "doppler_hz": round(burst.doppler, 3),
                "phase_rad": round(burst.phase, 4),
                "training_first": burst.training_first,
                "level_before": burst.level_before,
                "ramp_symbols": burst.ramp_symbols,
                "nearest_lane": generate_cases.lane_of(burst.doppler, LANES),
                "payload": burst.payload.hex(),
                "symbols": channel.burst_symbols(burst.payload),
            }
            for burst, amplitude in zip(case.bursts, case.amplitudes)
        ],
        "procedure": PROCEDURE,
        "expected": {
            "messages": len(messages),
            "message_exact": [False] * len(messages),
            "passes": [],
        },
        "model_copies": model_outcome(case, model),
    }
    with open(folder / (case.name + ".json"), "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", type=Path, default=generate_cases.CASE_DIR)
    parser.add_argument("--search", type=int, default=0, help="search this many bursts for bin-edge misses and stop")
    args = parser.parse_args(argv)
    if args.search:
        for miss in search_edge_misses(args.search, 5):
            print("edge %.0f Hz, %.3f Hz below, phase %.4f rad, start %.3f, payload %s" % miss)
        return 0
    for maker in CASES:
        case = maker()
        if args.names and case.name not in args.names:
            continue
        stream, model, clipped = build(case)
        write(case, stream, model, clipped, args.out)
        print("%-16s bursts %d  model copies %s  residual %s" % (
            case.name, len(case.bursts), model_outcome(case, model), [report.residual for report in model.reports]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
