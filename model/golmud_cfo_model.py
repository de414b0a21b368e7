from collections import namedtuple
from dataclasses import dataclass, field
import math

import numpy as np

# FORMATS
SYMBOL_RATE_HZ = 11.8e9
INDEX_BITS = 23
TIMESTAMP_BITS = 16
WORD_BITS = 24
ANGLE_BITS = 16
VECTOR_BITS = 24
CORDIC_BITS = 21
CORRELATION_BITS = 17
NORMALIZED_BITS = 18
GAP_SYMBOLS = 192
PLATEAU_RUN = 16
SOFT_LIMIT = 31
PILOT_MEMORY_WORDS = 256
COARSE_ROTATIONS = 16
FINE_ROTATIONS = 8
DESCRIPTOR_QUEUE = 8
OUTSTANDING_LIMIT = 16
EVENT_QUEUE = 4
SEARCH_LAGS = range(-8, 12)
SEARCH_STEPS = 31
CAPTURE_QUEUE = 4

# REPORT STATUS
STATUS_DONE = 0
STATUS_NO_BURST = 1
STATUS_ERROR = 2
STATUS_ABORTED = 3

# DSP_STATUS BITS
SEARCH_MISSED_BIT = 3

# Latencies the specification leaves to the RTL. The model places each
# action at the nominal value, and the case generator repeats every run at
# the early and late values and refuses a case whose outputs change.
# The late search is 60 beats for the coarse word and 80 for the search
# itself after the plateau end, less the late event latency.
EVENT_LATENCY_BEATS = {"early": 2, "nominal": 6, "late": 16}
DONE_LATENCY_BEATS = {"early": 2, "nominal": 24, "late": 48}
SEARCH_LATENCY_BEATS = {"early": 16, "nominal": 40, "late": 124}
ACCEPT_LATENCY_TS = {"early": 0, "nominal": 0, "late": 2}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def signed_difference(a, b, bits=TIMESTAMP_BITS):
    return signed(a - b, bits)


# CONFIGURATION
@dataclass
class Config:
    lag_code: int = 1
    threshold: int = 5
    min_power: int = 64
    delay_words: int = 80
    retire_margin: int = 8
    hypotheses: int = 4

    @property
    def lag(self):
        return 8 << self.lag_code

    @property
    def delay(self):
        return 16 * min(max(self.delay_words, 80), 256)

    def dsp_config_register(self):
        return (self.lag_code & 3) | (self.threshold & 7) << 4 | (self.min_power & 0xFFF) << 8

    def delay_register(self):
        return self.delay_words & 0x1FF

    def h_config_register(self):
        return self.retire_margin & 0xF


# INPUT STAGE
def zero_invalid(valid, data):
    """Beats [beats, 8, 4] with invalid ones zeroed, flattened to [symbols, 4]."""
    data = np.asarray(data, dtype=np.int64).copy()
    data[~np.asarray(valid, dtype=bool)] = 0
    return data.reshape(-1, 4)


def truncate4(symbols):
    return np.asarray(symbols, dtype=np.int64) >> 4


# AUTOCORRELATOR
PlateauEvent = namedtuple("PlateauEvent", "n_e s_w a_re a_im run_start")


def magnitude(re, im):
    high = np.maximum(np.abs(re), np.abs(im))
    low = np.minimum(np.abs(re), np.abs(im))
    return high + (low >> 2) + (low >> 3)


def sliding_sum(values, length=PLATEAU_RUN):
    total = np.concatenate(([0], np.cumsum(values)))
    index = np.arange(len(values))
    return total[index + 1] - total[np.maximum(index + 1 - length, 0)]


