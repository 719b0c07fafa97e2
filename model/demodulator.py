from dataclasses import dataclass, field

import numpy as np

import ais_signal
import backend
import corr_metric
import demod
from corr_metric import is_hit
from corr_reference import lane_reference

BUFFER = 1536
WINDOW = 128
SEGMENT = 32
SEGMENTS = 4
WINDOW_LIMIT = 31
WHOLE_DISTANCE = 1000
GUARD_DISTANCE = 1436
READ_BEFORE = 8
READ_SAMPLES = 1032
REVISIT = 4
REVISIT_LIMIT = 4
# Forms 1 to 3 take their training from up to 12 offsets newer, so every refill starts that far ahead of the first
# offset that may hit, and the offsets between only rebuild the kept training.
LEAD = corr_metric.FORM_DELAY * (ais_signal.FORMS - 1)
SAMPLE_MAX = 32767
SAMPLE_MIN = -32768
REPEAT_LIMIT = 16

# A subtraction restarts the sweep at the newest failed hit since the last one, if the removed burst reached it.
RETRY_SPAN = READ_SAMPLES - READ_BEFORE

# The estimator's phase refers to the correlator's reference, in which symbol -1 repeats symbol 0 at level -1, and
# the remodulator builds the burst from symbol 0 alone, so the start phase it gets is a quarter turn lower.
REFERENCE_QUARTER_TURN = 16384

# CYCLE COSTS
# The sweep figures are the specification's. The burst stages are the latencies measured on the RTL. A frame that
# fails before the detector's last pair ends its burst when the failing symbol's level is out, two cycles a symbol
# after the detector's traceback, so a hit that fails at the start flag costs about 210 cycles and one that fails
# late about 640. A decoded 21-byte burst costs about 1,620 with its subtraction and refill, of which 76 go
# to the remodulator's refinement of start, amplitude and phase line before it rebuilds.
STEP_CYCLES = 16
FILL_CYCLES = 128
PASS_SETUP_CYCLES = 4
CHANNEL_SETUP_CYCLES = 4
CORR_PIPELINE_CYCLES = 6
ESTIMATE_CYCLES = 65
DEMOD_READ_CYCLES = READ_SAMPLES // 2
DEMOD_PIPELINE_CYCLES = 39
FRAME_CYCLES = 8
EARLY_FAIL_CYCLES = 81
FAIL_SYMBOL_CYCLES = 2
LOOKUP_SETUP_CYCLES = 3
MESSAGE_CYCLES = 30
SUBTRACT_PIPELINE_CYCLES = 89


@dataclass
class Config:
    threshold: int = 0x2000
    shift: int = 5
    sweep_span: int = BUFFER
    lanes: int = 8
    pass_interval: int = 128
    run: bool = False


# CORRELATOR

def reference_arrays(lanes):
    """Lane references of the correlator as integer arrays (lanes, 128) of real and imaginary parts."""
    real = np.zeros((lanes, WINDOW), dtype=np.int64)
    imag = np.zeros((lanes, WINDOW), dtype=np.int64)
    for lane in range(lanes):
        for n, (re, im) in enumerate(lane_reference(lane, lanes)):
            real[lane, n] = re
            imag[lane, n] = im
    return real, imag


def quantize_window(values, shift):
    values = np.asarray(values, dtype=np.int64)
    if shift > 0:
        values = (values + (1 << (shift - 1))) >> shift
    return np.clip(values, -WINDOW_LIMIT, WINDOW_LIMIT)


