#!/usr/bin/env python3
import argparse
import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import golmud_cfo_model as model  # noqa: E402
import burst_generator as generator  # noqa: E402

MHZ = 1e6
CONFIG_FIELDS = [
    "dsp_config", "delay", "h_config", "hypotheses", "input_lines", "descriptors", "fec_words",
    "reports", "plateau_count", "dropped_plateaus", "pilot_slots", "payload_symbols", "first_beat_line",
    "payload_lines",
]


# SCENARIO HELPERS
class Case:
    def __init__(self, name, seed, config, idle_snr_db=20.0):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.config = config
        self.stream = generator.Stream(self.rng, idle_snr_db=idle_snr_db)
        self.pilot_memory = generator.random_pilot_memory(self.rng)
        self.descriptors = []
        self.notes = []
        self.last_offer = -1
        self.onu_history = []
        self.expected_pairs = 0
        self.bounded_loads = 0
        self.sent = {}
        self.expected_misses = set()

    def pick_onu(self, candidates, info):
        """An ONU whose table entry is not written close to this burst's pairing.

        A read and a write of one entry a few cycles apart would make the
        report's previous word depend on latencies the RTL may choose."""
        take = info.pilot_start / 16.0
        done = (info.pilot_start + info.pilots + self.config.delay) / 16.0 + 12
        clear = [onu for onu in candidates
                 if all(abs(take - written) > 32 for other, written in self.onu_history if other == onu)]
        onu = int(self.rng.choice(clear))
        self.onu_history.append((onu, done))
        return onu

    def offer(self, info, onu, lead, tolerance=2, pilots_code=None, paired=True):
        """Descriptor for a burst that starts its pilots at info.pilot_start."""
        start = info.pilot_start // 16
        code = {128: 0, 256: 1, 512: 2}[info.pilots] if pilots_code is None else pilots_code
        value = model.encode_descriptor(onu, start, tolerance, info.slot, code, info.length)
        offer = max(self.last_offer + 1, start - tolerance - lead, 0)
        if paired:
            self.sent[len(self.descriptors)] = info
        self.descriptors.append((offer, value))
        self.last_offer = offer
        self.expected_pairs += int(paired)

    def burst(self, **settings):
        return self.stream.add_burst(self.pilot_memory, lag=self.config.lag, **settings)

    def drain(self, zeros=False):
        """Idle until every word and report has left, then to a whole clk_q cycle."""
        self.stream.add_idle(self.config.delay + 1536, zeros)
        self.stream.align(32, zeros)


def random_slot(rng, pilots):
    return int(rng.integers(0, {128: 16, 256: 15, 512: 13}[pilots]))


def workload(name, hypotheses):
    """Back-to-back bursts at full input rate with random pilot offsets."""
    case = Case(name, 1001, model.Config(hypotheses=hypotheses))
    rng = case.rng
    onus = [int(v) for v in rng.choice(256, size=6, replace=False)]
    case.stream.add_idle(61)
    for _ in range(24):
        pilots = int(rng.choice([128, 256]))
        info = case.burst(repeats=int(rng.integers(3, 7)), pilots=pilots, slot=random_slot(rng, pilots),
                          length=int(rng.integers(1, 9)), offset_hz=rng.uniform(-300, 300) * MHZ,
                          snr_db=20.0, modulation=str(rng.choice(["qpsk", "qam16"])))
        case.offer(info, case.pick_onu(onus, info), lead=40)
        case.stream.add_idle(int(rng.integers(0, 16)))
    case.drain()
    return case


def r2():
    """Shortest bursts at the largest delay, alternating between two offsets far apart."""
    case = Case("r2", 1002, model.Config(delay_words=256))
    case.stream.add_idle(37)
    for index in range(24):
        onu = 0x10 + index % 16
        offset = 200.0 if index % 2 == 0 else -200.0
        info = case.burst(repeats=3, pilots=128, slot=3, length=1, offset_hz=offset * MHZ, snr_db=20.0)
        case.offer(info, onu, lead=8)
    case.drain()
    return case


