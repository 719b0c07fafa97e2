import json
import math
import sys
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parent.parent / "model"
CASES = Path(__file__).resolve().parent / "cases"
sys.path.insert(0, str(MODEL))

import ais_signal  # noqa: E402
import backend  # noqa: E402
import channel  # noqa: E402
import corr_metric  # noqa: E402
import demod  # noqa: E402
import demodulator  # noqa: E402
import generate_cases  # noqa: E402

# A 30 dB burst's residual at most 2 dB above the noise floor on average, and never more than 6 dB.
CANCELLATION_MEAN_DB = -28.0
CANCELLATION_WORST_DB = -24.0
LANES = demodulator.Config().lanes


def run_case(name):
    case = next(maker() for maker in generate_cases.CASES if maker().name == name)
    stream, model, _ = generate_cases.build(case)
    messages, problems = generate_cases.check(case, model)
    return case, model, messages, problems


message_payload = generate_cases.message_payload


# FRAME BITS

def test_crc_check_value():
    field = ais_signal.crc16(ais_signal.bytes_to_bits(b"123456789"))
    assert sum(bit << i for i, bit in enumerate(field)) == 0x906E


@pytest.mark.parametrize("payload", [b"\x00", b"\xff" * 16, bytes(range(21)), b"\x7e\x7e\x3f"])
def test_stuffing_and_crc_round_trip(payload):
    bits = ais_signal.frame_bits(payload)
    body = bits[32:-8]
    runs = "".join(str(bit) for bit in body)
    assert "111111" not in runs
    frame = backend.decode_frame(ais_signal.nrzi_levels(bits))
    assert frame["good"]
    assert frame["payload"] == payload
    assert frame["symbols"] == len(bits)


def test_frame_over_256_symbols_rejected():
    # 21 bytes of ones need 36 stuffed zeros, so the end flag lands on symbol 257.
    bits = ais_signal.frame_bits(b"\xff" * 21)
    assert len(bits) == 257
    frame = backend.decode_frame(ais_signal.nrzi_levels(bits))
    assert not frame["good"] and frame["reason"] == "no end flag"


def test_crc_catches_one_flipped_bit():
    levels = ais_signal.nrzi_levels(ais_signal.frame_bits(bytes(range(21))))
    levels[60] = -levels[60]
    levels[61:] = [-level for level in levels[61:]]
    assert not backend.decode_frame(levels)["good"]


def test_gmsk_round_trip_through_detector():
    payload = bytes(range(40, 61))
    burst = channel.Burst(0, payload, 8.0, 30.0, 0.0, 0.0)
    samples = 20.0 * channel.burst_waveform(burst, 0, demodulator.READ_SAMPLES)
    samples = [complex(round(value.real), round(value.imag)) for value in samples]
    est = demod.Estimate(phase0=demodulator.REFERENCE_QUARTER_TURN, freq=0, frac=0, gain_shift=3)
    detection = demod.demodulate(samples, est)
    levels = ais_signal.nrzi_levels(ais_signal.frame_bits(payload))
    assert detection.levels[:len(levels)] == levels


# CORRELATOR

def test_vectorized_correlator_matches_bit_exact_one():
    rng = np.random.default_rng(11)
    buffer_i = rng.integers(-2048, 2048, demodulator.BUFFER)
    buffer_q = rng.integers(-2048, 2048, demodulator.BUFFER)
    words = [corr_metric.join_word(int(i), int(q)) for i, q in zip(buffer_i, buffer_q)]
    reference = demodulator.reference_arrays(LANES)
    offsets = [(700 - n) % demodulator.BUFFER for n in range(32)]
    index = (np.array(offsets)[:, None] + np.arange(demodulator.WINDOW)[None, :]) % demodulator.BUFFER
    window_i = demodulator.quantize_window(buffer_i[index], 4)
    window_q = demodulator.quantize_window(buffer_q[index], 4)
    sweep = demodulator.Sweep(np.array(offsets), *demodulator.correlate(window_i, window_q, reference), LANES)
    exact = corr_metric.link_forms([corr_metric.evaluate(words, offset, 4, LANES) for offset in offsets])
    for i, result in enumerate(exact):
        assert list(sweep.lane_metric[i]) == result.metrics
        assert sweep.metric(i) == result.metric
        hit = sweep.hit(0, i, 0, 0)
        assert (hit.lane, hit.form) == (result.best_lane, result.form)
        assert list(zip(hit.seg_re, hit.seg_im)) == [tuple(pair) for pair in result.best_sums]
    assert {result.form for result in exact} == set(range(ais_signal.FORMS))


