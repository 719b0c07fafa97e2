import sys
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import ais_signal  # noqa: E402
import channel  # noqa: E402

PAYLOAD = bytes(range(3))


@pytest.mark.parametrize("first, level", [(0, 1), (0, -1), (1, 1), (1, -1)])
def test_training_levels_of_each_form(first, level):
    levels = channel.burst_levels(PAYLOAD, first, level)
    expected = level if first else -level
    assert levels[0] == expected
    for k in range(1, 24):
        changed = levels[k] != levels[k - 1]
        assert changed == ((first + k) % 2 == 0)


def test_forms_share_the_frame_after_the_training():
    bits = [ais_signal.frame_bits(PAYLOAD, first) for first in (0, 1)]
    assert bits[0][24:] == bits[1][24:]
    assert [1 - bit for bit in bits[0][:24]] == bits[1][:24]


def test_default_burst_unchanged():
    burst = channel.Burst(0, PAYLOAD, 40.3, 20.0, 310.0, 1.2)
    explicit = channel.Burst(0, PAYLOAD, 40.3, 20.0, 310.0, 1.2, 0, 1, 0)
    length = channel.burst_length(PAYLOAD)
    assert np.array_equal(channel.burst_waveform(burst, 30, length), channel.burst_waveform(explicit, 30, length))
    assert length == 4 * (channel.burst_symbols(PAYLOAD) + channel.TAIL_SYMBOLS) + 2


def test_ramps_rise_and_fall_around_the_frame():
    ramp = 8
    burst = channel.Burst(0, PAYLOAD, 100.0, 0.0, 0.0, 0.0, 1, -1, ramp)
    symbols = channel.burst_symbols(PAYLOAD)
    first = channel.first_sample(burst)
    values = np.abs(channel.burst_waveform(burst, first, channel.burst_length(PAYLOAD, ramp)))
    relative = first + np.arange(len(values)) - 100
    assert np.all(values[relative < -4 * ramp] == 0.0)
    assert np.allclose(values[(relative >= 0) & (relative < 4 * symbols)], 1.0)
    assert np.all(np.diff(values[(relative >= -4 * ramp) & (relative < 0)]) > 0.0)
    assert np.all(values[relative >= 4 * (symbols + ramp)] == 0.0)