def autocorr(symbols, lag, threshold, min_power):
    """Plateau events and per-symbol debug values of the coarse autocorrelator.

    symbols are the 8-bit samples after input zeroing; history before
    symbol 0 is zero. Returns (events, debug)."""
    threshold = max(threshold, 1)
    r4 = truncate4(symbols)
    delayed = np.zeros_like(r4)
    delayed[lag:] = r4[:-lag]
    a, b = r4[:, 0::2], r4[:, 1::2]
    c, d = delayed[:, 0::2], delayed[:, 1::2]
    product_re = (a * c + b * d).sum(axis=1)
    product_im = (b * c - a * d).sum(axis=1)
    power = (a * a + b * b).sum(axis=1)

    sum_re = sliding_sum(product_re)
    sum_im = sliding_sum(product_im)
    sum_power = sliding_sum(power)
    mag = magnitude(sum_re, sum_im)
    condition = (8 * mag >= threshold * sum_power) & (sum_power >= min_power)

    # runs of the condition
    edges = np.diff(np.concatenate(([0], condition.astype(np.int8), [0])))
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1)
    events = []
    for start, end in zip(starts, ends):
        if end - start < PLATEAU_RUN or end >= len(condition):
            continue
        a_re = signed(int(product_re[start:end].sum()), VECTOR_BITS)
        a_im = signed(int(product_im[start:end].sum()), VECTOR_BITS)
        s_w = int(end) - (PLATEAU_RUN - 2 * threshold)
        events.append(PlateauEvent(int(end), s_w, a_re, a_im, int(start)))

    debug = {
        "product_re": product_re, "product_im": product_im, "power": power,
        "P_re": sum_re, "P_im": sum_im, "E": sum_power, "magnitude": mag,
        "condition": condition,
    }
    return events, debug


# NORMALIZATION AND CORDIC
def normalize18(re, im):
    """Arithmetic right shift by the smallest s >= 0 that fits both parts in 18 bits."""
    low, high = -(1 << (NORMALIZED_BITS - 1)), (1 << (NORMALIZED_BITS - 1)) - 1
    shift = 0
    while not (low <= re >> shift <= high and low <= im >> shift <= high):
        shift += 1
    return re >> shift, im >> shift, shift