@pytest.mark.parametrize("lanes, lane", [(8, 0), (8, 7), (16, 10), (24, 23)])
def test_correlator_finds_lane_and_offset(lanes, lane):
    start = 400
    doppler = ais_signal.lane_frequency(lane, lanes)
    burst = channel.Burst(0, bytes(range(21)), float(start), 24.0, doppler, 1.0)
    signals = channel.render([burst], demodulator.BUFFER, generate_cases.NOISE_RMS, 5)
    model = demodulator.Demodulator(demodulator.Config(shift=4, lanes=lanes))
    for chan, real, imag in channel.port_samples(signals):
        model.write(chan, real, imag)
    sweep = model._metrics(0, model.wpos[0], demodulator.BUFFER)
    peak = int(np.argmax([sweep.metric(i) for i in range(len(sweep.offsets))]))
    assert abs(int(sweep.offsets[peak]) - start) <= 1
    hit = sweep.hit(0, peak, 0, 0)
    assert hit.lane == lane and hit.form == 0


# PREAMBLE FORMS

def form_burst_messages(form, lanes, lane, seed):
    """One clean burst of the given form alone in the processing window, near a lane centre, two passes."""
    rng = np.random.default_rng(seed)
    payload = generate_cases.payload(rng, int(rng.integers(1, 22)))
    doppler = ais_signal.lane_frequency(lane, lanes) + float(rng.uniform(-100.0, 100.0))
    start = generate_cases.start_at(1200) + float(rng.random())
    burst = channel.Burst(0, payload, start, 28.0, doppler, float(rng.uniform(0.0, 2.0 * math.pi)),
                           training_first=form & 1, level_before=-1 if form & 2 else 1)
    signals = channel.render([burst], generate_cases.FILL, generate_cases.NOISE_RMS, seed)
    model = demodulator.run_stream(channel.port_samples(signals), demodulator.Config(lanes=lanes),
                                   [generate_cases.FILL, 2 * generate_cases.FILL])
    return payload, [m for report in model.reports for m in report.messages]


@pytest.mark.parametrize("form", range(ais_signal.FORMS))
@pytest.mark.parametrize("lanes, lane", [(8, 0), (8, 3), (8, 4), (8, 7), (24, 0), (24, 12), (24, 23)])
def test_every_preamble_form_is_decoded(form, lanes, lane):
    payload, messages = form_burst_messages(form, lanes, lane, 31 * form + lane + lanes)
    assert [message_payload(m) for m in messages] == [payload]
    lane_field = (messages[0].words[0] >> 24) & 31
    assert lane_field == lane


def test_preamble_forms_levels():
    assert [ais_signal.first_level(form) for form in range(ais_signal.FORMS)] == [-1, 1, 1, -1]
    for form in range(ais_signal.FORMS):
        levels = ais_signal.frame_levels(b"\x00", form)
        assert levels[0] == ais_signal.first_level(form)
        assert backend.decode_frame(levels)["good"]


# BIN EDGES

BIN_EDGES = [(2 * lane - LANES) * 250.0 for lane in range(1, LANES)]


def edge_model(bursts, samples=1208):
    signals = channel.render(bursts, samples, 2.0, 1)
    model = demodulator.Demodulator(demodulator.Config(threshold=6000, shift=5, lanes=LANES))
    for chan, real, imag in channel.port_samples(signals, order=(0,)):
        model.write(chan, real, imag)
    return model


