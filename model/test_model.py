#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import golmud_cfo_model as model  # noqa: E402
import burst_generator as generator  # noqa: E402

TURN = 1 << 16


def angle_error(result, x, y):
    exact = math.atan2(y, x) / (2 * math.pi) * TURN
    return abs((result - exact + TURN / 2) % TURN - TURN / 2)


# CORDIC
def test_cordic():
    assert model.CORDIC_TABLE[:4] == [8192, 4836, 2555, 1297]
    rng = np.random.default_rng(7)
    limit = 1 << 17
    worst = {8: 0.0, 16: 0.0}
    for x, y in rng.integers(-limit, limit, size=(2000, 2)):
        for rotations in worst:
            error = angle_error(model.cordic(int(x), int(y), rotations), x, y)
            worst[rotations] = max(worst[rotations], error)

    # residual angle after n rotations plus the table's rounding
    assert worst[8] <= math.atan(2.0 ** -7) / (2 * math.pi) * TURN + 4, worst
    assert worst[16] <= 8, worst
    assert model.cordic(-(1 << 17), 0, 16) in (0x7FFF, 0x8000, 0x8001)
    assert model.cordic(0, (1 << 17) - 1, 16) in range(0x3FFC, 0x4005)


def test_normalize():
    assert model.normalize18(131071, -131072) == (131071, -131072, 0)
    assert model.normalize18(131072, 0) == (65536, 0, 1)
    assert model.normalize18(-(1 << 30), 5) == (-(1 << 17), 0, 13)


# WORDS AND TABLES
def test_words():
    assert model.coarse_word(0x0100, 1) == 0x0100 << 4
    assert model.coarse_word(0xFFFF, 0) == 0xFFFFFF - 31
    assert model.fine_word(0x8000, 2) == 0xFF8000
    assert model.combined_word(0xFFFFFF, 2) == 1
    for phase in range(0, 1 << 24, 4099):
        cos, sin = model.table_lookup(np.array([phase]))
        angle = 2 * math.pi * (phase >> 14) / 1024
        assert abs(cos[0] - 255 * math.cos(angle)) <= 0.5 and abs(sin[0] - 255 * math.sin(angle)) <= 0.5


def test_nco():
    phase, word = model.nco([(2, "coarse", 100), (5, "combined", 300), (7, "coarse", 1)], 9)
    assert list(word) == [0, 0, 100, 100, 100, 300, 300, 1, 1]
    assert list(phase) == [0, 0, 0, 800, 1600, 2400, 4800, 0, 8]


# FORMATS
def test_formats():
    value = model.encode_descriptor(0xA5, 0x1234, 3, 12, 2, 4095, 0)
    assert model.decode_descriptor(value) == model.Descriptor(0xA5, 0x1234, 3, 12, 2, 4095, 0)
    assert not model.descriptor_fault(model.decode_descriptor(value))
    assert model.descriptor_fault(model.decode_descriptor(model.encode_descriptor(0, 0, 0, 13, 2, 1)))
    report = model.encode_report(7, 0, 0xABCDEF, 0x123456, 1, 19)
    assert model.decode_report(report) == {"onu": 7, "status": 0, "word": 0xABCDEF, "previous": 0x123456,
                                           "previous_ok": 1, "hypothesis": 3}
    signs = model.pilot_signs([0x00000001, 0x80000000 | 0x00000040])
    assert signs.shape == (16, 4) and signs[0].tolist() == [-1, 1, 1, 1] and signs[1].tolist() == [1, 1, 1, 1]
    assert signs[8].tolist() == [1, 1, 1, 1] and signs[9].tolist() == [1, 1, -1, 1] and signs[15].tolist() == [1, 1, 1, -1]
    assert model.pilot_sequence_words(list(range(256)), 15, 256)[16] == 0
    soft = np.arange(-64, 64).reshape(32, 4) % 63 - 31
    assert (model.unpack_symbols(model.pack_symbols(soft)) == soft).all()


# PAIRING
def test_pairing():
    descriptor = model.encode_descriptor(1, 100, 2, 0, 1, 1)
    events = [(90, 16 * 90, None), (101, 16 * 101, None)]
    actions, dropped = model.pair_events(events, [(10, descriptor)], 8, 200)
    assert [a[1] for a in actions] == ["drop", "pair"] and dropped == 1

    actions, _ = model.pair_events([(130, 16 * 130, None)], [(10, descriptor)], 8, 200)
    assert [(a[0], a[1]) for a in actions] == [(111, "retire"), (130, "drop")]

    overlapping = model.encode_descriptor(2, 103, 2, 0, 1, 1)
    actions, _ = model.pair_events([], [(10, descriptor), (11, overlapping)], 8, 200)
    assert [(a[0], a[1], a[2]) for a in actions] == [(11, "error", 1), (111, "retire", 0)]


