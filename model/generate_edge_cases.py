import argparse
import math
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

import ais_signal
import channel
import demodulator
import generate_cases

GENERATOR = "model/generate_edge_cases.py"
SAMPLES = 1100


# DOPPLER RAMP
# The channel model holds each burst's Doppler constant. These bursts also carry a frequency ramp from their start,
# added here to the rendered scene.

def render_ramped(bursts, rates, samples, noise_rms, seed):
    signals = channel.render([], samples, noise_rms, seed)
    for burst, rate in zip(bursts, rates):
        first = max(int(math.floor(burst.start)) - 1, 0)
        last = min(first + channel.burst_length(burst.payload) + 2, samples)
        time = (first + np.arange(last - first) - burst.start) / ais_signal.SAMPLE_RATE
        ramp = np.exp(1j * math.pi * rate * time * time)
        signals[burst.channel][first:last] += noise_rms * channel.burst_waveform(burst, first, last - first) * ramp
    return signals


def build(case, rates):
    signals = render_ramped(case.bursts, rates, case.samples, generate_cases.NOISE_RMS, case.seed)
    clipped = sum(channel.quantize(values)[2] for values in signals)
    stream = channel.port_samples(signals, case.order)
    model = demodulator.run_stream(stream, case.config, case.passes)
    return stream, model, clipped


# CASES

def case_last_offset():
    """The sweep's last offset is the peak of the only burst, so the hit is decided with M(o-1) taken as 0. The
    span comes from a first run of the model over the whole buffer."""
    rng = np.random.default_rng(1101)
    bursts = [channel.Burst(0, generate_cases.payload(rng, 21), generate_cases.start_at(1040, SAMPLES) + 0.3, 28.0,
                            -825.0, 1.9)]
    case = generate_cases.Case("last_offset", 1101, "", bursts, SAMPLES, demodulator.Config(sweep_span=SAMPLES),
                               [SAMPLES], order=(0,), expected=[0])
    _, model, _ = generate_cases.build(case)
    offset = next(event[2] for event in model.reports[0].events if event[0] == "message")
    span = (SAMPLES - offset) % demodulator.BUFFER
    description = ("one burst on channel A, 28 dB over the noise floor, with SWEEP_SPAN set so that the sweep's last "
                   "offset is the burst's correlation peak (offset %d, %d samples behind the write position); the "
                   "hit is decided at the last offset" % (offset, span))
    return replace(case, description=description, config=demodulator.Config(sweep_span=span)), [0.0]


def case_doppler_ramp():
    """A burst whose detector track passes two turns inside the fit blocks, so the track sample saturates. The
    ramp cannot be rebuilt, so the subtraction leaves hits behind, and their count depends on the fit."""
    rng = np.random.default_rng(1121)
    rate = 13_500.0
    bursts = [channel.Burst(0, generate_cases.payload(rng, 21), generate_cases.start_at(1047, SAMPLES) + 0.5, 28.0,
                            200.0, 4.9)]
    description = ("one burst on channel A, 28 dB over the noise floor, with its Doppler rising at %.0f Hz/s from "
                   "its start, so that the detector's phase track passes two turns before window 192; the hits "
                   "that its residual leaves depend on the rebuilt phase line" % rate)
    return generate_cases.Case("doppler_ramp", 1121, description, bursts, SAMPLES, demodulator.Config(),
                               [SAMPLES], order=(0,), expected=[0]), [rate]


CASES = [case_last_offset, case_doppler_ramp]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", type=Path, default=generate_cases.CASE_DIR)
    args = parser.parse_args(argv)
    for maker in CASES:
        case, rates = maker()
        if args.names and case.name not in args.names:
            continue
        stream, model, clipped = build(case, rates)
        messages, problems = generate_cases.check(case, model)
        generate_cases.write(case, stream, model, clipped, messages, problems, args.out, GENERATOR)
        report = model.reports[0]
        print("%-16s messages %2d  pass_cycles %d  pass_bursts %d  failed %d  %s" % (
            case.name, len(messages), report.cycles, report.bursts, report.failed,
            "MODEL MISS: " + "; ".join(problems) if problems else "ok"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