def r8():
    """Shortest preamble at L = 8, bursts back to back."""
    # With the searched position the bound acts only from 18 hypotheses on a preamble that still gives
    # a plateau, so this case runs at 20.
    case = Case("r8", 1003, model.Config(lag_code=0, hypotheses=20))
    rng = case.rng

    # every burst is a whole number of beats long, so each payload ends in lane 0 and the next preamble starts in lane 1
    case.stream.add_idle(41)
    for _ in range(16):
        info = case.burst(repeats=6, pilots=128, slot=random_slot(rng, 128), length=int(rng.integers(1, 3)),
                          offset_hz=rng.uniform(-500, 500) * MHZ, snr_db=20.0)
        case.offer(info, int(rng.integers(0, 256)), lead=16)

    # A 32-symbol preamble, under the minimum of 45, puts the effect beat in the previous payload's last beat.
    # Its last three symbols are out of the repetition, so the search starts from an early s_w.
    info = case.burst(repeats=4, pilots=128, slot=1, length=2, offset_hz=120 * MHZ, snr_db=20.0, broken_tail=3)
    case.offer(info, 0x80, lead=16)
    case.bounded_loads = 1
    case.notes.append("last burst has a short preamble, so its coarse word waits for the previous payload")
    case.drain()
    return case


def r4():
    """Missing burst, false plateau, burst without descriptor and a bad descriptor."""
    case = Case("r4", 1004, model.Config())
    rng = case.rng
    stream = case.stream
    stream.add_idle(99)

    def normal(onu, offset):
        info = case.burst(repeats=4, pilots=256, slot=2, length=2, offset_hz=offset * MHZ, snr_db=20.0)
        case.offer(info, onu, lead=16)
        stream.add_idle(53)

    normal(0x31, 120.0)

    # missing burst over zero beats with i_eq_valid low
    stream.align(8)
    missing = generator.BurstInfo(0, stream.length + 128, 0, 0, 0.0, 0.0, 0.0, 256, 2, 2, 16, 4)
    case.offer(missing, 0x32, lead=16, paired=False)
    stream.add_idle(1024, zeros=True)
    case.notes.append("descriptor for ONU 0x32 has no burst")

    normal(0x33, -80.0)

    # false plateau: a periodic fragment with no pilots, far from any window
    pattern = [generator.qpsk(rng, 16), generator.qpsk(rng, 16)]
    stream.add(np.tile(pattern[0], 6), np.tile(pattern[1], 6))
    stream.add_idle(600)
    case.notes.append("periodic fragment of 96 symbols in an idle gap")

    # burst with no descriptor
    case.burst(repeats=4, pilots=256, slot=2, length=2, offset_hz=30 * MHZ, snr_db=20.0)
    stream.add_idle(700)
    case.notes.append("burst with no descriptor")

    # bad descriptor, answered at once
    bad = generator.BurstInfo(0, stream.length - 160, 0, 0, 0.0, 0.0, 0.0, 256, 2, 2, 16, 4)
    case.offer(bad, 0x34, lead=16, pilots_code=3, paired=False)
    case.notes.append("descriptor for ONU 0x34 has pilots code 3")

    normal(0x35, 250.0)
    normal(0x31, -40.0)
    case.drain(zeros=True)
    return case


def xy_opposite():
    """X and Y arrive 180 degrees apart."""
    case = Case("xy_opposite", 1005, model.Config())
    rng = case.rng
    case.stream.add_idle(29)
    for _ in range(8):
        phase = rng.uniform(0, 2 * np.pi)
        info = case.burst(repeats=4, pilots=256, slot=random_slot(rng, 256), length=int(rng.integers(1, 5)),
                          offset_hz=rng.uniform(-300, 300) * MHZ, snr_db=20.0, phase_x=phase, phase_y=phase + np.pi)
        case.offer(info, int(rng.integers(0, 256)), lead=24)
        case.stream.add_idle(int(rng.integers(0, 40)))
    case.drain()
    return case


def fixed_pilots(name, seed, pilots, count):
    case = Case(name, seed, model.Config())
    rng = case.rng
    case.stream.add_idle(11)
    for _ in range(count):
        info = case.burst(repeats=int(rng.integers(3, 6)), pilots=pilots, slot=random_slot(rng, pilots),
                          length=int(rng.integers(1, 5)), offset_hz=rng.uniform(-300, 300) * MHZ, snr_db=20.0)
        case.offer(info, int(rng.integers(0, 256)), lead=24)
        case.stream.add_idle(int(rng.integers(0, 24)))
    case.drain()
    return case