# PILOT SEARCH
def test_quadrants():
    signs = np.array([[0, 0, 1, 0], [1, 1, 0, 1], [0, 0, 0, 0]])
    assert model.quadrants(signs).tolist() == [[0, 1], [2, 3], [0, 0]]
    symbols = np.array([[5, 5, -5, 5], [-5, -5, 5, -5], [0, -1, -1, 0]])
    assert model.quadrants(symbols < 0).tolist() == [[0, 1], [2, 3], [3, 1]]


def search_stream(rng, signs, start, length=120, quarter_turns=0):
    """Noise-free QPSK with the pilot signs from `start`, turned by quarter_turns a symbol."""
    symbols = 40 * (1 - 2 * rng.integers(0, 2, size=(length, 4)))
    symbols[start : start + 32] = 40 * signs[:32]
    turn = np.arange(length) * quarter_turns % 4
    for _ in range(3):
        rotate = turn > 0
        re, im = symbols[rotate, 0::2].copy(), symbols[rotate, 1::2].copy()
        symbols[rotate, 0::2], symbols[rotate, 1::2] = -im, re
        turn = np.where(rotate, turn - 1, turn)
    return symbols


def test_pilot_search():
    rng = np.random.default_rng(11)
    words = [int(word) for word in rng.integers(0, 1 << 32, size=4, dtype=np.uint64)]
    signs = model.pilot_signs(words)
    true_start = 50

    assert len(model.SEARCH_LAGS) == 20 and model.SEARCH_LAGS[0] == -8 and model.SEARCH_LAGS[-1] == 11

    # edges and middle of the span, also with a whole quarter turn a symbol
    for lag in (-8, -1, 0, 11):
        for quarter_turns in (0, 1):
            symbols = search_stream(rng, signs, true_start, quarter_turns=quarter_turns)
            found = model.pilot_search(symbols, true_start - lag, words)
            assert found.s_r == true_start and found.lag == lag, (lag, quarter_turns, found.lag)
            assert found.metrics[lag + 8] == 62 and max(found.metrics[:lag + 8] + found.metrics[lag + 9:]) < 62

    # one symbol past either edge cannot be reached
    for lag in (-9, 12):
        symbols = search_stream(rng, signs, true_start)
        found = model.pilot_search(symbols, true_start - lag, words)
        assert found.s_r != true_start and max(found.metrics) < 62, (lag, found.metrics)

    # a constant input ties every lag, and the lowest lag wins
    found = model.pilot_search(np.zeros((120, 4), dtype=np.int64), 60, words)
    assert len(set(found.metrics)) == 1 and found.s_r == 52


def test_capture_queue():
    assert model.CAPTURE_QUEUE == 4
    captures = [(10, 100), (20, 200), (30, 300), (40, 400)]
    assert model.capture_queue(captures, [(50, 100), (50, 200), (51, 300), (52, 400)]) == [True] * 4
    assert model.capture_queue([(10, 100)], [(10, 100)]) == [True]

    # a match behind the head takes the older captures with it
    assert model.capture_queue(captures, [(50, 300), (51, 100), (52, 400)]) == [True, False, True]

    # no match leaves the queue as it was
    assert model.capture_queue(captures, [(15, 150), (25, 100), (45, 200)]) == [False, True, True]

    # a capture into a full queue drops the oldest
    captures.append((45, 500))
    assert model.capture_queue(captures, [(50, 100), (51, 200), (52, 500)]) == [False, True, True]
    assert model.capture_queue(captures, [(44, 100), (50, 500)]) == [True, True]


