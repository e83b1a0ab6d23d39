#!/usr/bin/env python3
"""Cancelled amplitude of peaks whose pulses overlap across clusters.

The review's patterns run through the stream model at the RTL's latencies
(RTL_TIMING) and every peak is printed against the threshold amplitude
A = 16 T. A peak that is a row of every cluster that reaches it must end
within the tolerance of A, max(1% of A, 48 sample units). A fixed peak, one
that is an outside pulse of a later cluster, may miss A by |e_P| plus the
tolerance, with e_P the change of every weight within 63 samples of it since
its own last solve, summed over the later clusters and worked out from the
model's trace (specification, Remaining error). Each case also names the
peaks that the timing budget leaves fixed, and any other set fails.

A miss beyond its limit, a fixed peak other than those named, a LATE or
DISCARD count, an outside weight read that differs from the one its pulse
plays, or an ambiguous decision makes the script exit with 1.
"""

import argparse
import math
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model  # noqa: E402
from cfr_numeric import delta, tap  # noqa: E402
from gen_cases import (PHASE_MODULUS, RATE_FULL_KHZ, RATE_HALF_KHZ, build_stim,  # noqa: E402
                       design_pulse, raised_cosine, schedule, setup_writes)

THRESHOLD = 1024
AMPLITUDE = 16 * THRESHOLD
PEAK_SIZE = 1.3
TOLERANCE = 1.0
TOLERANCE_UNITS = 48
OFFSET = 256


def chain_pulse():
    """Taps through p(20) = 0.5 p0 and p(44) = 0.2 p0, falling to 0 at 64."""
    peak = design_pulse()[0]
    knots = [(0, 1.0), (20, 0.5), (44, 0.2), (64, 0.0)]
    taps = []
    for k in range(64):
        for (k0, v0), (k1, v1) in zip(knots, knots[1:]):
            if k0 <= k <= k1:
                taps.append(int(round(peak * (v0 + (v1 - v0) * (k - k0) / (k1 - k0)))))
                break
    return taps


def remaining_error(trace, taps, antenna, number):
    """e_P of the peak at index number, in sample units, from the trace.

    The peak's own last solve is the cluster whose weight its pulse played.
    Every other pulse within 63 samples then plays a weight that may differ
    from the one that solve assumed: the weight it computed for a row, the
    weight it read for an outside pulse, and 0 for a pulse not booked then.
    Returns None when the peak was not played.
    """
    played = {(p["ant"], p["idx"]): p for p in trace["played"] if p["epoch"] == 0}
    own = played.get((antenna, number))
    if own is None or own["source"] is None:
        return None
    solve = next(c for c in trace["clusters"]
                 if c["ant"] == antenna and c["time"] == own["source"] and not c["replaced"])
    assumed = {}
    for (g, n, _, _, _), (_, w_re, w_im, _) in zip(solve["rows"], solve["weights"]):
        assumed[n] = (w_re, w_im)
    for _, n, w_re, w_im in solve["read"]:
        assumed[n] = (w_re, w_im)
    e_re = 0.0
    e_im = 0.0
    for (pulse_antenna, n), record in played.items():
        distance = abs(delta(n, number))
        if pulse_antenna != antenna or n == number or distance > 63:
            continue
        before = assumed.get(n, (0, 0))
        e_re += (record["weight"][0] - before[0]) * tap(taps, distance) / 2 ** 14
        e_im += (record["weight"][1] - before[1]) * tap(taps, distance) / 2 ** 14
    return math.hypot(e_re, e_im)


def fixed_peaks(trace, antenna):
    """Indices that are an outside pulse of a cluster that was solved."""
    return {n for c in trace["clusters"] if c["ant"] == antenna and not c["replaced"]
            for _, n in c["outside"]}