def magnitude(real, imag):
    a = np.abs(real)
    b = np.abs(imag)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def correlate(window_i, window_q, reference):
    """Segment sums (offsets, lanes, 4) of quantized windows (offsets, 128), and the start flag segment's sums
    (offsets, lanes) against the reference's conjugate, negated.

    Same integer arithmetic as corr_metric, vectorized; the products are exact in double precision.
    """
    ref_i, ref_q = reference
    lanes = ref_i.shape[0]
    wi = window_i.reshape(-1, SEGMENTS, SEGMENT).astype(np.float64)
    wq = window_q.reshape(-1, SEGMENTS, SEGMENT).astype(np.float64)
    ri = ref_i.reshape(lanes, SEGMENTS, SEGMENT).astype(np.float64)
    rq = ref_q.reshape(lanes, SEGMENTS, SEGMENT).astype(np.float64)
    a = np.rint(np.einsum("osj,lsj->ols", wi, ri)).astype(np.int64)
    b = np.rint(np.einsum("osj,lsj->ols", wq, rq)).astype(np.int64)
    c = np.rint(np.einsum("osj,lsj->ols", wq, ri)).astype(np.int64)
    d = np.rint(np.einsum("osj,lsj->ols", wi, rq)).astype(np.int64)
    flag = SEGMENTS - 1
    return a + b, c - d, b[..., flag] - a[..., flag], -c[..., flag] - d[..., flag]


class Sweep:
    """Lane sums and metrics of every offset of one sweep, newest first, with the best form per offset.

    Form f's training segments at offset o are those of the best lane at o + 4 f, which must have been evaluated
    since the last (re)fill. Its start flag segment at o is that lane's, or with level -1 before the training the
    mirror lane's against the conjugate. A hit of form 1 to 3 carries training segments 0 and 1 alone.
    """

    def __init__(self, offsets, real, imag, flag_real, flag_imag, lanes):
        self.offsets = offsets
        self.lanes = lanes
        count = len(offsets)
        magnitudes = magnitude(real, imag)
        self.real = real
        self.imag = imag
        self.training = magnitudes[..., :3].sum(axis=2)
        self.flag = magnitudes[..., 3]
        self.conjugate_size = magnitude(flag_real, flag_imag)
        self.lane_metric = self.training + self.flag
        self.lane = np.argmax(self.lane_metric, axis=1)
        self.metric0 = self.lane_metric[np.arange(count), self.lane]
        self.start = 0

    def restart(self, position):
        """The window is refilled for the offset at this position."""
        self.start = position

    def best(self, i):
        """Metric, form, lane and the source position of the training segments at position i."""
        metric, form, lane, source = int(self.metric0[i]), 0, int(self.lane[i]), i
        for candidate_form in range(1, ais_signal.FORMS):
            newer = i - corr_metric.FORM_DELAY * candidate_form
            if newer < self.start:
                break
            candidate_lane = int(self.lane[newer])
            if candidate_form & 2:
                size = int(self.conjugate_size[i, corr_metric.mirror(candidate_lane, self.lanes)])
            else:
                size = int(self.flag[i, candidate_lane])
            candidate = int(self.training[newer, candidate_lane]) + size
            if candidate > metric:
                metric, form, lane, source = candidate, candidate_form, candidate_lane, newer
        return metric, form, lane, source

    def metric(self, i):
        return self.best(i)[0]

    def hit(self, channel, i, newer, older):
        metric, form, lane, source = self.best(i)
        count = SEGMENTS if form == 0 else corr_metric.ESTIMATED_SEGMENTS
        sums = [(int(self.real[source, lane, s]), int(self.imag[source, lane, s])) for s in range(count)]
        sums += [(0, 0)] * (SEGMENTS - count)
        return Hit(channel, int(self.offsets[i]), lane, [re for re, _ in sums], [im for _, im in sums], newer,
                   metric, older, form)


@dataclass
class Hit:
    channel: int
    offset: int
    lane: int
    seg_re: list
    seg_im: list
    metric_newer: int
    metric: int
    metric_older: int
    form: int = 0       # preamble form, as ais_signal.FORMS


# DEMODULATOR

@dataclass
class Message:
    words: list
    channel: int
    pass_number: int
    start: int
    after_subtraction: bool


@dataclass
class PassReport:
    number: int
    cycles: int = 0
    bursts: int = 0
    failed: int = 0
    residual: int = 0
    committed: int = 0
    messages: list = field(default_factory=list)
    events: list = field(default_factory=list)