def lag32():
    """Bursts at L = 32, the only case whose lag is longer than two beats."""
    case = Case("lag32", 1008, model.Config(lag_code=2))
    rng = case.rng
    case.stream.add_idle(23)
    for _ in range(10):
        pilots = int(rng.choice([128, 256]))
        info = case.burst(repeats=int(rng.integers(2, 5)), pilots=pilots, slot=random_slot(rng, pilots),
                          length=int(rng.integers(1, 4)), offset_hz=rng.uniform(-160, 160) * MHZ, snr_db=20.0)
        case.offer(info, int(rng.integers(0, 256)), lead=24)
        case.stream.add_idle(int(rng.integers(0, 24)))
    case.drain()
    return case


def long_plateau():
    """Preambles near full scale and long enough that the coarse vector needs a shift of 5."""
    # With this seed two of the coarse angles change when the vector is shifted one bit further.
    case = Case("long_plateau", 1054, model.Config())
    rng = case.rng
    case.stream.add_idle(13)
    for index in range(5):
        info = case.burst(repeats=int(rng.integers(1100, 1250)), pilots=128, slot=random_slot(rng, 128), length=2,
                          offset_hz=rng.uniform(5, 60) * MHZ, snr_db=20.0, preamble_level=120.0)
        case.offer(info, 0x40 + index, lead=24)
        case.stream.add_idle(int(rng.integers(0, 24)))
    case.drain()
    return case


def placement(case, info):
    """s_w minus the true pilot start of the burst just added, and whether the bank around s_r holds the
    true start; (None, False) without a plateau near it."""
    trial = copy.deepcopy(case.stream)
    valid, data = trial.beats()
    symbols = model.zero_invalid(valid, data)
    events, _ = model.autocorr(symbols, 16, 5, 64)
    near = [event.s_w for event in events if abs(event.s_w - info.pilot_start) < 32]
    if not near:
        return None, False
    words = model.pilot_sequence_words(case.pilot_memory, info.slot, info.pilots)
    earliest = model.earliest_start(model.pilot_search(symbols, near[0], words).s_r, case.config.hypotheses)
    return near[0] - info.pilot_start, earliest <= info.pilot_start < earliest + case.config.hypotheses


LATE_LEVEL = 80.0
EARLY_TAIL = 8


def search_edges():
    """Plateau estimates at both edges of the pilot search span and just outside it."""
    case = Case("search_edges", 1012, model.Config())
    stream = case.stream
    stream.add_idle(37)

    # A louder preamble ends the plateau late and a broken tail ends it early.
    # Past the span a draw is kept only when the bank around s_r misses too.
    targets = [
        (8, dict(preamble_level=LATE_LEVEL), "s_w 8 late, pilots found at the lowest lag (-8)"),
        (-11, dict(broken_tail=EARLY_TAIL), "s_w 11 early, pilots found at the highest lag (+11)"),
        (9, dict(preamble_level=LATE_LEVEL), "s_w 9 late, one past the span, so s_r and the bank miss the pilots"),
        (-12, dict(broken_tail=EARLY_TAIL), "s_w 12 early, one past the span, so s_r and the bank miss the pilots"),
    ]
    case.expected_misses = {2, 3}
    for index, (target, settings, note) in enumerate(targets):
        wanted = (target, index not in case.expected_misses)
        for attempt in range(1000):
            parts, bursts = len(stream.x), len(stream.bursts)
            stream.rng = np.random.default_rng([1012, index, attempt])
            info = case.burst(repeats=4, pilots=256, slot=index + 2, length=2,
                              offset_hz=stream.rng.uniform(-300, 300) * MHZ, snr_db=20.0, **settings)
            stream.add_idle(int(stream.rng.integers(0, 24)))
            if placement(case, info) == wanted:
                break
            del stream.x[parts:], stream.y[parts:], stream.silent[parts:], stream.bursts[bursts:]
        else:
            raise RuntimeError("search_edges: no draw gives an s_w error of %d" % target)
        case.offer(info, 0x60 + index, lead=24)
        case.notes.append("burst %d, seed (1012, %d, %d): %s" % (index, index, attempt, note))
    stream.rng = case.rng
    case.drain()
    return case


