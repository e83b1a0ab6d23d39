#!/usr/bin/env python3
"""Largest values inside the weight solver, and the miss of A, over random clusters.

Every cluster is solved with the bit-exact QR and back-substitution, outside
columns and correction included, and the largest magnitude met before any
wrap is compared with the 20-bit range of the QR and the 24-bit range of the
back-substitution sums, those of the outside columns included, whose
division input saturates at 20 bits by design. Exits 1 if a value would
wrap.

The second part solves random clusters in which every peak within reach is a
row, with outside pulses of fixed weight, cancels each peak sample through the
bit-exact combine and measures how far it ends from A = 16 T. Exits 1 if a
cluster without a SOLVE event misses by more than the tolerance, max(1% of A,
48 sample units).
"""

import argparse
import math
import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cfr_numeric import (WEIGHT_MAX, back_substitute, back_substitute_outside,  # noqa: E402
                         combine, correct, delta, excess, gram, qr, shift_of, solve, tap)
from gen_cases import design_pulse  # noqa: E402

QR_LIMIT = (1 << 19) - 1
ACC_LIMIT = (1 << 23) - 1
TARGET_MAX = 23171
TOLERANCE = 0.01
TOLERANCE_UNITS = 48
CONDITION_LIMIT = 3.0
OUTSIDE_WEIGHT = 20000
OUTSIDE_THRESHOLD = 1024


def outside_count(num_gen):
    """NUM_OUT, the outside columns of a cluster."""
    return num_gen - 1


def raised_cosine(half_width):
    """Taps of p0 cos^2(pi k / 2 half_width) out to half_width, zero beyond."""
    peak = design_pulse()[0]
    return [int(round(peak * math.cos(math.pi * k / (2 * half_width)) ** 2)) if k < half_width else 0
            for k in range(64)]


def random_outside(rng, indices, num_gen, weight_max):
    """Outside pulses of a cluster: none to NUM_OUT, each within 63 samples
    of a row and at least two samples from every other peak, with random
    weights up to weight_max."""
    out_idx = []
    for _ in range(rng.randint(0, outside_count(num_gen))):
        for _ in range(50):
            n = (rng.choice(indices) + rng.randint(-63, 63)) % 1024
            if all(abs(delta(n, other)) >= 2 for other in indices + out_idx):
                out_idx.append(n)
                break
    out_weights = []
    for _ in out_idx:
        size = weight_max if rng.random() < 0.3 else rng.uniform(0, weight_max)
        phase = rng.uniform(0, 2 * math.pi)
        out_weights.append((int(size * math.cos(phase)), int(size * math.sin(phase))))
    unused = outside_count(num_gen) - len(out_idx)
    return out_idx + [None] * unused, out_weights