def test_capture_beats():
    event = model.PlateauEvent(800, 794, 0, 0, 700)
    assert model.capture_beats([event], "early") == [(794 + 11 + 31) // 8 + 1]
    assert model.capture_beats([event._replace(s_w=700)], "late") == [800 // 8 + 16]

    # one event per clk_h cycle
    try:
        model.capture_beats([event, event._replace(n_e=815)], "nominal")
    except RuntimeError:
        pass
    else:
        raise AssertionError("two events in one clk_h cycle were taken")


# WHOLE BURSTS
def test_clean_bursts():
    rng = np.random.default_rng(3)
    memory = generator.random_pilot_memory(rng)
    for offset_mhz, pilots_code in [(-330, 0), (-120, 1), (0, 2), (75, 0), (290, 1)]:
        pilots = 128 << pilots_code
        stream = generator.Stream(rng)
        stream.add_idle(93)
        info = stream.add_burst(memory, repeats=4, pilots=pilots, slot=5, length=2,
                                offset_hz=offset_mhz * 1e6, snr_db=80.0)
        stream.add_idle(1700)
        valid, data = stream.beats()
        descriptor = model.encode_descriptor(9, info.pilot_start // 16, 2, 5, pilots_code, 2)
        result = model.run_stream(valid, data, [(0, descriptor)], memory, model.Config())
        burst = result.bursts[0]
        assert burst.s_r == info.pilot_start and burst.xcorr.start == info.pilot_start
        assert abs(model.word_to_hz(burst.combined) - offset_mhz * 1e6) < 0.5e6, (offset_mhz, pilots)
        assert len(result.fec_words) == 2 and result.fec_words[0][1:] == (1, 0, 9)
        report = model.decode_report(result.reports[0])
        assert report["status"] == model.STATUS_DONE and report["word"] == burst.combined

        # payload comes back as the sent symbols turned by one constant phase
        soft = np.concatenate([model.unpack_symbols(word) for word, _, _, _ in result.fec_words])
        for polarization in range(2):
            received = soft[:, 2 * polarization] + 1j * soft[:, 2 * polarization + 1]
            turned = received * np.conj(info.payload[polarization])
            residual = np.angle(turned * np.conj(turned.sum()))
            assert np.abs(residual).max() < 0.3, (offset_mhz, np.abs(residual).max())


def test_missed_search():
    """False plateau events after a burst push its capture out before the search at the late latency."""
    rng = np.random.default_rng(5)
    memory = generator.random_pilot_memory(rng)
    stream = generator.Stream(rng)
    stream.add_idle(91)
    first = stream.add_burst(memory, repeats=4, pilots=128, slot=2, length=1, offset_hz=60e6, snr_db=80.0)
    stream.add_idle(2000)
    second = stream.add_burst(memory, repeats=4, pilots=128, slot=2, length=2, offset_hz=-90e6, snr_db=80.0)
    for _ in range(4):
        pattern = [generator.qpsk(rng, 16), generator.qpsk(rng, 16)]
        stream.add(np.tile(pattern[0], 4), np.tile(pattern[1], 4))
        stream.add(generator.qpsk(rng, 16), generator.qpsk(rng, 16))
    stream.add_idle(2400)
    valid, data = stream.beats()
    descriptors = [(0, model.encode_descriptor(9, first.pilot_start // 16, 2, 2, 0, 1)),
                   (first.pilot_start // 16 + 8, model.encode_descriptor(9, second.pilot_start // 16, 2, 2, 0, 2))]

    nominal = model.run_stream(valid, data, descriptors, memory, model.Config())
    late = model.run_stream(valid, data, descriptors, memory, model.Config(), latency="late")
    assert len(late.events) == 6 and late.dropped_plateaus == 4
    assert [burst.missed for burst in nominal.bursts] == [False, False] and nominal.dsp_status == 0
    assert [burst.missed for burst in late.bursts] == [False, True]
    assert late.dsp_status == 1 << model.SEARCH_MISSED_BIT

    # the missed burst keeps s_w, reports aborted with the previous word, and leaves the table alone
    missed = late.bursts[1]
    assert missed.search is None and missed.s_r == missed.event.s_w and missed.combined is None
    reports = [model.decode_report(value) for value in late.reports]
    word = late.bursts[0].combined
    assert reports[0]["status"] == model.STATUS_DONE and reports[0]["word"] == word
    assert reports[1] == {"onu": 9, "status": model.STATUS_ABORTED, "word": 0, "previous": word,
                          "previous_ok": 1, "hypothesis": 0}
    assert late.onu_table == {9: word}

    # its payload still leaves, derotated by the coarse word alone
    assert len(late.fec_words) == 3 and [word[1:] for word in late.fec_words[1:]] == [(1, 0, 9), (0, 1, 9)]
    assert late.fec_words[0] == nominal.fec_words[0] and late.fec_words[1:] != nominal.fec_words[1:]


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
    print("all %d tests pass" % len(tests))