def run(taps, rate_khz, delay, peaks, cycles):
    """Peaks of 1.3 A on antenna 0 over a silent stream, at the RTL's latencies.

    Returns one row per peak (index, output in A, e_P in A) and the model's
    result.
    """
    slots, _ = schedule(cycles, [rate_khz, 0], [0, PHASE_MODULUS // 2])
    count = sum(1 for slot in slots if slot[1] == 0)
    values = [[(0, 0)] * count, []]
    size = int(round(PEAK_SIZE * AMPLITUDE))
    for number in peaks:
        values[0][number] = (size, 0)
    setup = setup_writes(taps, THRESHOLD, delay)
    result = cfr_model.simulate(setup, build_stim(cycles, slots, values),
                                timing=cfr_model.RTL_TIMING)
    rows = []
    for number in peaks:
        _, out_i, out_q = result["trace"]["outputs"][(0, 0, number)]
        error = remaining_error(result["trace"], taps, 0, number)
        rows.append((number, math.hypot(out_i, out_q) / AMPLITUDE,
                     None if error is None else error / AMPLITUDE))
    return rows, result


def cases():
    """(name, pulse, rate, DELAY, peak indices, fixed peaks, cycles).

    The review's indices are moved up by OFFSET so that no start sample lies
    before the first sample after reset. The fixed peaks follow from the
    horizon: a booked peak n is timely for the cluster of the window that
    starts at w when (w + 95 - n) samples take fewer than D - 323 cycles
    (L_LEAD, L_FORM and H = 259), so n > w - 71 at 245.76 Msps and D = 1,040,
    n > w - 15 at D = 800, and n > w - 236 at 491.52 Msps and D = 1,040.
    """
    rc40 = raised_cosine(40)
    rc112 = raised_cosine(112)
    chain = chain_pulse()
    r17 = [OFFSET + n for n in (20, 40, 100)]
    r17_apart = [OFFSET + n for n in (276, 296, 444)]
    r18 = [OFFSET + n for n in (8, 64)]
    r19 = [OFFSET + n for n in (20, 40, 84)]
    r26 = [97, 130, 160]
    return [
        ("R17, 491.52 Msps, D 1040", rc40, RATE_FULL_KHZ, 1040, r17 + r17_apart, [], 2600),
        ("R17, 245.76 Msps, D 1040", rc40, RATE_HALF_KHZ, 1040, r17 + r17_apart,
         [r17[0]], 4200),
        ("R17, project pulse, 491.52", design_pulse(), RATE_FULL_KHZ, 1040,
         [OFFSET + 30, OFFSET + 33, OFFSET + 94], [], 2000),
        ("R17, project pulse, 245.76", design_pulse(), RATE_HALF_KHZ, 1040,
         [OFFSET + 30, OFFSET + 33, OFFSET + 94], [], 3000),
        ("R18, 245.76 Msps, D 1040", rc112, RATE_HALF_KHZ, 1040, r18, [], 3000),
        ("R18, 245.76 Msps, D 800", rc112, RATE_HALF_KHZ, 800, r18, [r18[0]], 3000),
        ("R18, 491.52 Msps, D 1040", rc112, RATE_FULL_KHZ, 1040, r18, [], 2000),
        ("R18, project pulse, D 800", design_pulse(), RATE_HALF_KHZ, 800, r18, [r18[0]], 3000),
        ("R19, 491.52 Msps, D 1040", chain, RATE_FULL_KHZ, 1040, r19, [], 2000),
        ("R26, 245.76 Msps, D 800", rc112, RATE_HALF_KHZ, 800, r26, [97, 130], 2400),
    ]


def main():
    parser = argparse.ArgumentParser(
        description="Run the review's overlapping peak patterns through the stream model "
                    "at the RTL's latencies and print the cancelled amplitude of every "
                    "peak. Exits 1 when a peak misses A = 16 T by more than the tolerance "
                    "where it is a row of every cluster that reaches it, or by more than "
                    "|e_P| plus the tolerance where it is fixed, or when the fixed peaks "
                    "are not those of the timing budget.")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help="tolerance in percent of A (default %(default)s)")
    parser.add_argument("--tolerance-units", type=float, default=TOLERANCE_UNITS,
                        help="smallest tolerance in sample units (default %(default)s)")
    parser.add_argument("--only", help="run only the cases whose name contains this text")
    args = parser.parse_args()
    tolerance = max(args.tolerance / 100, args.tolerance_units / AMPLITUDE)

    failed = False
    ran = 0
    print("tolerance %.3f%% of A (%.1f sample units at T = %d)" % (
        100 * tolerance, tolerance * AMPLITUDE, THRESHOLD))
    print("%-28s %6s %8s %8s %9s %9s %s" % ("case", "index", "in (A)", "out (A)", "miss (%)",
                                            "limit (%)", "kind"))
    for name, taps, rate, delay, peaks, expect_fixed, cycles in cases():
        if args.only and args.only not in name:
            continue
        ran += 1
        rows, result = run(taps, rate, delay, peaks, cycles)
        trace = result["trace"]
        fixed = fixed_peaks(trace, 0)
        for number, size_out, error in rows:
            miss = size_out - 1
            limit = tolerance
            kind = "row"
            if number in fixed:
                kind = "fixed"
                limit = None if error is None else error + tolerance
            flag = ""
            if limit is None:
                flag = "  NOT PLAYED"
            elif abs(miss) > limit:
                flag = "  MISS"
            failed = failed or bool(flag)
            print("%-28s %6d %8.4f %8.4f %+9.3f %9s %s%s" % (
                name, number, PEAK_SIZE, size_out, 100 * miss,
                "-" if limit is None else "%.3f" % (100 * limit), kind, flag))
        late, discard = result["counts"][0][2:4]
        outside = [c["outside"] for c in trace["clusters"] if c["outside"]]
        print("%-28s LATE %d, DISCARD %d, SOLVE %d, clusters with outside pulses %d" % (
            "", late, discard, result["counts"][0][5], len(outside)))
        if late or discard:
            print("COUNT %s: LATE %d, DISCARD %d" % (name, late, discard))
            failed = True
        if fixed & set(peaks) != set(expect_fixed):
            print("FIXED %s: fixed peaks %s, the timing budget gives %s" % (
                name, sorted(fixed & set(peaks)), sorted(expect_fixed)))
            failed = True
        for record in trace["outside_mismatch"]:
            print("OUTSIDE %s: read %s, played %s at index %d" % (
                name, record["read"], record["played"], record["idx"]))
            failed = True
        for record in trace["ambiguous"]:
            print("AMBIGUOUS %s: %s" % (name, record["text"]))
            failed = True
    if not ran:
        print("no case matches %s" % args.only)
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