@pytest.mark.parametrize("doppler, lane", [(-36.0, LANES // 2 - 1), (1464.0, LANES - 2)])
def test_lane_across_edge_estimates_like_own_lane(doppler, lane):
    # A burst 36 Hz below a bin edge, taken one sample after its start as the bank takes it in the lane across the
    # edge. That lane's segment sums stand about 85 degrees apart, and its estimate must still match the one in the
    # burst's lane.
    for phase in np.arange(0.0, 2.0 * math.pi, 0.7):
        model = edge_model([channel.Burst(0, bytes(21), 200.0, 50.0, doppler, float(phase))])
        sweep = model._metrics(0, model.wpos[0], demodulator.BUFFER)
        i = list(sweep.offsets).index(201)
        estimates = [demod.estimate([int(v) for v in sweep.real[i, k]], [int(v) for v in sweep.imag[i, k]], k, LANES,
                                    sweep.metric(i - 1), sweep.metric(i), sweep.metric(i + 1), 5)
                     for k in (lane, lane + 1)]
        phase_error = demod._wrap(estimates[1].phase0 - estimates[0].phase0) * 360.0 / 65536
        frequency_error = (estimates[1].freq - estimates[0].freq) * ais_signal.SAMPLE_RATE / 65536
        assert abs(phase_error) <= 3.0 and abs(frequency_error) <= 3.0, (phase, phase_error, frequency_error)


def test_bursts_below_bin_edges_decode():
    # Clean bursts 30 to 42 Hz below every bin edge, whole-sample starts, where the bank often takes the lane across
    # the edge.
    missed = []
    for seed in range(28):
        rng = np.random.default_rng(seed)
        edge = BIN_EDGES[seed % len(BIN_EDGES)]
        burst = channel.Burst(0, generate_cases.payload(rng, 21), 200.0, 50.0, edge - float(rng.uniform(30.0, 42.0)),
                              float(rng.uniform(0.0, 2.0 * math.pi)))
        report = edge_model([burst]).run_pass()
        if burst.payload not in [message_payload(m) for m in report.messages]:
            missed.append((seed, round(burst.doppler, 1)))
    assert not missed


def edge_depth(doppler, seed):
    """Residual of a 30 dB burst that one pass decodes and subtracts, in dB relative to its power, as
    generate_cases.cancellation_depth measures it, but with the hit that the sweep takes."""
    rng = np.random.default_rng(seed)
    burst = channel.Burst(0, generate_cases.payload(rng, 21), 300.0 + rng.random(), 30.0, doppler,
                          float(rng.uniform(0.0, 2.0 * math.pi)))
    signals = channel.render([burst], demodulator.BUFFER, generate_cases.NOISE_RMS, seed)
    model = demodulator.Demodulator(demodulator.Config(threshold=0x0A00, shift=4, lanes=LANES))
    for chan, real, imag in channel.port_samples(signals):
        model.write(chan, real, imag)
    before = model.samples[0].copy()
    model.run_pass()
    removed = before - model.samples[0]
    sent = generate_cases.NOISE_RMS * channel.burst_waveform(burst, 0, demodulator.BUFFER)
    on_air = np.abs(sent) > 0
    error = np.mean(np.abs(removed[on_air] - sent[on_air]) ** 2)
    return 10.0 * math.log10(error / np.mean(np.abs(sent[on_air]) ** 2))


@pytest.mark.xfail(strict=True, reason="near a bin edge the correlation peak moves up to 1.3 samples from the start, "
                   "beyond the half sample that the start fraction covers, so the detector's timing and the rebuilt "
                   "span are off: 30 dB bursts 35 Hz from an edge cancel to -30.1 dB on average, against -33.7 dB at "
                   "the lane centres")
def test_cancellation_near_edges_as_at_centres():
    centres = [ais_signal.lane_frequency(1 + seed % (LANES - 2), LANES) for seed in range(12)]
    edges = [BIN_EDGES[seed % len(BIN_EDGES)] + (35.0 if seed % 2 else -35.0) for seed in range(12)]
    centre_depths = [edge_depth(doppler, seed) for seed, doppler in enumerate(centres)]
    edge_depths = [edge_depth(doppler, seed) for seed, doppler in enumerate(edges)]
    assert np.mean(edge_depths) <= np.mean(centre_depths) + 1.0, (np.mean(centre_depths), np.mean(edge_depths))


# PASSES

def test_collision_stack_decodes_all():
    case, model, messages, problems = run_case("collision_stack")
    assert not problems
    assert sorted(message_payload(m) for m in messages) == sorted(b.payload for b in case.bursts)


def test_strong_over_weak_decodes_both():
    case, model, messages, problems = run_case("strong_weak")
    assert not problems
    assert len(messages) == 2


def test_cancellation_depth():
    depths = generate_cases.cancellation_depth(count=6)
    assert not any(math.isnan(depth) for depth in depths)
    assert np.mean(depths) <= CANCELLATION_MEAN_DB
    assert max(depths) <= CANCELLATION_WORST_DB


def test_equal_start_messages_both_sent():
    case, model, messages, problems = run_case("equal_start")
    assert not problems
    starts = {m.words[1] & 0xFFFF for m in messages}
    assert len(messages) == 2 and len(starts) <= 2
    assert message_payload(messages[0]) != message_payload(messages[1])


def test_residual_dropped_in_second_pass():
    case, model, messages, problems = run_case("residual")
    assert not problems
    assert len(messages) == 1
    assert model.reports[1].residual >= 1
    assert model.reports[1].committed == 0


def test_residual_rule_by_absolute_start():
    table = backend.BurstTable()
    table.insert(0, 100, 0x1234, 1200)
    assert table.lookup(0, 104, 0x1234, 1300)
    assert table.lookup(0, 96, 0x1234, 100 + 1536)
    assert not table.lookup(0, 105, 0x1234, 1300)
    assert not table.lookup(0, 100, 0x1235, 1300)
    assert not table.lookup(1, 100, 0x1234, 1300)
    assert not table.lookup(0, 100, 0x1234, 100 + 1537)
    assert not table.lookup(0, 100 + 2 * 1536 + 2, 0x1234, 100 + 2 * 1536 + 1200)


def test_burst_table_keeps_every_entry_that_can_match():
    # A burst is entered 1,000 to 1,436 samples after its start, and must stay until its start is a buffer old.
    for inserted in range(0, 4096, 7):
        for start in (inserted - 1436, inserted - 1000):
            table = backend.BurstTable()
            table.insert(1, start, 0xBEEF, inserted)
            assert all(table.lookup(1, start, 0xBEEF, now) for now in range(inserted, start + 1537, 13))
            assert table.live(1, inserted + 2048) == 0


def test_outer_lane_bursts_found():
    case, model, messages, problems = run_case("outer_lane")
    assert not problems
    lanes = sorted((m.words[0] >> 24) & 31 for m in messages)
    assert lanes == [0, LANES - 1]


# GENERATED FILES

def test_case_files_are_current():
    case, model, messages, problems = run_case("single")
    lines = (CASES / "single.expected").read_text().splitlines()
    assert lines[0] == "// " + generate_cases.BANNER
    assert lines[1] == "# config threshold shift span interval run: %08x %x 600 080 0" % (
        case.config.threshold, case.config.shift)
    assert lines[3:] == [" ".join("%08x" % word for word in m.words) for m in messages]


@pytest.mark.parametrize("name", [maker().name for maker in generate_cases.CASES])
def test_case_files_consistent(name):
    record = json.loads((CASES / (name + ".json")).read_text())
    assert record["generated_by"] == "model/generate_cases.py"
    assert record["lanes"] == LANES
    wanted = [burst["payload"] for burst in record["bursts"] if burst["message_expected"]]
    samples = (CASES / (name + ".hex")).read_text().splitlines()
    assert samples[0] == "// " + generate_cases.BANNER
    assert len(samples) - 1 == record["port_samples"]
    assert all(len(line) == 7 and int(line, 16) < (1 << 25) for line in samples[1:])
    lines = (CASES / (name + ".expected")).read_text().splitlines()
    messages = [line for line in lines if not line.startswith(("//", "#"))]
    assert len(messages) == record["expected"]["messages"]
    found = []
    for line in messages:
        words = [int(word, 16) for word in line.split()]
        count = (words[0] >> 19) & 31
        assert words[0] >> 30 == 1
        assert len(words) == 2 + math.ceil(count / 4)
        found.append(b"".join(word.to_bytes(4, "little") for word in words[2:])[:count].hex())
    assert sorted(found) == sorted(wanted)