class Demodulator:
    def __init__(self, config):
        self.config = config
        self.reference = reference_arrays(config.lanes)
        self.samples = [np.zeros(BUFFER, dtype=np.complex128) for _ in range(2)]
        self.wpos = [0, 0]
        self.valid = [0, 0]
        self.time = [0, 0]
        self.table = backend.BurstTable()
        self.passes = 0
        self.since_pass = 0
        self.reports = []
        self.subtracted = [set(), set()]

    # CAPTURE

    def write(self, channel, real, imag):
        position = self.wpos[channel]
        self.samples[channel][position] = complex(real, imag)
        self.subtracted[channel].discard(position)
        self.wpos[channel] = (position + 1) % BUFFER
        self.valid[channel] = min(self.valid[channel] + 1, BUFFER)
        self.time[channel] = (self.time[channel] + 1) & 0xFFFFFFFF
        if channel == 0:
            self.since_pass += 1
        if self.config.run and self.since_pass >= self.config.pass_interval:
            self.run_pass()

    # SWEEP

    def _metrics(self, channel, wpos, span):
        count = span - WINDOW + 1
        offsets = (wpos - WINDOW - np.arange(count)) % BUFFER
        index = (offsets[:, None] + np.arange(WINDOW)[None, :]) % BUFFER
        values = self.samples[channel][index]
        window_i = quantize_window(values.real.astype(np.int64), self.config.shift)
        window_q = quantize_window(values.imag.astype(np.int64), self.config.shift)
        return Sweep(offsets, *correlate(window_i, window_q, self.reference), self.config.lanes)

    def hit_at(self, channel, offset):
        """Hit record of one offset from the buffer as it is, in a sweep from the write position, for tests."""
        wpos = self.wpos[channel]
        distance = (wpos - offset) % BUFFER
        sweep = self._metrics(channel, (offset + distance) % BUFFER, distance + 2)
        i = distance - WINDOW
        newer = sweep.metric(i - 1) if i > 0 else 0
        return sweep.hit(channel, i, newer, sweep.metric(i + 1))

    def run_pass(self):
        config = self.config
        self.since_pass = 0
        report = PassReport(self.passes)
        self.passes += 1
        report.cycles = PASS_SETUP_CYCLES
        snapshot = [(self.wpos[c], self.valid[c], self.time[c]) for c in range(2)]
        for channel in range(2):
            wpos, valid, time = snapshot[channel]
            span = min(config.sweep_span, valid)
            if span < WINDOW:
                continue
            report.cycles += CHANNEL_SETUP_CYCLES + FILL_CYCLES + CORR_PIPELINE_CYCLES
            sweep = self._metrics(channel, wpos, span)
            last = len(sweep.offsets) - 1
            i = 0
            first = 0
            newer = 0
            repeats = {}
            retry = None
            revisit = None
            revisits = 0
            while i <= last:
                report.cycles += STEP_CYCLES
                older = sweep.metric(i + 1) if i < last else 0
                metric = sweep.metric(i)
                distance = WINDOW + i
                if (i >= first and is_hit(metric, newer, older, config.threshold)
                        and WHOLE_DISTANCE <= distance <= GUARD_DISTANCE):
                    hit = sweep.hit(channel, i, newer, older)
                    start = (time - distance) & 0xFFFFFFFF
                    if self.burst(hit, start, report):
                        repeats[i] = repeats.get(i, 0) + 1
                        if repeats[i] > REPEAT_LIMIT:
                            raise RuntimeError("burst at offset %d subtracted %d times" % (hit.offset, repeats[i]))
                        report.cycles += STEP_CYCLES + FILL_CYCLES + CORR_PIPELINE_CYCLES
                        sweep = self._metrics(channel, wpos, span)

                        # Revisit limit
                        if revisits == 0 or abs(i - revisit) > REVISIT:
                            revisit = i
                            revisits = 1
                            allowed = True
                        else:
                            allowed = revisits < REVISIT_LIMIT
                            if allowed:
                                revisits += 1

                        if allowed and retry is not None and i - retry < RETRY_SPAN:
                            first = max(retry - REVISIT, 0)
                        elif allowed:
                            first = max(i - REVISIT, 0)
                        else:
                            first = i + 1
                        i = max(first - LEAD, 0)
                        sweep.restart(i)
                        retry = None
                        newer = 0
                        continue
                    if retry is None:
                        retry = i
                newer = metric
                i += 1
            report.cycles += CORR_PIPELINE_CYCLES
        self.reports.append(report)
        return report

    # BURST

    def burst(self, hit, start, report):
        """Processes one hit; returns True when the burst was subtracted."""
        channel = hit.channel
        report.bursts += 1
        est = demod.estimate_hit(hit, self.config.lanes, self.config.shift)
        index = (hit.offset - READ_BEFORE + np.arange(READ_SAMPLES)) % BUFFER
        buffer = self.samples[channel]
        detection = demod.demodulate([complex(value) for value in buffer[index]], est)
        frame = backend.decode_frame(detection.levels)
        demod_cycles = DEMOD_READ_CYCLES + DEMOD_PIPELINE_CYCLES + FRAME_CYCLES
        if not frame["good"]:
            demod_cycles = min(EARLY_FAIL_CYCLES + FAIL_SYMBOL_CYCLES * frame["symbols"], demod_cycles)
        report.cycles += ESTIMATE_CYCLES + demod_cycles
        if not frame["good"]:
            report.failed += 1
            report.events.append(("failed", channel, hit.offset, hit.lane, hit.metric, frame["reason"]))
            return False

        now = self.time[channel]
        report.cycles += LOOKUP_SETUP_CYCLES + self.table.live(channel, now)
        touched = bool(self.subtracted[channel] & set(int(v) for v in index[:WINDOW + READ_BEFORE + 1]))
        if self.table.lookup(channel, start, frame["crc"], now):
            report.residual += 1
            report.events.append(("residual", channel, hit.offset, hit.lane, hit.metric, frame["crc"]))
        else:
            report.cycles += MESSAGE_CYCLES
            words = message_words(channel, hit.lane, frame, report.number, hit.metric, start)
            report.messages.append(Message(words, channel, report.number, start, touched))
            report.committed += 1
            report.events.append(("message", channel, hit.offset, hit.lane, hit.metric, frame["crc"]))
            self.table.insert(channel, start, frame["crc"], now)

        symbols = frame["symbols"]
        phase0 = (est.phase0 - REFERENCE_QUARTER_TURN) & 0xFFFF
        refined = backend.refine(detection.fit, symbols, est.frac, est.gain_shift)
        rebuilt = np.array(backend.remodulate(detection.levels, symbols, phase0, est.freq, refined.fraction,
                                              refined.amplitude, refined.fine_start, refined.fine_step))
        report.cycles += len(rebuilt) // 2 + SUBTRACT_PIPELINE_CYCLES
        positions = (hit.offset - READ_BEFORE + np.arange(len(rebuilt))) % BUFFER
        result = buffer[positions] - rebuilt
        buffer[positions] = (np.clip(result.real, SAMPLE_MIN, SAMPLE_MAX)
                             + 1j * np.clip(result.imag, SAMPLE_MIN, SAMPLE_MAX))
        self.subtracted[channel].update(int(p) for p in positions)
        return True


def message_words(channel, lane, frame, pass_number, metric, start):
    count = frame["bytes"]
    first = (1 << 30) | (channel << 29) | (lane << 24) | (count << 19) | ((pass_number & 7) << 16) | frame["crc"]
    second = (min(metric, 0xFFFF) << 16) | (start & 0xFFFF)
    words = [first, second]
    padded = frame["payload"] + bytes((-count) % 4)
    for n in range(0, len(padded), 4):
        words.append(int.from_bytes(padded[n:n + 4], "little"))
    return words


def run_stream(samples, config, pass_after=()):
    """Feeds port samples (chan, I, Q) and runs a pass after each listed count; returns the demodulator."""
    demodulator = Demodulator(config)
    points = sorted(pass_after)
    taken = 0
    for channel, real, imag in samples:
        demodulator.write(channel, real, imag)
        taken += 1
        while points and points[0] == taken:
            demodulator.run_pass()
            points.pop(0)
    return demodulator