def random_cluster(rng, num_gen, close):
    """Rows, indices and targets of one random cluster.

    Peaks are local maxima, so neighbours are at least two samples apart,
    and a cluster spans at most 95 samples. close keeps every gap at two
    to six samples. Targets reach the largest excess, often with
    alternating signs.
    """
    size = rng.randint(1, num_gen)
    gaps = [rng.randint(2, 6) if close else rng.randint(2, 95 // max(size - 1, 1))
            for _ in range(size - 1)]
    start = rng.randint(0, 1023)
    indices = [start]
    for gap in gaps:
        indices.append((indices[-1] + gap) % 1024)
    rows = rng.sample(range(num_gen), size)

    limit = TARGET_MAX >> shift_of(num_gen)
    alternate = rng.random() < 0.5
    angle = rng.uniform(0, 2 * math.pi)
    active = [False] * num_gen
    idx = [0] * num_gen
    c_re = [0] * num_gen
    c_im = [0] * num_gen
    for k, row in enumerate(rows):
        size_k = limit if rng.random() < 0.5 else rng.uniform(0, limit)
        phase = angle + math.pi * k if alternate else rng.uniform(0, 2 * math.pi)
        active[row] = True
        idx[row] = indices[k]
        c_re[row] = int(size_k * math.cos(phase))
        c_im[row] = int(size_k * math.sin(phase))
    return active, idx, c_re, c_im


def measure(active, idx, c_re, c_im, taps, num_gen, scale, out_idx, out_weights):
    """Largest QR and back-substitution magnitudes of one cluster.

    Returns the largest value of the rows and targets in QR, of the weight
    sums, of the outside columns in QR and of the outside sums, and whether a
    value z saturated.
    """
    n = num_gen
    matrix = gram(active, idx, c_re, c_im, taps, num_gen, out_idx)
    matrix = [[value * scale for value in row] for row in matrix]
    column_peak = [max(abs(matrix[row][col]) for row in range(n)) for col in range(len(matrix[0]))]
    qr(matrix, num_gen, [0], column_peak)
    peak_acc = [0]
    weights = back_substitute(matrix, num_gen, 512, peak_acc)
    peak_out = [0]
    z_saturated = False
    z = []
    for k in range(len(out_idx)):
        values, _, saturated = back_substitute_outside(matrix, num_gen, 512, n + 2 + k, peak_out)
        z.append(values)
        z_saturated = z_saturated or any(saturated)
    for row in range(n):
        if active[row]:
            correct(weights[row][0], weights[row][1], [values[row] for values in z], out_weights)
    return (max(column_peak[:n + 2]), peak_acc[0], max(column_peak[n + 2:], default=0),
            peak_out[0], z_saturated)


def sweep(label, taps, num_gen, count, scale, seed):
    rng = random.Random(seed)
    extra = random.Random(seed + 1)
    worst_qr = (0, None)
    worst_acc = (0, None)
    worst_out = 0
    worst_out_sum = 0
    saturated = 0
    for trial in range(count):
        cluster = random_cluster(rng, num_gen, close=trial % 2 == 0)
        indices = [cluster[1][row] for row in range(num_gen) if cluster[0][row]]
        out_idx, out_weights = random_outside(extra, indices, num_gen, WEIGHT_MAX)
        qr_peak, acc_peak, out_peak, out_sum, z_saturated = measure(
            *cluster, taps, num_gen, scale, out_idx, out_weights)
        if qr_peak > worst_qr[0]:
            worst_qr = (qr_peak, cluster)
        if acc_peak > worst_acc[0]:
            worst_acc = (acc_peak, cluster)
        worst_out = max(worst_out, out_peak)
        worst_out_sum = max(worst_out_sum, out_sum)
        saturated += z_saturated

    qr_peak, cluster = worst_qr
    guard = math.log2((QR_LIMIT + 1) / qr_peak)
    active, idx, c_re, c_im = cluster
    rows = [(row, idx[row], c_re[row], c_im[row]) for row in range(num_gen) if active[row]]
    print("%-6s N=%d scale %d: %d clusters, QR max %d (%.2f bits below 2^19), "
          "sum max %d (%.2f bits below 2^23)" % (
              label, num_gen, scale, count, qr_peak, guard, worst_acc[0],
              math.log2((ACC_LIMIT + 1) / max(worst_acc[0], 1))))
    print("       worst QR cluster (row, index, c_re, c_im): %s" % rows)
    print("       outside columns: QR max %d (%.2f bits below 2^19), sum max %d (%.2f bits "
          "below 2^23), z saturated in %d clusters" % (
              worst_out, math.log2((QR_LIMIT + 1) / max(worst_out, 1)), worst_out_sum,
              math.log2((ACC_LIMIT + 1) / max(worst_out_sum, 1)), saturated))
    return max(qr_peak, worst_out) <= QR_LIMIT and max(worst_acc[0], worst_out_sum) <= ACC_LIMIT


def chained_cluster(rng, num_gen, threshold):
    """Rows of one cluster in which every peak lies within 63 samples of
    another, with peak samples from just above A to 2 A."""
    amplitude = 16 * threshold
    size = rng.randint(1, num_gen)
    gap_max = 8 if rng.random() < 0.3 else 63
    indices = [rng.randint(0, 1023)]
    for _ in range(size - 1):
        indices.append((indices[-1] + rng.randint(2, gap_max)) % 1024)
    rows = rng.sample(range(num_gen), size)
    samples = {}
    for row, n in zip(rows, indices):
        magnitude = rng.uniform(1.0, 2.0) * amplitude
        phase = rng.uniform(0, 2 * math.pi)
        samples[row] = (n, max(-32768, min(32767, int(round(magnitude * math.cos(phase))))),
                        max(-32768, min(32767, int(round(magnitude * math.sin(phase))))))
    return samples


def cancel(samples, out_idx, out_weights, taps, threshold, num_gen):
    """Solve one cluster and cancel its peak samples.

    Returns None when a peak is not above A, else (miss, condition, event,
    z_saturated), where miss is the largest |output| / A - 1 in size over
    the rows, event a SOLVE event of any row and z_saturated a saturated z
    of a used column.
    """
    active = [row in samples for row in range(num_gen)]
    idx = [0] * num_gen
    c_re = [0] * num_gen
    c_im = [0] * num_gen
    for row, (n, value_i, value_q) in samples.items():
        e_pos, _, c_re[row], c_im[row] = excess(value_i, value_q, threshold, num_gen)
        if not e_pos:
            return None
        idx[row] = n
    stats = {}
    weights, _ = solve(active, idx, c_re, c_im, taps, 512, num_gen, stats, out_idx, out_weights)
    rows = [row for row in range(num_gen) if active[row]]
    played = [(idx[row], w_re, w_im) for row, (w_re, w_im, _) in zip(rows, weights)]
    played += [(n, w_re, w_im) for n, (w_re, w_im) in zip(out_idx, out_weights)]

    worst = 0.0
    for row in rows:
        n, value_i, value_q = samples[row]
        products_re = [w_re * tap(taps, abs(delta(n, n_p))) for n_p, w_re, _ in played]
        products_im = [w_im * tap(taps, abs(delta(n, n_p))) for n_p, _, w_im in played]
        y_i, _ = combine(value_i, products_re)
        y_q, _ = combine(value_q, products_im)
        miss = math.hypot(y_i, y_q) / (16 * threshold) - 1
        if abs(miss) > abs(worst):
            worst = miss
    matrix = numpy.array([[tap(taps, abs(delta(idx[a], idx[b]))) for b in rows] for a in rows],
                         dtype=float)
    condition = float(numpy.linalg.cond(matrix))
    event = any(w[2] for w in weights)
    z_saturated = any(any(flags[row] for row in rows)
                      for flags, n_p in zip(stats["z_saturated"], out_idx) if n_p is not None)
    return worst, condition, event, z_saturated


def miss_sweep(label, taps, num_gen, count, threshold, seed, tolerance):
    """Largest miss of A over random clusters in which every peak within
    reach is a row. Returns True when every cluster without a SOLVE event
    is within the tolerance (a fraction of A).

    The outside weights reach 20,000 at T = 1024 and scale with T, as the
    weights of peaks of 1 to 2 A do, because the error of the correction
    grows with the weight and not with A."""
    rng = random.Random(seed)
    groups = {"checked": [], "checked, no outside pulse": [], "checked, outside pulses": [],
              "checked, condition <= 3": [], "SOLVE event": [], "SOLVE event, z saturated": []}
    solved = 0
    for _ in range(count):
        samples = chained_cluster(rng, num_gen, threshold)
        indices = [n for n, _, _ in samples.values()]
        weight_max = min(WEIGHT_MAX, OUTSIDE_WEIGHT * threshold // OUTSIDE_THRESHOLD)
        out_idx, out_weights = random_outside(rng, indices, num_gen, weight_max)
        result = cancel(samples, out_idx, out_weights, taps, threshold, num_gen)
        if result is None:
            continue
        solved += 1
        miss, condition, event, z_saturated = result
        if event:
            groups["SOLVE event"].append((miss, condition))
            if z_saturated:
                groups["SOLVE event, z saturated"].append((miss, condition))
            continue
        if z_saturated:
            raise AssertionError("a saturated z of a used column raised no SOLVE event")
        groups["checked"].append((miss, condition))
        if any(n is not None for n in out_idx):
            groups["checked, outside pulses"].append((miss, condition))
        else:
            groups["checked, no outside pulse"].append((miss, condition))
        if condition <= CONDITION_LIMIT:
            groups["checked, condition <= 3"].append((miss, condition))

    events = len(groups["SOLVE event"])
    print("%-6s N=%d T=%d: %d clusters solved, %d with a SOLVE event (%.2f%%), %d of them "
          "with a saturated z; tolerance %.1f sample units" % (
              label, num_gen, threshold, solved, events, 100 * events / max(solved, 1),
              len(groups["SOLVE event, z saturated"]), tolerance * 16 * threshold))
    passed = True
    for name, rows in groups.items():
        if not rows:
            print("       %-26s none" % name)
            continue
        miss, condition = max(rows, key=lambda item: abs(item[0]))
        flag = ""
        if name == "checked" and abs(miss) > tolerance:
            flag = "  MISS"
            passed = False
        print("       %-26s %5d clusters, largest miss %+.3f%% of A (%.1f sample units) "
              "at condition %.1f%s" % (name, len(rows), 100 * miss, miss * 16 * threshold,
                                      condition, flag))
    if not groups["checked"]:
        print("       no cluster without a SOLVE event")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(
        description="Check the growth of values inside the weight solver's Givens QR "
                    "and back-substitution over random clusters (random sizes, "
                    "spacings, signs and targets up to the largest excess, with up to "
                    "NUM_OUT outside columns), for the test pulse and for a full-scale "
                    "flat pulse, and measure the largest miss of A over random clusters "
                    "in which every peak within reach is a row. Exits 1 if any value "
                    "would wrap or a miss exceeds the tolerance.")
    parser.add_argument("--count", type=int, default=4000,
                        help="random clusters per pulse and size (default 4000)")
    parser.add_argument("--miss-count", type=int, default=2000,
                        help="random clusters per pulse for the miss of A (default 2000)")
    parser.add_argument("--num-gen", type=int, nargs="+", default=[4],
                        help="generator counts to check (default 4, the planned size; "
                             "release 1.1 supports 3 and 4)")
    parser.add_argument("--scale", type=int, default=1,
                        help="multiply the solver input by this factor; 16 leaves "
                             "no guard bits and must fail")
    parser.add_argument("--threshold", type=int, nargs="+", default=[1024, 256],
                        help="THRESHOLD values for the miss of A (default 1024, where 1%% of A "
                             "binds, and 256, where 48 sample units bind)")
    parser.add_argument("--tolerance", type=float, default=100 * TOLERANCE,
                        help="largest miss of A in percent (default 1)")
    parser.add_argument("--tolerance-units", type=float, default=TOLERANCE_UNITS,
                        help="smallest tolerance in sample units (default %(default)s)")
    parser.add_argument("--seed", type=int, default=7, help="random seed")
    args = parser.parse_args()

    pulses = [("test", design_pulse()), ("flat", [32767] * 64)]
    passed = True
    for num_gen in args.num_gen:
        for label, taps in pulses:
            if not sweep(label, taps, num_gen, args.count, args.scale, args.seed):
                passed = False
                print("FAIL: a value wraps")

    shapes = [("test", design_pulse()), ("rc40", raised_cosine(40)), ("rc112", raised_cosine(112))]
    for num_gen in args.num_gen:
        for threshold in args.threshold:
            for label, taps in shapes:
                tolerance = max(args.tolerance / 100, args.tolerance_units / (16 * threshold))
                if not miss_sweep(label, taps, num_gen, args.miss_count, threshold,
                                  args.seed, tolerance):
                    passed = False
                    print("FAIL: a peak misses A by more than %.3f%%" % (100 * tolerance))
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
