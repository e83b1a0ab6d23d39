#!/usr/bin/env python3
"""Largest values inside the weight solver over random clusters.

Every cluster is solved with the bit-exact QR and back-substitution, and the
largest magnitude met before any wrap is compared with the 20-bit range of
the QR and the 24-bit range of the back-substitution sum. Exits 1 if a value
would wrap.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cfr_numeric import back_substitute, gram, qr, shift_of  # noqa: E402
from gen_cases import design_pulse  # noqa: E402

QR_LIMIT = (1 << 19) - 1
ACC_LIMIT = (1 << 23) - 1
TARGET_MAX = 23171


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


def measure(active, idx, c_re, c_im, taps, num_gen, scale):
    """Largest QR and back-substitution magnitudes of one cluster."""
    matrix = gram(active, idx, c_re, c_im, taps, num_gen)
    matrix = [[value * scale for value in row] for row in matrix]
    peak = [max(abs(value) for row in matrix for value in row)]
    peak_acc = [0]
    qr(matrix, num_gen, peak)
    back_substitute(matrix, num_gen, 512, peak_acc)
    return peak[0], peak_acc[0]


def sweep(label, taps, num_gen, count, scale, seed):
    rng = random.Random(seed)
    worst_qr = (0, None)
    worst_acc = (0, None)
    for trial in range(count):
        cluster = random_cluster(rng, num_gen, close=trial % 2 == 0)
        qr_peak, acc_peak = measure(*cluster, taps, num_gen, scale)
        if qr_peak > worst_qr[0]:
            worst_qr = (qr_peak, cluster)
        if acc_peak > worst_acc[0]:
            worst_acc = (acc_peak, cluster)

    qr_peak, cluster = worst_qr
    guard = math.log2((QR_LIMIT + 1) / qr_peak)
    active, idx, c_re, c_im = cluster
    rows = [(row, idx[row], c_re[row], c_im[row]) for row in range(num_gen) if active[row]]
    print("%-6s N=%d scale %d: %d clusters, QR max %d (%.2f bits below 2^19), "
          "sum max %d (%.2f bits below 2^23)" % (
              label, num_gen, scale, count, qr_peak, guard, worst_acc[0],
              math.log2((ACC_LIMIT + 1) / max(worst_acc[0], 1))))
    print("       worst QR cluster (row, index, c_re, c_im): %s" % rows)
    return qr_peak <= QR_LIMIT and worst_acc[0] <= ACC_LIMIT


def main():
    parser = argparse.ArgumentParser(
        description="Check the growth of values inside the weight solver's Givens QR "
                    "and back-substitution over random clusters (random sizes, "
                    "spacings, signs and targets up to the largest excess), for the "
                    "test pulse and for a full-scale flat pulse. Exits 1 if any value "
                    "would wrap.")
    parser.add_argument("--count", type=int, default=4000,
                        help="random clusters per pulse and size (default 4000)")
    parser.add_argument("--num-gen", type=int, nargs="+", default=[4],
                        help="generator counts to check (default 4, the planned size; "
                             "the legal range is 3 to 6)")
    parser.add_argument("--scale", type=int, default=1,
                        help="multiply the solver input by this factor; 16 leaves "
                             "no guard bits and must fail")
    parser.add_argument("--seed", type=int, default=7, help="random seed")
    args = parser.parse_args()

    pulses = [("test", design_pulse()), ("flat", [32767] * 64)]
    passed = True
    for num_gen in args.num_gen:
        for label, taps in pulses:
            if not sweep(label, taps, num_gen, args.count, args.scale, args.seed):
                passed = False
    print("PASS" if passed else "FAIL: a value wraps")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