SCENARIOS = {
    "workload": lambda: workload("workload", 4),
    "r2": r2,
    "r8": r8,
    "r4": r4,
    "xy_opposite": xy_opposite,
    "np128": lambda: fixed_pilots("np128", 1006, 128, 12),
    "np512": lambda: fixed_pilots("np512", 1007, 512, 8),
    "hyp16": lambda: workload("hyp16", 16),
    "hyp20": lambda: workload("hyp20", 20),
    "lag32": lag32,
    "long_plateau": long_plateau,
    "search_edges": search_edges,
}


# WRITING
HEADER = "// Generated by model/gen_cases.py, do not edit.\n"


def hex_lines(values, digits):
    return HEADER + "".join("%0*x\n" % (digits, value) for value in values)


def input_lines(valid, data):
    """Line 0 carries the strobe, line 1 + T holds beat T: {6'b0, sync, valid, data[255:0]}."""
    raw = data.astype(np.uint8).reshape(len(valid), 32)
    lines = [1 << 257]
    for flag, beat in zip(valid, raw):
        lines.append(int(flag) << 256 | int.from_bytes(beat.tobytes(), "little"))
    return lines


def run_checked(case, valid, data):
    """Nominal result, refused if early or late latencies would change any output."""
    results = {}
    for latency in ("early", "nominal", "late"):
        results[latency] = model.run_stream(valid, data, case.descriptors, case.pilot_memory, case.config, latency)
    nominal = results["nominal"]
    pairs = sum(1 for action in nominal.actions if action[1] == "pair")
    if pairs != case.expected_pairs:
        raise RuntimeError("%s: %d bursts paired, %d expected" % (case.name, pairs, case.expected_pairs))
    hypotheses = case.config.hypotheses
    bounded = sum(1 for burst in nominal.bursts if burst.e_c != model.coarse_effect_beat(burst.s_r, hypotheses))
    if bounded != case.bounded_loads:
        raise RuntimeError("%s: %d coarse loads held by the previous payload, %d expected"
                           % (case.name, bounded, case.bounded_loads))
    for latency in ("early", "late"):
        other = results[latency]
        if other.fec_words != nominal.fec_words or other.reports != nominal.reports:
            raise RuntimeError("%s: outputs depend on latency (%s)" % (case.name, latency))
    misses = {burst.descriptor_index for burst in nominal.bursts
              if burst.xcorr.start != case.sent[burst.descriptor_index].pilot_start}
    if misses != case.expected_misses:
        raise RuntimeError("%s: pilots missed in bursts %s, expected in %s"
                           % (case.name, sorted(misses), sorted(case.expected_misses)))
    if nominal.dsp_status:
        raise RuntimeError("%s: dsp_status 0x%x, no case expects a missed search" % (case.name, nominal.dsp_status))
    return nominal


def payload_match(result, burst, sent_x, sent_y):
    """Smaller of the two polarizations' normalized correlations of the forwarded payload with the sent one."""
    first = sum(other.length for other in result.bursts[: result.bursts.index(burst)])
    soft = np.concatenate([model.unpack_symbols(word) for word, _, _, _ in result.fec_words[first : first + burst.length]])
    match = []
    for polarization, sent in enumerate((sent_x, sent_y)):
        received = soft[:, 2 * polarization] + 1j * soft[:, 2 * polarization + 1]
        energy = np.sqrt(np.sum(np.abs(received) ** 2) * np.sum(np.abs(sent) ** 2))
        match.append(np.abs(np.sum(received * np.conj(sent))) / energy if energy else 0.0)
    return min(match)