CORDIC_TABLE = [round((1 << ANGLE_BITS) * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(COARSE_ROTATIONS)]


def cordic(x, y, rotations):
    """16-bit angle (unsigned bit pattern, 2^-16 turn) of the 18-bit vector (x, y)."""
    assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 0x8000

    # x and y update together from the previous stage's values
    for i in range(rotations):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_TABLE[i]
        x, y = signed(x, CORDIC_BITS), signed(y, CORDIC_BITS)
    return unsigned(angle, ANGLE_BITS)


# FREQUENCY WORDS
def coarse_word(theta, lag_code):
    return unsigned(signed(theta, ANGLE_BITS) << (5 - lag_code), WORD_BITS)


def fine_word(theta, np_code):
    return unsigned(signed(theta, ANGLE_BITS) << (2 - np_code), WORD_BITS)


def combined_word(coarse, fine):
    return unsigned(coarse + fine, WORD_BITS)


def word_to_hz(word):
    return signed(word, WORD_BITS) / float(1 << WORD_BITS) * SYMBOL_RATE_HZ


def coarse_estimate(a_re, a_im, lag_code):
    """Coarse word from the plateau vector A: normalize, 16 rotations, scale."""
    x, y, _ = normalize18(a_re, a_im)
    theta = cordic(x, y, COARSE_ROTATIONS)
    return coarse_word(theta, lag_code), theta


def fine_estimate(v_re, v_im, np_code):
    """Fine word from the normalized fine vector: 8 rotations, scale."""
    theta = cordic(v_re, v_im, FINE_ROTATIONS)
    return fine_word(theta, np_code), theta


# DEROTATOR
COS_TABLE = [round(255 * math.cos(2 * math.pi * j / 1024)) for j in range(256)]
SIN_TABLE = [round(255 * math.sin(2 * math.pi * j / 1024)) for j in range(256)]
_COS = np.array(COS_TABLE, dtype=np.int64)
_SIN = np.array(SIN_TABLE, dtype=np.int64)


def table_lookup(phase):
    """(cos, sin) of 24-bit phases, from the quarter-wave tables."""
    index = (np.asarray(phase, dtype=np.int64) >> 14) & 0x3FF
    quadrant = index >> 8
    c, s = _COS[index & 0xFF], _SIN[index & 0xFF]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return cos, sin


def nco(loads, beats):
    """Beat phase and word for beats 0 .. beats-1.

    loads is a list of (beat, kind, word) with kind "coarse" or "combined".
    Returns (phase, word) arrays, each of length beats."""
    schedule = {}
    for beat, kind, word in loads:
        if beat in schedule:
            raise ValueError("two words load at beat %d" % beat)
        schedule[beat] = (kind, word)
    phase = np.zeros(beats, dtype=np.int64)
    word = np.zeros(beats, dtype=np.int64)
    current_phase, current_word = 0, 0
    for beat in range(beats):
        load = schedule.get(beat)
        if load is not None and load[0] == "coarse":
            current_phase, current_word = 0, load[1]
        else:
            current_phase = unsigned(current_phase + 8 * current_word, WORD_BITS)
            if load is not None:
                current_word = load[1]
        phase[beat], word[beat] = current_phase, current_word
    return phase, word


def symbol_phases(beat_phase, beat_word):
    lane = np.arange(8, dtype=np.int64)
    return ((beat_phase[:, None] + lane[None, :] * beat_word[:, None]) & 0xFFFFFF).reshape(-1)


def derotate(symbols, loads):
    """Derotated symbols: (17-bit products, y >>> 10 for the cross-correlator, 6-bit soft)."""
    symbols = np.asarray(symbols, dtype=np.int64)
    beats = (len(symbols) + 7) // 8
    beat_phase, beat_word = nco(loads, beats)
    cos, sin = table_lookup(symbol_phases(beat_phase, beat_word)[: len(symbols)])
    cos, sin = cos[:, None], sin[:, None]
    x_re, x_im = symbols[:, 0::2], symbols[:, 1::2]
    y_re = x_re * cos + x_im * sin
    y_im = x_im * cos - x_re * sin
    products = np.empty_like(symbols)
    products[:, 0::2], products[:, 1::2] = y_re, y_im
    return products, products >> 10, soft_round(products)


def soft_round(products):
    return np.clip((np.asarray(products, dtype=np.int64) + 512) >> 10, -SOFT_LIMIT, SOFT_LIMIT)


# PILOT MEMORY
def pilot_word_address(slot, word):
    """Pilot memory address of word `word` of a sequence; the 8-bit address wraps."""
    return (16 * slot + word) % PILOT_MEMORY_WORDS


def pilot_sequence_words(memory, slot, pilots):
    return [memory[pilot_word_address(slot, w)] for w in range(pilots // 8)]


def pilot_signs(pilot_words):
    """Pilot symbols as [Np, 4] of +1 and -1 (X I, X Q, Y I, Y Q)."""
    bits = [(word >> position) & 1 for word in pilot_words for position in range(32)]
    return 1 - 2 * np.array(bits, dtype=np.int64).reshape(-1, 4)


# PILOT SEARCH
PilotSearch = namedtuple("PilotSearch", "s_w s_r lag metrics")
UNITS = np.array([[1, 0], [0, 1], [-1, 0], [0, -1]], dtype=np.int64)


def quadrants(signs_negative):
    """Quadrant index 0 to 3 of (I, Q) sign bits [n, 4], one column per polarization."""
    negative = np.asarray(signs_negative, dtype=np.int64)
    i, q = negative[:, 0::2], negative[:, 1::2]
    return (i ^ q) + 2 * q


def phase_steps(quadrant):
    return (quadrant[1:] - quadrant[:-1]) & 3


def pilot_steps(pilot_words):
    """g(k) for k = 1 to 31 from the first four words of a sequence, [31, 2]."""
    return phase_steps(quadrants(pilot_signs(pilot_words[:4]) < 0))


def pilot_search(symbols, s_w, pilot_words):
    """Searched pilot position s_r around the plateau estimate s_w.

    symbols are the 8-bit samples after input zeroing; symbols before 0 read as zero."""
    first = s_w + SEARCH_LAGS[0]
    last = s_w + SEARCH_LAGS[-1] + SEARCH_STEPS
    if last >= len(symbols):
        raise ValueError("search window [%d, %d] runs past the stream" % (first, last))
    window = np.zeros((last - first + 1, 4), dtype=np.int64)
    low = max(first, 0)
    window[low - first :] = symbols[low : last + 1]
    steps = phase_steps(quadrants(window < 0))
    expected = pilot_steps(pilot_words)

    metrics = []
    for lag in SEARCH_LAGS:
        offset = lag - SEARCH_LAGS[0]
        units = UNITS[(steps[offset : offset + SEARCH_STEPS] - expected) & 3]
        total = units.sum(axis=(0, 1))
        metrics.append(abs(int(total[0])) + abs(int(total[1])))
    best = int(np.argmax(metrics))
    lag = SEARCH_LAGS[best]
    return PilotSearch(s_w, s_w + lag, lag, metrics)


def capture_queue(captures, searches):
    """Positions searched with a capture of their own.

    captures: (beat, s_w) of every plateau event; searches: (beat, s_w) of the
    entries in queue order. Returns one flag per search. In one beat a capture
    is written before a search reads the queue."""
    timeline = sorted([(beat, 0, index, s_w) for index, (beat, s_w) in enumerate(captures)]
                      + [(beat, 1, index, s_w) for index, (beat, s_w) in enumerate(searches)])
    held, found = [], [False] * len(searches)
    for _, kind, index, s_w in timeline:
        if kind == 0:
            held.append(s_w)
            if len(held) > CAPTURE_QUEUE:
                held.pop(0)
            continue

        # a match anywhere takes every older capture with it; no match leaves the queue alone
        if s_w in held:
            del held[: held.index(s_w) + 1]
            found[index] = True
    return found


def capture_beats(events, latency):
    """Beat at which each event's capture is complete, one event per clk_h cycle.

    The event register holds an event for a whole clk_h cycle and the search
    takes it once, so two events in one clk_h cycle would lose one."""
    beats, previous = [], None
    for event in events:
        arrival = event.n_e // 8 + EVENT_LATENCY_BEATS[latency]
        if previous is not None and arrival // 2 <= previous:
            raise RuntimeError("two plateau events in clk_h cycle %d" % previous)
        previous = arrival // 2
        beats.append(max(arrival, (event.s_w + SEARCH_LAGS[-1] + SEARCH_STEPS) // 8 + 1))
    return beats


# CROSS-CORRELATOR
XcorrResult = namedtuple(
    "XcorrResult",
    "n_d metrics chosen start c1x c1y c2x c2y v_re v_im fv_re fv_im shift u partial full",
)


def correlate(samples7, start, signs, first_symbol=0):
    """Per-symbol complex terms y conj(p) for one hypothesis, [Np, 2] per part.

    Symbols before first_symbol (the coarse load) contribute nothing."""
    pilots = len(signs)
    segment = np.asarray(samples7[start : start + pilots], dtype=np.int64).copy()
    if len(segment) != pilots or start < 0:
        raise ValueError("pilot window [%d, %d) outside the stream" % (start, start + pilots))
    segment[: max(0, first_symbol - start)] = 0
    y_re, y_im = segment[:, 0::2], segment[:, 1::2]
    p_re, p_im = signs[:, 0::2], signs[:, 1::2]
    return y_re * p_re + y_im * p_im, y_im * p_re - y_re * p_im


def half_sums(term_re, term_im, count):
    """C1 and C2 per polarization over the first `count` pilot symbols."""
    half = len(term_re) // 2
    sums = []
    for low, high in ((0, min(count, half)), (half, max(count, half))):
        re, im = term_re[low:high].sum(axis=0), term_im[low:high].sum(axis=0)
        sums.append([complex(signed(int(re[p]), CORRELATION_BITS), signed(int(im[p]), CORRELATION_BITS))
                     for p in range(2)])
    return sums[0], sums[1]


def l1_norm(value):
    return abs(int(value.real)) + abs(int(value.imag))


def earliest_start(s_r, hypotheses):
    return s_r - hypotheses // 2


def decision_point(s_r, pilots, hypotheses):
    return earliest_start(s_r, hypotheses) + pilots - 64


def coarse_effect_beat(s_r, hypotheses, b_end=None):
    beat = (s_r - hypotheses - 8) // 8
    return beat if b_end is None else max(beat, b_end + 1)


def xcorr(samples7, s_r, pilots, pilot_words, hypotheses, first_symbol=0, full_decision=False):
    """Hypothesis bank of one burst around the searched position s_r.

    samples7 are the derotated y >>> 10 samples [n, 4]. full_decision=True
    decides on the complete sums instead of those before n_d, which the block
    does not do; the error budget uses it for comparison."""
    signs = pilot_signs(pilot_words)
    earliest = earliest_start(s_r, hypotheses)
    n_d = decision_point(s_r, pilots, hypotheses)
    metrics, partial, full = [], [], []
    for h in range(hypotheses):
        start = earliest + h
        term_re, term_im = correlate(samples7, start, signs, first_symbol)
        c1, c2 = half_sums(term_re, term_im, max(0, min(pilots, n_d - start)))
        partial.append((c1, c2))
        full.append(half_sums(term_re, term_im, pilots))
        source = full[-1] if full_decision else (c1, c2)
        metrics.append(sum(l1_norm(v) for v in source[0] + source[1]))
    chosen = int(np.argmax(metrics))
    (c1x, c1y), (c2x, c2y) = full[chosen]
    v = c2x * c1x.conjugate() + c2y * c1y.conjugate()
    v_re, v_im = int(v.real), int(v.imag)
    fv_re, fv_im, shift = normalize18(v_re, v_im)
    start = earliest + chosen
    return XcorrResult(n_d, metrics, chosen, start, c1x, c1y, c2x, c2y, v_re, v_im,
                       fv_re, fv_im, shift, start + pilots + GAP_SYMBOLS, partial, full)


# GEARBOX
def pack_symbols(soft32):
    word = 0
    for lane, symbol in enumerate(np.asarray(soft32, dtype=np.int64)):
        for position, value in enumerate(symbol):
            word |= (int(value) & 0x3F) << (24 * lane + 6 * position)
    return word


def gearbox(soft, u, length):
    """768-bit output words of a payload starting at symbol u, length in units of 32."""
    words = []
    for j in range(length):
        block = soft[u + 32 * j : u + 32 * j + 32]
        if len(block) != 32:
            raise ValueError("payload runs past the end of the stream")
        words.append(pack_symbols(block))
    return words


def unpack_symbols(word):
    fields = [signed((word >> (6 * i)) & 0x3F, 6) for i in range(128)]
    return np.array(fields, dtype=np.int64).reshape(32, 4)


# DESCRIPTORS AND REPORTS
Descriptor = namedtuple("Descriptor", "onu start tolerance slot pilots_code length reserved")
PILOTS = {0: 128, 1: 256, 2: 512}


def encode_descriptor(onu, start, tolerance, slot, pilots_code, length, reserved=0):
    return (onu & 0xFF | (start & 0xFFFF) << 8 | (tolerance & 0xFF) << 24 | (slot & 0xF) << 32
            | (pilots_code & 3) << 36 | (length & 0xFFF) << 38 | (reserved & 0x3FFF) << 50)


def decode_descriptor(value):
    return Descriptor(value & 0xFF, (value >> 8) & 0xFFFF, (value >> 24) & 0xFF, (value >> 32) & 0xF,
                      (value >> 36) & 3, (value >> 38) & 0xFFF, (value >> 50) & 0x3FFF)


def descriptor_fault(descriptor):
    """True for a descriptor with a bad field (the window order is checked separately)."""
    return (descriptor.pilots_code == 3 or descriptor.length == 0 or descriptor.reserved != 0
            or (descriptor.pilots_code == 2 and descriptor.slot > 12))


def encode_report(onu, status, word=0, previous=0, previous_ok=0, hypothesis=0):
    return (onu & 0xFF | (status & 3) << 8 | (word & 0xFFFFFF) << 10 | (previous & 0xFFFFFF) << 34
            | (previous_ok & 1) << 58 | (hypothesis & 0xF) << 59)


def decode_report(value):
    return {
        "onu": value & 0xFF, "status": (value >> 8) & 3, "word": (value >> 10) & 0xFFFFFF,
        "previous": (value >> 34) & 0xFFFFFF, "previous_ok": (value >> 58) & 1,
        "hypothesis": (value >> 59) & 0xF,
    }


# ESTIMATOR PAIRING
def window(descriptor):
    return descriptor.start - descriptor.tolerance, descriptor.start + descriptor.tolerance


def pair_events(events, descriptors, retire_margin, last_timestamp):
    """Pairing of plateau events with descriptors by timestamp.

    events: list of (arrival_ts, s_w, payload) in arrival order.
    descriptors: list of (accept_ts, value) in offer order.
    Returns a list of actions (ts, kind, descriptor index, event index) with
    kind "pair", "retire", "error" or "drop", and the count of dropped events.
    One pairing step is taken per clk_h cycle."""
    actions = []
    event_queue, descriptor_queue = [], []
    next_event, next_descriptor = 0, 0
    previous_end = None
    dropped = 0
    for ts in range(last_timestamp + 1):
        while next_descriptor < len(descriptors) and descriptors[next_descriptor][0] <= ts:
            decoded = decode_descriptor(descriptors[next_descriptor][1])
            begin, end = window(decoded)
            overlap = previous_end is not None and signed_difference(begin, previous_end) <= 0
            if descriptor_fault(decoded) or overlap:
                actions.append((ts, "error", next_descriptor, None))
            else:
                descriptor_queue.append(next_descriptor)
                previous_end = end
            next_descriptor += 1
        while next_event < len(events) and events[next_event][0] <= ts:
            event_queue.append(next_event)
            if len(event_queue) > EVENT_QUEUE:
                raise RuntimeError("event queue overflow at timestamp %d" % ts)
            next_event += 1

        head = decode_descriptor(descriptors[descriptor_queue[0]][1]) if descriptor_queue else None
        if event_queue:
            t_e = (events[event_queue[0]][1] // 16) & 0xFFFF
            if head is not None:
                begin, end = window(head)
            if head is None or signed_difference(t_e, begin) < 0:
                actions.append((ts, "drop", None, event_queue.pop(0)))
                dropped += 1
            elif signed_difference(t_e, end) <= 0:
                actions.append((ts, "pair", descriptor_queue.pop(0), event_queue.pop(0)))
            else:
                actions.append((ts, "retire", descriptor_queue.pop(0), None))
        elif head is not None:
            if signed_difference(ts, head.start + head.tolerance + retire_margin) > 0:
                actions.append((ts, "retire", descriptor_queue.pop(0), None))
    if next_event < len(events) or event_queue or descriptor_queue or next_descriptor < len(descriptors):
        raise RuntimeError("stream ends before every event and descriptor is taken")
    return actions, dropped


# TOP
Burst = namedtuple("Burst", "descriptor_index event search s_r coarse theta_c e_c xcorr theta_f fine combined e_f "
                            "b_end done_ts take_ts onu length missed")


@dataclass
class StreamResult:
    fec_words: list = field(default_factory=list)
    reports: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    events: list = field(default_factory=list)
    actions: list = field(default_factory=list)
    plateau_count: int = 0
    dropped_plateaus: int = 0
    dsp_status: int = 0
    payload_symbols: int = 0
    onu_table: dict = field(default_factory=dict)


def run_stream(valid, data, descriptors, pilot_memory, config, latency="nominal", onu_table=None):
    """Expected FEC words and reports of a whole stream.

    valid: [beats] flags; data: [beats, 8, 4] int8, beat index = beat time.
    descriptors: list of (offer_ts, 64-bit value) in offer order.
    fec_words are (data, sob, eob, onu) tuples; reports are 64-bit ints."""
    hypotheses = config.hypotheses
    symbols = zero_invalid(valid, data)
    beats = len(valid)
    if beats * 8 >= 1 << INDEX_BITS:
        raise ValueError("stream longer than the symbol index range")
    last_timestamp = beats // 2 - 1

    # write side
    events, _ = autocorr(symbols, config.lag, config.threshold, config.min_power)
    timed_events = [((event.n_e // 8 + EVENT_LATENCY_BEATS[latency]) // 2, event.s_w, event) for event in events]
    timed_descriptors = [(offer + ACCEPT_LATENCY_TS[latency], value) for offer, value in descriptors]
    actions, dropped = pair_events(timed_events, timed_descriptors, config.retire_margin, last_timestamp)

    # pilot search, one capture per plateau event
    pairs = [(ts, index, event_index) for ts, kind, index, event_index in actions if kind == "pair"]
    captures = list(zip(capture_beats(events, latency), [event.s_w for event in events]))
    searches, search_beat = [], -1
    for ts, _, event_index in pairs:
        search_beat = max(2 * ts + SEARCH_LATENCY_BEATS[latency], search_beat + 1)
        searches.append((search_beat, events[event_index].s_w))
    captured = capture_queue(captures, searches)

    # read side, in burst order
    result = StreamResult(events=events, actions=actions, plateau_count=len(events) & 0xFFFF,
                          dropped_plateaus=dropped & 0xFFFF)
    loads, b_end = [], None
    paired = {}
    for (ts, index, event_index), (search_beat, _), has_capture in zip(pairs, searches, captured):
        descriptor = decode_descriptor(descriptors[index][1])
        event = events[event_index]
        pilots = PILOTS[descriptor.pilots_code]
        coarse, theta_c = coarse_estimate(event.a_re, event.a_im, config.lag_code)
        words = pilot_sequence_words(pilot_memory, descriptor.slot, pilots)
        search = pilot_search(symbols, event.s_w, words) if has_capture else None
        s_r = search.s_r if search else event.s_w
        if not has_capture:
            result.dsp_status |= 1 << SEARCH_MISSED_BIT

        e_c = coarse_effect_beat(s_r, hypotheses, b_end)
        if loads and e_c <= loads[-1][0]:
            raise RuntimeError("coarse word at beat %d while the previous burst is still correlated" % e_c)
        if search_beat >= e_c + config.delay // 8:
            raise RuntimeError("search of the burst at %d ends after its effect beat" % event.s_w)
        loads.append((e_c, "coarse", coarse))
        _, samples7, _ = derotate(symbols, loads)

        # A missed search sends its fine vector with the overrun flag, so no combined word comes back
        # and the payload leaves with the coarse word alone.
        found = xcorr(samples7, s_r, pilots, words, hypotheses, first_symbol=8 * e_c)
        fine = theta_f = combined = e_f = None
        if has_capture:
            fine, theta_f = fine_estimate(found.fv_re, found.fv_im, descriptor.pilots_code)
            combined = combined_word(coarse, fine)
            e_f = found.u // 8
            loads.append((e_f, "combined", combined))
        b_end = (found.u + 32 * descriptor.length - 1) // 8

        last_pilot_beat = (found.start + pilots - 1) // 8
        done_ts = (last_pilot_beat + config.delay // 8 + DONE_LATENCY_BEATS[latency]) // 2
        paired[index] = Burst(index, event, search, s_r, coarse, theta_c, e_c, found, theta_f, fine, combined,
                              e_f, b_end, done_ts, ts, descriptor.onu, descriptor.length, not has_capture)

    # payload
    _, _, soft = derotate(symbols, loads)
    for index in sorted(paired, key=lambda i: paired[i].xcorr.u):
        burst = paired[index]
        words = gearbox(soft, burst.xcorr.u, burst.length)
        for j, word in enumerate(words):
            result.fec_words.append((word, int(j == 0), int(j == len(words) - 1), burst.onu))
        result.payload_symbols += 32 * burst.length
        result.bursts.append(burst)

    # ONU table and reports in completion order; a write goes before a read in one cycle
    timeline = []
    for ts, kind, index, _ in actions:
        if kind in ("retire", "error"):
            timeline.append((ts, 1, kind, index))
        elif kind == "pair":
            timeline.append((ts, 1, "take", index))
            timeline.append((paired[index].done_ts, 0, "done", index))
    timeline.sort(key=lambda item: (item[0], item[1], item[3]))
    table = dict(onu_table or {})
    previous = {}
    for ts, _, kind, index in timeline:
        descriptor = decode_descriptor(descriptors[index][1])
        if kind == "error":
            result.reports.append(encode_report(descriptor.onu, STATUS_ERROR))
            continue
        if kind in ("take", "retire"):
            previous[index] = table.get(descriptor.onu)
        if kind == "retire":
            entry = previous[index]
            result.reports.append(encode_report(descriptor.onu, STATUS_NO_BURST, 0,
                                                entry or 0, int(entry is not None)))
        elif kind == "done" and paired[index].missed:
            entry = previous[index]
            result.reports.append(encode_report(descriptor.onu, STATUS_ABORTED, 0, entry or 0, int(entry is not None)))
        elif kind == "done":
            burst = paired[index]
            entry = previous[index]
            table[descriptor.onu] = burst.combined
            result.reports.append(encode_report(descriptor.onu, STATUS_DONE, burst.combined, entry or 0,
                                                int(entry is not None), burst.xcorr.chosen))

    if timeline and max(item[0] for item in timeline) > last_timestamp:
        raise RuntimeError("stream ends before the last report")
    check_outstanding(actions, paired, timed_descriptors)
    result.onu_table = table
    return result


def check_outstanding(actions, paired, timed_descriptors):
    """Refuse a case in which the descriptor link would have to stall.

    Queued descriptors, bursts in flight and one waiting report must stay
    within the reservation limit, and the queue within its depth."""
    errors = {index for _, kind, index, _ in actions if kind == "error"}
    changes = [(accept, 1, 1) for index, (accept, _) in enumerate(timed_descriptors) if index not in errors]
    for ts, kind, index, _ in actions:
        if kind == "pair":
            changes.append((ts, -1, 0))
            changes.append((paired[index].done_ts, 0, -1))
        elif kind == "retire":
            changes.append((ts, -1, -1))

    # releases in a cycle go before an acceptance in it
    changes.sort(key=lambda item: (item[0], item[1] + item[2] > 0))
    queued = outstanding = 0
    for ts, queue_change, outstanding_change in changes:
        queued += queue_change
        outstanding += outstanding_change
        if outstanding + 1 > OUTSTANDING_LIMIT or queued > DESCRIPTOR_QUEUE:
            raise RuntimeError("descriptor link would stall at timestamp %d" % ts)
