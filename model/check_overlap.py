#!/usr/bin/env python3
"""Cancelled amplitude of peaks whose pulses overlap across clusters.

The review's patterns run through the stream model at the RTL's latencies
(RTL_TIMING) and every peak is printed against the threshold amplitude
A = 16 T. Where the cluster rule admits every peak as a row, each peak must
end within the tolerance of A. Where a peak is fixed, because it is an
outside pulse of a later cluster, its miss may reach |e_P| plus the
tolerance, with e_P the change of the weights around it since its own last
solve, worked out from the model's trace (specification, Remaining error).
A miss beyond its limit, an outside weight read that differs from the one
its pulse plays, or an ambiguous decision makes the script exit with 1.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model  # noqa: E402
from cfr_numeric import delta, tap  # noqa: E402
from gen_cases import (PHASE_MODULUS, RATE_FULL_KHZ, RATE_HALF_KHZ, build_stim,  # noqa: E402
                       design_pulse, schedule, setup_writes)

THRESHOLD = 1024
AMPLITUDE = 16 * THRESHOLD
PEAK_SIZE = 1.3
TOLERANCE = 1.0


def raised_cosine(half_width):
    """Taps of p0 cos^2(pi k / 2 half_width) out to half_width, zero beyond."""
    peak = design_pulse()[0]
    return [int(round(peak * math.cos(math.pi * k / (2 * half_width)) ** 2)) if k < half_width else 0
            for k in range(64)]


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


def main():
    parser = argparse.ArgumentParser(
        description="Run the review's overlapping peak patterns through the stream model "
                    "at the RTL's latencies and print the cancelled amplitude of every "
                    "peak. Exits 1 when a peak misses A = 16 T by more than the tolerance "
                    "where every peak is a row, or by more than |e_P| plus the tolerance "
                    "where it is fixed.")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help="tolerance in percent of A (default %(default)s)")
    args = parser.parse_args()
    tolerance = args.tolerance / 100

    # (name, pulse, rate, DELAY, peak indices, cycles, every peak a row)
    outside_taps = raised_cosine(40)
    started_taps = raised_cosine(112)
    runs = [
        ("R17, project pulse", design_pulse(), RATE_FULL_KHZ, 1040, [286, 289, 350], 2000, True),
        ("R17, p(20) = 0.5 p(0)", outside_taps, RATE_FULL_KHZ, 1040,
         [276, 296, 356, 532, 552, 700], 2600, True),
        ("R18, 245.76 Msps, D 1040", started_taps, RATE_HALF_KHZ, 1040, [264, 320], 2600, True),
        ("R18, 491.52 Msps, D 1040", started_taps, RATE_FULL_KHZ, 1040, [264, 320], 2000, True),
        ("R18, 245.76 Msps, D 800", started_taps, RATE_HALF_KHZ, 800, [264, 320], 2600, False),
        ("R18, project pulse, D 800", design_pulse(), RATE_HALF_KHZ, 800, [264, 320], 2600, False),
        ("R19, 491.52 Msps, D 1040", chain_pulse(), RATE_FULL_KHZ, 1040, [276, 296, 340], 2000, True),
    ]

    failed = False
    print("%-28s %6s %8s %8s %8s %8s" % ("pattern", "index", "in (A)", "out (A)", "miss (%)",
                                         "limit (%)"))
    for name, taps, rate, delay, peaks, cycles, admitted in runs:
        rows, result = run(taps, rate, delay, peaks, cycles)
        trace = result["trace"]
        for number, size_out, error in rows:
            miss = size_out - 1
            limit = tolerance
            if not admitted:
                if error is None:
                    limit = None
                else:
                    limit = error + tolerance
            flag = ""
            if limit is None:
                flag = "  NOT PLAYED"
            elif abs(miss) > limit:
                flag = "  MISS"
            failed = failed or bool(flag)
            print("%-28s %6d %8.4f %8.4f %+8.3f %8s%s" % (
                name, number, PEAK_SIZE, size_out, 100 * miss,
                "-" if limit is None else "%.3f" % (100 * limit), flag))
        late, discard = result["counts"][0][2:4]
        outside = [c["outside"] for c in trace["clusters"] if c["outside"]]
        print("%-28s LATE %d, DISCARD %d, clusters with outside pulses %d" % (
            "", late, discard, len(outside)))
        for record in trace["outside_mismatch"]:
            print("OUTSIDE %s: read %s, played %s at index %d" % (
                name, record["read"], record["played"], record["idx"]))
            failed = True
        for record in trace["ambiguous"]:
            print("AMBIGUOUS %s: %s" % (name, record["text"]))
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
