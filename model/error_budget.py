#!/usr/bin/env python3
import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import golmud_cfo_model as model  # noqa: E402
import burst_generator as generator  # noqa: E402

MHZ = 1e6
TOLERANCE = 2
SNRS = [6, 8, 10, 12, 14, 16, 20, 60]
OUTLIER_MHZ = 5.0
OFFSETS_MHZ = [-350, -250, -150, -50, 50, 150, 250, 350]
SLOT = 1
SEARCH_LAGS = model.SEARCH_LAGS
SWEEP_SNRS = [snr for snr in SNRS if snr <= 20]


# ONE BURST
# Each evaluation is (name, HYPOTHESES, search, full-sum decision too).
BEFORE = ("bank16", 16, False, False)
BANK4 = ("bank4", 4, False, False)
AFTER = ("search4", 4, True, True)
SWEEP_HYPOTHESES = list(range(4, 21))
SWEEP = tuple(("search%d" % h, h, True, False) for h in SWEEP_HYPOTHESES if h != 4)


def trial(arguments):
    """Acquire one burst with the block's arithmetic; returns a dict of results."""
    seed, snr_db, offset_mhz, pilots, repeats, threshold, evaluations = arguments
    rng = np.random.default_rng(seed)
    config = model.Config(threshold=threshold)
    memory = generator.random_pilot_memory(rng)
    stream = generator.Stream(rng, idle_snr_db=snr_db)
    stream.add_idle(int(rng.integers(64, 80)))
    info = stream.add_burst(memory, lag=config.lag, repeats=repeats, pilots=pilots, slot=SLOT, length=1,
                            offset_hz=offset_mhz * MHZ, snr_db=snr_db)
    stream.add_idle(64)
    valid, data = stream.beats()
    symbols = model.zero_invalid(valid, data)

    # pairing as the estimator does it: first event inside the window
    events, _ = model.autocorr(symbols, config.lag, config.threshold, config.min_power)
    start = info.pilot_start // 16
    paired = [event for event in events if abs(event.s_w // 16 - start) <= TOLERANCE]
    result = {"snr": snr_db, "offset": offset_mhz, "pilots": pilots, "repeats": repeats, "threshold": threshold,
              "detected": bool(paired)}
    if not paired:
        return result
    event = paired[0]
    coarse, _ = model.coarse_estimate(event.a_re, event.a_im, config.lag_code)
    result["start_error"] = event.s_w - info.pilot_start
    result["coarse_error"] = model.word_to_hz(coarse) / MHZ - offset_mhz

    # pilot search
    words = model.pilot_sequence_words(memory, SLOT, pilots)
    s_r = model.pilot_search(symbols, event.s_w, words).s_r
    result["search_error"] = s_r - info.pilot_start

    # read side with the coarse word only
    pilots_code = {128: 0, 256: 1, 512: 2}[pilots]
    for name, hypotheses, search, full_too in evaluations:
        position = s_r if search else event.s_w
        e_c = model.coarse_effect_beat(position, hypotheses)
        _, samples7, _ = model.derotate(symbols, [(e_c, "coarse", coarse)])
        for suffix, full in (("", False), ("_full", True))[: 1 + full_too]:
            found = model.xcorr(samples7, position, pilots, words, hypotheses, 8 * e_c, full_decision=full)
            fine, _ = model.fine_estimate(found.fv_re, found.fv_im, pilots_code)
            combined = model.combined_word(coarse, fine)
            result[name + suffix + "_hit"] = found.start == info.pilot_start
            result[name + suffix + "_error"] = model.word_to_hz(combined) / MHZ - offset_mhz
    return result


# TABLES
def rms(values):
    return float(np.sqrt(np.mean(np.square(values)))) if len(values) else float("nan")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def select(results, **keys):
    return [r for r in results if all(r[k] == v for k, v in keys.items())]


def detected(results, **keys):
    return [r for r in select(results, repeats=3, threshold=5, **keys) if r["detected"]]


def coarse_table(results, pilots):
    rows = []
    for snr in SNRS:
        chosen = select(results, snr=snr, pilots=pilots, repeats=3, threshold=5)
        found = [r for r in chosen if r["detected"]]
        errors = np.abs([r["coarse_error"] for r in found])
        starts = np.array([r["start_error"] for r in found])
        inside = errors[errors < 100]
        rows.append([snr, len(chosen), "%.4f" % (len(found) / len(chosen)), "%.1f" % rms(starts),
                     int(np.abs(starts).max()), "%.1f" % rms(inside), "%.1f" % np.percentile(inside, 99),
                     "%.1f" % inside.max()] + [int((errors > limit).sum()) for limit in (23.05, 46.1, 92.2, 369)])
    return table(["SNR dB", "bursts", "detected", "s_w RMS", "s_w max", "RMS MHz", "99% MHz", "max MHz",
                  "> 23", "> 46", "> 92", "> 369"], rows)


def offset_table(results, snrs):
    rows = []
    for offset in OFFSETS_MHZ:
        row = [offset]
        for snr in snrs:
            errors = np.array([r["coarse_error"] for r in detected(results, snr=snr, offset=offset, pilots=256)])
            inside = errors[np.abs(errors) < 100]
            row += ["%+.1f" % np.mean(inside), "%.1f" % rms(inside), len(errors) - len(inside)]
        rows.append(row)
    header = ["offset MHz"]
    for snr in snrs:
        header += ["mean at %d dB" % snr, "RMS at %d dB" % snr, "> 100 at %d dB" % snr]
    return table(header, rows)


def preamble_table(results):
    rows = []
    for repeats in (3, 4, 6, 8):
        row = [16 * repeats]
        for snr in (10, 20):
            found = [r for r in select(results, snr=snr, pilots=256, repeats=repeats, threshold=5) if r["detected"]]
            errors = np.abs([r["coarse_error"] for r in found])
            row += ["%.1f" % rms(errors[errors < 100]), "%.1f" % errors[errors < 100].max(), int((errors > 23.05).sum())]
        rows.append(row)
    return table(["preamble", "RMS at 10 dB", "max at 10 dB", "> 23 at 10 dB", "RMS at 20 dB", "max at 20 dB",
                  "> 23 at 20 dB"], rows)


def threshold_table(results):
    rows = []
    for threshold in range(1, 8):
        for snr in (10, 20):
            chosen = select(results, snr=snr, pilots=256, repeats=3, threshold=threshold)
            found = [r for r in chosen if r["detected"]]
            starts = np.array([r["start_error"] for r in found])
            rows.append([threshold, snr, len(chosen), "%.3f" % (len(found) / len(chosen)), "%+.2f" % starts.mean(),
                         int(starts.min()), int(starts.max()), "%.3f" % np.mean([r["bank16_hit"] for r in found]),
                         "%.3f" % np.mean([r["search4_hit"] for r in found])])
    return table(["T", "SNR dB", "bursts", "detected", "s_w mean", "s_w min", "s_w max", "hit 16 no search",
                  "hit 4 search"], rows)


def split(errors):
    errors = np.abs(errors)
    return errors[errors <= OUTLIER_MHZ], int((errors > OUTLIER_MHZ).sum())


def hit_rate(found, name):
    return "%.3f" % np.mean([r[name + "_hit"] for r in found])


def before_after_table(results):
    rows = []
    for pilots in (128, 256, 512):
        for snr in SNRS:
            found = detected(results, snr=snr, pilots=pilots)
            _, before_outliers = split([r["bank16_error"] for r in found])
            inside, outliers = split([r["search4_error"] for r in found])
            rows.append([pilots, snr, len(found), hit_rate(found, "bank16"), before_outliers, hit_rate(found, "bank4"),
                         hit_rate(found, "search4"), outliers, "%.2f" % rms(inside), "%.2f" % np.percentile(inside, 99),
                         "%.2f" % inside.max()])
    return table(["Np", "SNR dB", "bursts", "hit 16", "outliers 16", "hit 4", "hit 4 search", "outliers 4 search",
                  "RMS MHz", "99% MHz", "max MHz"], rows)


def search_table(results):
    rows = []
    for pilots in (128, 256, 512):
        for snr in SNRS:
            found = detected(results, snr=snr, pilots=pilots)
            errors = np.array([r["search_error"] for r in found])
            starts = np.array([r["start_error"] for r in found])
            reachable = (starts >= -SEARCH_LAGS[-1]) & (starts <= -SEARCH_LAGS[0])
            rows.append([pilots, snr, len(found), "%.4f" % np.mean(errors == 0), int(errors.min()), int(errors.max()),
                         int(starts.min()), int(starts.max()), int((~reachable).sum()),
                         int(((errors != 0) & reachable).sum())])
    return table(["Np", "SNR dB", "bursts", "s_r exact", "s_r min", "s_r max", "s_w min", "s_w max",
                  "s_w out of reach", "wrong in reach"], rows)


def decision_table(results):
    rows = []
    for pilots in (128, 256, 512):
        for snr in SNRS:
            found = detected(results, snr=snr, pilots=pilots)
            early, early_outliers = split([r["search4_error"] for r in found])
            full, full_outliers = split([r["search4_full_error"] for r in found])
            rows.append([pilots, snr, len(found), hit_rate(found, "search4"), hit_rate(found, "search4_full"),
                         sum(1 for r in found if r["search4_full_hit"] and not r["search4_hit"]),
                         sum(1 for r in found if r["search4_hit"] and not r["search4_full_hit"]),
                         early_outliers, full_outliers, "%.3f" % rms(early), "%.3f" % rms(full)])
    return table(["Np", "SNR dB", "bursts", "hit early", "hit full", "early only misses", "full only misses",
                  "outliers early", "outliers full", "RMS early MHz", "RMS full MHz"], rows)


def miss_table(results):
    """Missed pilot positions of the shipped design by cause, over every SNR."""
    rows = []
    for pilots in (128, 256, 512):
        chosen = select(results, pilots=pilots, repeats=3, threshold=5)
        found = [r for r in chosen if r["detected"]]
        missed = [r for r in found if not r["search4_hit"]]
        aliased = [r for r in missed if abs(r["coarse_error"]) > 369]
        rest = [r for r in missed if r not in aliased]
        unreachable = [r for r in rest if not -SEARCH_LAGS[-1] <= r["start_error"] <= -SEARCH_LAGS[0]]
        searched = [r for r in rest if r not in unreachable and not -1 <= r["search_error"] <= 2]
        rows.append([pilots, len(chosen), len(chosen) - len(found), len(missed), len(aliased), len(unreachable),
                     len(searched), len(rest) - len(unreachable) - len(searched)])
    return table(["Np", "bursts", "not detected", "missed", "coarse aliased", "s_w out of reach", "s_r off bank",
                  "other"], rows)


def hypotheses_table(results, pilots):
    rows = []
    names = [("16 no search", "bank16")] + [(h, "search%d" % h) for h in SWEEP_HYPOTHESES]
    for label, name in names:
        row = [label]
        for snr in SWEEP_SNRS:
            found = detected(results, snr=snr, pilots=pilots)
            _, outliers = split([r[name + "_error"] for r in found])
            row.append("%s / %d" % (hit_rate(found, name), outliers))
        rows.append(row)
    return table(["HYPOTHESES"] + ["%d dB" % snr for snr in SWEEP_SNRS], rows)


def against_bank16(results, hypotheses):
    """Points (Np, SNR) where the search at `hypotheses` hits less often or has more outliers than the bank of 16."""
    worse = []
    name = "search%d" % hypotheses
    for pilots in (128, 256, 512):
        for snr in SWEEP_SNRS:
            found = detected(results, snr=snr, pilots=pilots)
            hits = sum(r[name + "_hit"] for r in found) - sum(r["bank16_hit"] for r in found)
            _, outliers = split([r[name + "_error"] for r in found])
            _, before = split([r["bank16_error"] for r in found])
            if hits < 0 or outliers > before:
                worse.append((pilots, snr, hits, outliers - before))
    return worse


def comparison_table(results):
    rows = []
    for hypotheses in SWEEP_HYPOTHESES:
        worse = against_bank16(results, hypotheses)
        points = ", ".join("%d/%d (%+d hits, %+d outliers)" % point for point in worse)
        rows.append([hypotheses, len(worse), points or "none"])
    return table(["HYPOTHESES", "points worse", "Np/SNR dB (hits and outliers against the bank of 16)"], rows)


# PLAN
def plan(seed, trials):
    jobs = []
    for pilots, count in ((256, trials), (128, trials), (512, trials // 2)):
        for snr_index, snr in enumerate(SNRS):
            evaluations = (BEFORE, BANK4, AFTER) + (SWEEP if snr in SWEEP_SNRS else ())
            for offset_index, offset in enumerate(OFFSETS_MHZ):
                for number in range(count):
                    jobs.append(([seed, pilots, snr_index, offset_index, number], snr, offset, pilots, 3, 5,
                                 evaluations))
    for repeats in (4, 6, 8):
        for snr in (10, 20):
            for offset_index, offset in enumerate(OFFSETS_MHZ):
                for number in range(trials // 2):
                    jobs.append(([seed, 2000 + repeats, snr, offset_index, number], snr, offset, 256, repeats, 5, ()))
    hit_only = (BEFORE, AFTER[:3] + (False,))
    for threshold in (1, 2, 3, 4, 6, 7):
        for snr in (10, 20):
            for offset_index, offset in enumerate(OFFSETS_MHZ):
                for number in range(trials // 2):
                    jobs.append(([seed, 3000 + threshold, snr, offset_index, number], snr, offset, 256, 3, threshold,
                                 hit_only))
    return jobs


def main():
    parser = argparse.ArgumentParser(description="Frequency error, pilot position hit rate and decision loss of the model")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--trials", type=int, default=100, help="bursts per SNR and offset")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    jobs = plan(arguments.seed, arguments.trials)
    with Pool(arguments.processes) as pool:
        results = pool.map(trial, jobs, chunksize=64)

    print("Coarse error, L = 16, preamble of 48 symbols, Np = 256 behind it\n")
    print(coarse_table(results, 256))
    print("\nCoarse error against offset, Np = 256\n")
    print(offset_table(results, [6, 20]))
    print("\nCoarse timing against threshold, Np = 256\n")
    print(threshold_table(results))
    print("\nCoarse error against preamble length, Np = 256\n")
    print(preamble_table(results))
    print("\nPilot search, s_r and s_w errors in symbols\n")
    print(search_table(results))
    print("\nPilot position hit rate and combined word error, 16 hypotheses without search against 4 with it\n")
    print(before_after_table(results))
    print("\nEarly decision against a decision on the full sums, HYPOTHESES = 4 with search\n")
    print(decision_table(results))
    print("\nMissed pilot positions by cause, HYPOTHESES = 4 with search, all SNR values\n")
    print(miss_table(results))
    for pilots in (128, 256, 512):
        print("\nHit rate / outliers against HYPOTHESES with search, Np = %d\n" % pilots)
        print(hypotheses_table(results, pilots))
    print("\nPoints from 6 to 20 dB where the search does worse than 16 hypotheses without it\n")
    print(comparison_table(results))
    meeting = [h for h in SWEEP_HYPOTHESES if not against_bank16(results, h)]
    print("\nSmallest HYPOTHESES no worse than 16 without search at every point: %s"
          % (meeting[0] if meeting else "none"))
    print("\n%d bursts, seed %d" % (len(results), arguments.seed))


if __name__ == "__main__":
    main()
