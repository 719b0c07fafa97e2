import argparse
import sys
from pathlib import Path

import numpy as np

import channel
import demodulator
import generate_cases

GENERATOR = "model/generate_stream_cases.py"
SAMPLES = 1040
DISTANCE = 1012


# CASES

def case_stream_cut():
    """Two messages at one start on channel A, the stronger one of 12 bytes (5 words) and the weaker one of 16 bytes
    whose last payload word is 0x8000_0000, and one message of 8 bytes on channel B. Each channel alone is decoded by
    one short pass, so the stream tests can queue messages and then cut them."""
    rng = np.random.default_rng(1201)
    first = generate_cases.payload(rng, 12)
    second = bytes(rng.integers(0, 256, 12).tolist()) + bytes([0x00, 0x00, 0x00, 0x80])
    other = generate_cases.payload(rng, 8)
    start = generate_cases.start_at(DISTANCE, SAMPLES)
    bursts = [
        channel.Burst(0, first, start + 0.3, 33.0, 250.0, 0.8),
        channel.Burst(0, second, start + 0.3, 24.0, -850.0, 2.6),
        channel.Burst(1, other, start + 0.6, 28.0, 600.0, 4.1),
    ]
    description = ("on channel A a burst of 12 bytes at 33 dB and one of 16 bytes ending 00 00 00 80 at 24 dB, both "
                   "starting %d samples behind the write position; on channel B a burst of 8 bytes at 28 dB at the "
                   "same distance; each channel is decoded by a pass over its own samples" % DISTANCE)
    return generate_cases.Case("stream_cut", 1201, description, bursts, SAMPLES, demodulator.Config(), [SAMPLES * 2],
                               expected=[0, 1, 2])


CASES = [case_stream_cut]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", type=Path, default=generate_cases.CASE_DIR)
    args = parser.parse_args(argv)
    for maker in CASES:
        case = maker()
        if args.names and case.name not in args.names:
            continue
        for burst in case.bursts:
            if channel.burst_symbols(burst.payload) > 240:
                raise ValueError("burst of %d bytes longer than a slot" % len(burst.payload))
        stream, model, clipped = generate_cases.build(case)
        messages, problems = generate_cases.check(case, model)
        generate_cases.write(case, stream, model, clipped, messages, problems, args.out, GENERATOR)
        report = model.reports[0]
        print("%-16s messages %2d  pass_cycles %d  pass_bursts %d  failed %d  %s" % (
            case.name, len(messages), report.cycles, report.bursts, report.failed,
            "MODEL MISS: " + "; ".join(problems) if problems else "ok"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