def payload_lines(case, result):
    """Sent payload of every forwarded burst, one line per FEC word in output order.

    Lane j of a line holds X I, X Q, Y I and Y Q as 4-bit levels from bit 16j,
    and bit 512 marks a burst whose pilots the case puts out of the search's reach."""
    lines = []
    for burst in result.bursts:
        info = case.sent[burst.descriptor_index]
        x_re, x_im = generator.levels(info.payload[0], info.modulation)
        y_re, y_im = generator.levels(info.payload[1], info.modulation)
        components = np.stack([x_re, x_im, y_re, y_im], axis=1).reshape(-1)
        out_of_reach = int(burst.descriptor_index in case.expected_misses)
        if (payload_match(result, burst, x_re + 1j * x_im, y_re + 1j * y_im) < 0.9) != bool(out_of_reach):
            raise RuntimeError("%s: forwarded payload of burst %d against the sent symbols does not agree with "
                               "its pilots being %s" % (case.name, burst.descriptor_index,
                                                        "out of reach" if out_of_reach else "found"))
        for word in range(burst.length):
            line = out_of_reach << 512
            for position, level in enumerate(components[128 * word : 128 * word + 128]):
                line |= (int(level) & 0xF) << (4 * position)
            lines.append(line)
    return lines


def megahertz(word):
    return "-" if word is None else "%.2f" % (model.word_to_hz(word) / MHZ)


def summary(case, result):
    lines = [HEADER.strip(), "burst  onu  pilots  true_start  s_w  s_r  h*  chosen_start  u  e_c  e_f  offset_MHz  "
                             "coarse_MHz  combined_MHz"]
    by_first = {info.pilot_start: info for info in case.stream.bursts}
    for burst in result.bursts:
        true = min(by_first, key=lambda start: abs(start - burst.event.s_w))
        info = by_first[true]
        lines.append("%5d  %3d  %6d  %10d  %d  %d  %d  %d  %d  %d  %s  %.1f  %s  %s" % (
            burst.descriptor_index, burst.onu, info.pilots, true, burst.event.s_w, burst.s_r, burst.xcorr.chosen,
            burst.xcorr.start, burst.xcorr.u, burst.e_c, "-" if burst.e_f is None else burst.e_f,
            info.offset_hz / MHZ, megahertz(burst.coarse), megahertz(burst.combined)))
    for note in case.notes:
        lines.append("note: " + note)
    return "\n".join(lines) + "\n"


def write_case(case, folder):
    valid, data = case.stream.beats()
    result = run_checked(case, valid, data)
    config = case.config
    slots = 0
    for _, value in case.descriptors:
        descriptor = model.decode_descriptor(value)
        if not model.descriptor_fault(descriptor):
            for word in range(model.PILOTS[descriptor.pilots_code] // 8):
                slots |= 1 << (model.pilot_word_address(descriptor.slot, word) // 16)
    lines = input_lines(valid, data)
    payload = payload_lines(case, result)
    values = [
        config.dsp_config_register(), config.delay_register(), config.h_config_register(), config.hypotheses,
        len(lines), len(case.descriptors), len(result.fec_words), len(result.reports), result.plateau_count,
        result.dropped_plateaus, slots, result.payload_symbols, 1, len(payload),
    ]
    fec = [onu << 776 | eob << 769 | sob << 768 | word for word, sob, eob, onu in result.fec_words]
    descriptors = [(offer & 0xFFFFFFFF) << 64 | value for offer, value in case.descriptors]
    files = {
        "input": hex_lines(lines, 66),
        "pilots": hex_lines(case.pilot_memory, 8),
        "descriptors": hex_lines(descriptors, 24),
        "fec": hex_lines(fec, 196),
        "reports": hex_lines(result.reports, 16),
        "config": hex_lines(values, 8),
        "payload": hex_lines(payload, 129),
    }
    for kind, text in files.items():
        with open(os.path.join(folder, "%s_%s.hex" % (case.name, kind)), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "%s_summary.txt" % case.name), "w") as handle:
        handle.write(summary(case, result))
    return values


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases in tests/cases from fixed seeds")
    parser.add_argument("--out", default=os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                         "..", "tests", "cases")))
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        values = write_case(SCENARIOS[name](), arguments.out)
        counts = dict(zip(CONFIG_FIELDS, values))
        print("%-12s lines %5d  descriptors %3d  fec words %4d  reports %3d  plateaus %3d  dropped %d" % (
            name, counts["input_lines"], counts["descriptors"], counts["fec_words"], counts["reports"],
            counts["plateau_count"], counts["dropped_plateaus"]))


if __name__ == "__main__":
    main()
