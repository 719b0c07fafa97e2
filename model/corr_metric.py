import ais_signal
from corr_reference import WINDOW, lane_reference

SEGMENTS = 4
SEGMENT_SAMPLES = WINDOW // SEGMENTS
SAMPLE_LIMIT = 31
METRIC_BITS = 18
SEGMENT_BITS = 15
BUFFER_SAMPLES = 1536


# SAMPLE QUANTIZATION

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_word(word):
    """Buffer word {I16, Q16} as signed (I, Q)."""
    return signed16(word >> 16), signed16(word)


def join_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def quantize(value, shift):
    """16-bit sample component to the window's 6-bit signed value."""
    if shift == 0:
        scaled = value
    else:
        scaled = (value + (1 << (shift - 1))) >> shift
    return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, scaled))


def quantize_word(word, shift):
    real, imag = split_word(word)
    return quantize(real, shift), quantize(imag, shift)


def window_at(buffer, offset, shift):
    """Quantized window w[0..127] = samples offset..offset+127 of a circular channel buffer."""
    size = len(buffer)
    return [quantize_word(buffer[(offset + n) % size], shift) for n in range(WINDOW)]


# LANE ARITHMETIC
# The training sequence repeats every four symbols, and negating its levels shifts it by two. So training that
# begins with a 1 is training from a 0 one symbol later, level -1 before the training shifts it by two more, and
# form f's training segments at offset o are the reference form's at o + 4 f, in the same lane. Only the start
# flag of level -1 needs its own sums: the reference's conjugate, which is the flag with level -1 before it at
# the mirror lane's frequency. They are negated, so that every form keeps the reference form's phase convention.

TRAINING_SEGMENTS = SEGMENTS - 1
FORM_DELAY = 4
# A hit of form 1 to 3 carries training segments 0 and 1 of the newer offset, which is all the estimator takes.
ESTIMATED_SEGMENTS = 2


def segment_sums(window, reference):
    """Segment sums of the reference form, and the start flag segment's sum against the conjugate, negated."""
    sums = []
    conjugate = None
    for segment in range(SEGMENTS):
        a = b = c = d = 0
        for n in range(segment * SEGMENT_SAMPLES, (segment + 1) * SEGMENT_SAMPLES):
            window_real, window_imag = window[n]
            reference_real, reference_imag = reference[n]
            a += window_real * reference_real
            b += window_imag * reference_imag
            c += window_imag * reference_real
            d += window_real * reference_imag
        sums.append((a + b, c - d))
        if segment == TRAINING_SEGMENTS:
            conjugate = (b - a, -c - d)
    return sums, conjugate


def magnitude(real, imag):
    large = max(abs(real), abs(imag))
    small = min(abs(real), abs(imag))
    return large + (small >> 1)


def metric(sums):
    return sum(magnitude(real, imag) for real, imag in sums)


def mirror(lane, lanes):
    return lanes - 1 - lane


class LaneResult:
    def __init__(self, window, reference):
        self.sums, self.conjugate_flag = segment_sums(window, reference)
        self.training = metric(self.sums[:TRAINING_SEGMENTS])
        self.flag = magnitude(*self.sums[TRAINING_SEGMENTS])
        self.conjugate_size = magnitude(*self.conjugate_flag)
        self.metric = self.training + self.flag


class OffsetResult:
    """Every lane's sums and metric at one offset, with the best lane (lowest index on a tie), and the best form
    once choose() has the results of the newer offsets."""

    def __init__(self, offset, window, lanes):
        self.offset = offset
        self.lanes = lanes
        self.lane_results = [LaneResult(window, lane_reference(lane, lanes)) for lane in range(lanes)]
        self.metrics = [result.metric for result in self.lane_results]
        self.lane = self.metrics.index(max(self.metrics))
        self.choose([])

    def choose(self, newer):
        """Best form at this offset; newer[i] is the result of the offset i + 1 samples newer, if evaluated since
        the last (re)fill."""
        best = self.lane_results[self.lane]
        self.metric = best.metric
        self.form = 0
        self.best_lane = self.lane
        self.best_sums = list(best.sums)
        for form in range(1, ais_signal.FORMS):
            delay = FORM_DELAY * form
            if len(newer) < delay:
                break
            source = newer[delay - 1]
            lane = source.lane
            if form & 2:
                size = self.lane_results[mirror(lane, self.lanes)].conjugate_size
            else:
                size = self.lane_results[lane].flag
            candidate = source.lane_results[lane].training + size
            if candidate > self.metric:
                self.metric = candidate
                self.form = form
                self.best_lane = lane
                self.best_sums = (source.lane_results[lane].sums[:ESTIMATED_SEGMENTS]
                                  + [(0, 0)] * (SEGMENTS - ESTIMATED_SEGMENTS))


def evaluate(buffer, offset, shift, lanes):
    return OffsetResult(offset, window_at(buffer, offset, shift), lanes)


# HIT RULE

class Hit:
    def __init__(self, result, newer, older):
        self.offset = result.offset
        self.lane = result.best_lane
        self.form = result.form
        self.sums = result.best_sums
        self.metric_newer = newer
        self.metric = result.metric
        self.metric_older = older

    def fields(self):
        return (self.offset, self.lane, self.form, tuple(self.sums), self.metric_newer, self.metric,
                self.metric_older)


def is_hit(metric_value, newer, older, threshold):
    return metric_value >= threshold and metric_value > newer and metric_value >= older


def link_forms(results):
    """Gives each result of one run from a (re)fill the results of the newer offsets evaluated before it."""
    depth = FORM_DELAY * (ais_signal.FORMS - 1)
    for position, result in enumerate(results):
        result.choose(results[max(position - depth, 0):position][::-1])
    return results


def sweep_hits(results, threshold):
    """Hits over offsets in evaluation order (newest first), one run from a (re)fill to the sweep's last offset."""
    link_forms(results)
    hits = []
    for position, result in enumerate(results):
        newer = results[position - 1].metric if position > 0 else 0
        older = results[position + 1].metric if position + 1 < len(results) else 0
        if is_hit(result.metric, newer, older, threshold):
            hits.append(Hit(result, newer, older))
    return hits


def sweep_offsets(write_position, span):
    """Offsets of one sweep from the window's fill at write_position: wpos-128 down to wpos-span."""
    return [(write_position - n) % BUFFER_SAMPLES for n in range(WINDOW, span + 1)]


def sweep(buffer, write_position, span, shift, threshold, lanes):
    results = [evaluate(buffer, offset, shift, lanes) for offset in sweep_offsets(write_position, span)]
    return results, sweep_hits(results, threshold)
