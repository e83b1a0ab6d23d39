#!/usr/bin/env python3
"""Bit-exact integer arithmetic of PAIMPOL-CFR.

Excess and target CORDICs, the Givens QR and back-substitution of the weight
solver with its outside columns and correction, the pulse lookup and the
combine of one sample, as given in the specification (Scheduler and Weight
solver sections). Every function works on
plain Python integers. Run it to check a few hand cases.
"""

import argparse
import math
import sys

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
ITERATIONS = 16
QUARTER = 1 << 18
GAIN_A4K = 107922
GAIN_ES = 48334
WEIGHT_MAX = 65535
OUTSIDE_SHIFT = 3
CORRECTION_SHIFT = 15 - OUTSIDE_SHIFT


def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    """Clamp an integer to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def delta(x, y):
    """Signed distance of two 10-bit sample indices, in -512 .. 511."""
    return ((x - y + 512) % 1024) - 512


def shift_of(num_gen):
    """SH: the extra input shift of targets and Gram entries above four rows."""
    if num_gen <= 4:
        return 0
    if num_gen == 5:
        return 1
    return 2


def tap(taps, k):
    """p(k): signed 16-bit pulse tap for 0 <= k <= 63, else 0."""
    if 0 <= k <= 63:
        return wrap(taps[k], 16)
    return 0


def magnitude(i, q):
    """m = I12^2 + Q12^2 from the top 12 bits of I and Q."""
    i12 = wrap(i, 16) >> 4
    q12 = wrap(q, 16) >> 4
    return i12 * i12 + q12 * q12


def cordic_vectoring(i, q):
    """Vectoring CORDIC of (4I, 4Q) in 20 bits; returns (MAG, PHI)."""
    x = 4 * wrap(i, 16)
    y = 4 * wrap(q, 16)
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, QUARTER
        else:
            x, y, z = -y, x, -QUARTER

    for step in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 20)
    return x, z


def cordic_rotating(es, phi):
    """Rotating CORDIC of (ES, 0) by PHI in 20 bits; returns (x, y)."""
    x, y, z = es, 0, wrap(phi, 20)
    if z >= QUARTER:
        x, y, z = 0, es, z - QUARTER
    elif z < -QUARTER:
        x, y, z = 0, -es, z + QUARTER

    for step in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 20)
    return x, y


def excess(i, q, t, num_gen):
    """Excess of a peak over A = 16 T and its complex target.

    Returns (e_pos, E, c_re, c_im), where e_pos is E > 0 and c is the
    20-bit target handed to the solver.
    """
    mag, phi = cordic_vectoring(i, q)
    a4k = (t * GAIN_A4K) >> 10
    e = wrap(mag - a4k, 20)
    es = wrap((e * GAIN_ES) >> 16, 20)
    x, y = cordic_rotating(es, phi)
    sh = shift_of(num_gen)
    return e > 0, e, x >> (4 + sh), y >> (4 + sh)


def gram(active, idx, c_re, c_im, taps, num_gen, out_idx=()):
    """The solver matrix: Gram rows, both targets, then one column per outside pulse.

    out_idx holds the index of outside pulse k, or None for an unused column.
    The outside columns enter at the scale of the Gram entries.
    """
    n = num_gen
    sh = shift_of(num_gen)
    m = [[0] * (n + 2 + len(out_idx)) for _ in range(n)]
    for row in range(n):
        for col in range(n):
            if active[row] and active[col]:
                m[row][col] = tap(taps, abs(delta(idx[row], idx[col]))) >> sh
            elif row == col:
                m[row][col] = tap(taps, 0) >> sh
        if active[row]:
            m[row][n] = c_re[row]
            m[row][n + 1] = c_im[row]
            for k, n_p in enumerate(out_idx):
                if n_p is not None:
                    m[row][n + 2 + k] = tap(taps, abs(delta(idx[row], n_p))) >> sh
    return m


def givens_rotation(m, k, i, peak, column_peak=None):
    """Rotation (k, i) of the QR: zeroes m[i][k] against m[k][k].

    peak is a one-element list that keeps the largest magnitude met before
    any 20-bit wrap, and column_peak, when given, the same for each column.
    """
    width = len(m[0])
    if m[k][k] < 0:
        for col in range(k, width):
            m[k][col] = wrap(-m[k][col], 20)
            m[i][col] = wrap(-m[i][col], 20)

    x, y = m[k][k], m[i][k]
    signs = []
    for step in range(ITERATIONS):
        s = 1 if y >= 0 else -1
        signs.append(s)
        x, y = x + s * (y >> step), y - s * (x >> step)
        peak[0] = max(peak[0], abs(x), abs(y))
        if column_peak is not None:
            column_peak[k] = max(column_peak[k], abs(x), abs(y))
        x, y = wrap(x, 20), wrap(y, 20)
    m[k][k] = x
    m[i][k] = 0

    for col in range(k + 1, width):
        u, v = m[k][col], m[i][col]
        for step, s in enumerate(signs):
            u, v = u + s * (v >> step), v - s * (u >> step)
            peak[0] = max(peak[0], abs(u), abs(v))
            if column_peak is not None:
                column_peak[col] = max(column_peak[col], abs(u), abs(v))
            u, v = wrap(u, 20), wrap(v, 20)
        m[k][col], m[i][col] = u, v


def qr(m, num_gen, peak, column_peak=None):
    """Givens QR in the fixed column order, in place."""
    for k in range(num_gen - 1):
        for i in range(k + 1, num_gen):
            givens_rotation(m, k, i, peak, column_peak)


def divide(y, d, pivot_floor):
    """One weight component y / d in linear CORDIC; returns (q, event)."""
    if abs(d) < pivot_floor:
        return 0, True
    dd = abs(d)
    yy = -y if d < 0 else y
    if abs(yy) >= 2 * dd:
        return (WEIGHT_MAX if yy >= 0 else -WEIGHT_MAX), True

    r = yy
    q = 0
    for step in range(ITERATIONS):
        if r >= 0:
            r, q = r - (dd >> step), q + (1 << (15 - step))
        else:
            r, q = r + (dd >> step), q - (1 << (15 - step))
    return q, False


def back_substitute(r, num_gen, pivot_floor, peak_acc):
    """Back-substitution of both right-hand sides.

    Returns one (w_re, w_im, event) per row, inactive rows included,
    because their values take part in the sums of the rows above.
    """
    n = num_gen
    weights = [None] * n
    for i in range(n - 1, -1, -1):
        components = []
        events = []
        for rhs in (n, n + 1):
            part = rhs - n
            acc = r[i][rhs]
            for j in range(i + 1, n):
                acc -= (r[i][j] * weights[j][part]) >> 15
            peak_acc[0] = max(peak_acc[0], abs(acc))
            acc = wrap(acc, 24)
            y = saturate(acc, 20)
            q, event = divide(y, r[i][i], pivot_floor)
            components.append(q)
            events.append(event)
        weights[i] = (components[0], components[1], events[0] or events[1])
    return weights


def back_substitute_outside(r, num_gen, pivot_floor, column, peak=None):
    """Back-substitution of outside column number column of r.

    The sum is exact in 24 bits, with products of z (12 fractional bits)
    shifted by 12, and divides as (acc >>> S_U) saturated to 20 bits.
    Returns (z, y, saturated): z and the divider input y of every row,
    inactive rows included, and which rows saturated the divider input or
    the division. peak, when given, keeps the largest sum before any wrap.
    """
    n = num_gen
    z = [0] * n
    y = [0] * n
    saturated = [False] * n
    for i in range(n - 1, -1, -1):
        acc = r[i][column]
        for j in range(n - 1, i, -1):
            acc -= (r[i][j] * z[j]) >> CORRECTION_SHIFT
            if peak is not None:
                peak[0] = max(peak[0], abs(acc))
        acc = wrap(acc, 24) >> OUTSIDE_SHIFT
        y[i] = saturate(acc, 20)
        saturated[i] = y[i] != acc
        z[i], event = divide(y[i], r[i][i], pivot_floor)
        if event and abs(r[i][i]) >= pivot_floor:
            saturated[i] = True
    return z, y, saturated


def correct(w_re, w_im, z_row, out_weights):
    """Corrected weight of one row: w - sum over k of (W_k z_k) >>> 12.

    z_row holds z of the row in each outside column, out_weights the read
    weight (re, im) of each column. Returns (W_re, W_im, saturated).
    """
    result = []
    saturated = False
    for part, w in enumerate((w_re, w_im)):
        acc = w
        for z, weight in zip(z_row, out_weights):
            acc -= (weight[part] * z) >> CORRECTION_SHIFT
        if not -(1 << 23) <= acc < (1 << 23):
            raise ValueError("correction sum %d exceeds 24 bits" % acc)
        clipped = max(-WEIGHT_MAX, min(WEIGHT_MAX, acc))
        saturated = saturated or clipped != acc
        result.append(clipped)
    return result[0], result[1], saturated


def solve(active, idx, c_re, c_im, taps, pivot_floor, num_gen, stats=None,
          out_idx=(), out_weights=()):
    """Weights of one cluster, with its outside pulses.

    out_idx holds the index of each outside column (None when unused) and
    out_weights the weight (re, im) read for it; an unused column reads 0.
    Returns (weights, qr_peak): weights holds (W_re, W_im, event) for every
    active row in row order after the correction, where event is the SOLVE
    event of the row (weight floored or saturated, correction saturated, or
    a z of a used column saturated), and qr_peak is the largest magnitude met
    in QR.

    stats, when given, is a dict that receives
      qr_peak, acc_peak  largest QR value and weight sum before any wrap
      out_peak           largest outside sum before its 24-bit wrap
      out_qr_peak        largest QR value in the outside columns
      r                  the matrix after QR, outside columns included
      weights            uncorrected (w_re, w_im, event) of every row
      y                  divider inputs (y_re, y_im) of every row
      z, z_y             z (12 fractional bits) and divider input of every row, per outside column
      z_saturated        per outside column, the rows whose sum or division saturated
      corrected          (W_re, W_im, event) of every row, None when inactive
    """
    n = num_gen
    out_idx = list(out_idx)
    out_weights = list(out_weights) + [(0, 0)] * (len(out_idx) - len(out_weights))
    if len(out_weights) != len(out_idx):
        raise ValueError("more outside weights than outside columns")
    for k, n_p in enumerate(out_idx):
        if n_p is None:
            out_weights[k] = (0, 0)
        elif not all(abs(value) <= WEIGHT_MAX for value in out_weights[k]):
            raise ValueError("outside weight %s out of range" % (out_weights[k],))

    peak = [0]
    peak_acc = [0]
    peak_out = [0]
    m = gram(active, idx, c_re, c_im, taps, num_gen, out_idx)
    column_peak = [max(abs(m[row][col]) for row in range(n)) for col in range(len(m[0]))]
    peak[0] = max(column_peak)
    qr(m, num_gen, peak, column_peak)
    weights = back_substitute(m, num_gen, pivot_floor, peak_acc)

    z = []
    z_y = []
    z_saturated = []
    for k in range(len(out_idx)):
        values, inputs, saturated = back_substitute_outside(m, num_gen, pivot_floor,
                                                            n + 2 + k, peak_out)
        z.append(values)
        z_y.append(inputs)
        z_saturated.append(saturated)

    # a saturated z counts only in a used column
    corrected = [None] * n
    for row in range(n):
        if not active[row]:
            continue
        w_re, w_im, event = weights[row]
        z_row = [values[row] for values in z]
        big_re, big_im, saturated = correct(w_re, w_im, z_row, out_weights)
        clipped = any(flags[row] for flags, n_p in zip(z_saturated, out_idx) if n_p is not None)
        corrected[row] = (big_re, big_im, event or saturated or clipped)

    if stats is not None:
        y = []
        for i in range(n):
            pair = []
            for part in (0, 1):
                acc = m[i][n + part]
                for j in range(i + 1, n):
                    acc -= (m[i][j] * weights[j][part]) >> 15
                pair.append(saturate(wrap(acc, 24), 20))
            y.append(tuple(pair))
        stats["qr_peak"] = peak[0]
        stats["acc_peak"] = peak_acc[0]
        stats["out_peak"] = peak_out[0]
        stats["out_qr_peak"] = max(column_peak[n + 2:], default=0)
        stats["r"] = m
        stats["weights"] = weights
        stats["y"] = y
        stats["z"] = z
        stats["z_y"] = z_y
        stats["z_saturated"] = z_saturated
        stats["corrected"] = corrected
    result = [corrected[row] for row in range(num_gen) if active[row]]
    return result, peak[0]


def pulse_product(weight, taps, distance):
    """W * p(|n - n_p|) of one running pulse, one component."""
    return weight * tap(taps, distance)


def combine(x, products):
    """Output component from the delayed sample and the generator products.

    Returns (y, saturated).
    """
    s = (wrap(x, 16) << 14) - sum(products)
    y = (s + (1 << 13)) >> 14
    clipped = saturate(y, 16)
    return clipped, clipped != y


def solve_float(matrix, rhs):
    """Gaussian elimination with partial pivoting, for the hand cases."""
    size = len(rhs)
    a = [list(row) + [value] for row, value in zip(matrix, rhs)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda row: abs(a[row][col]))
        a[col], a[pivot] = a[pivot], a[col]
        for row in range(col + 1, size):
            factor = a[row][col] / a[col][col]
            for k in range(col, size + 1):
                a[row][k] -= factor * a[col][k]
    x = [0.0] * size
    for row in range(size - 1, -1, -1):
        x[row] = (a[row][size] - sum(a[row][k] * x[k] for k in range(row + 1, size))) / a[row][row]
    return x


def self_check():
    """A few hand cases; raises AssertionError on a mismatch."""
    assert delta(5, 1020) == 9
    assert delta(1020, 5) == -9
    assert delta(0, 512) == -512

    mag, phi = cordic_vectoring(1000, 0)
    assert abs(mag - round(4000 * 1.6467602578654548)) <= 16, mag
    assert abs(phi) <= 64, phi
    mag, phi = cordic_vectoring(0, 1000)
    assert abs(phi - QUARTER) <= 64, phi
    mag, phi = cordic_vectoring(-1000, -10)
    assert abs(phi + 2 * QUARTER - 1668) <= 64, phi

    # a peak at 1.5 A with T = 64: half the excess is 256 sample units
    t = 64
    amplitude = 16 * t * 3 // 2
    e_pos, e, c_re, c_im = excess(amplitude, 0, t, 4)
    assert e_pos and abs(c_re - 256) <= 2 and abs(c_im) <= 2, (c_re, c_im)
    e_pos, e, c_re, c_im = excess(0, -amplitude, t, 4)
    assert abs(c_re) <= 2 and abs(c_im + 256) <= 2, (c_re, c_im)
    e_pos, e, c_re, c_im = excess(-amplitude, 0, t, 5)
    assert abs(c_re + 128) <= 2 and abs(c_im) <= 2, (c_re, c_im)
    e_pos, _, _, _ = excess(16 * t - 40, 0, t, 4)
    assert not e_pos

    # one peak: w = c / p(0) with 15 fractional bits
    taps = [0] * 64
    taps[0] = 29491
    taps[2] = 22000
    weights, _ = solve([True, False, False, False], [10, 0, 0, 0],
                       [1000, 0, 0, 0], [-500, 0, 0, 0], taps, 512, 4)
    w_re, w_im, event = weights[0]
    assert abs(w_re - 1000 * 32768 / 29491) <= 12, w_re
    assert abs(w_im + 500 * 32768 / 29491) <= 12, w_im
    assert not event

    # two peaks two samples apart: G w = c in floating point
    c_re = [3000, 0, 2000, 0]
    weights, _ = solve([True, False, True, False], [30, 0, 32, 0],
                       c_re, [0] * 4, taps, 512, 4)
    det = 29491 ** 2 - 22000 ** 2
    w0 = (29491 * 3000 - 22000 * 2000) / det * 32768
    w2 = (29491 * 2000 - 22000 * 3000) / det * 32768
    assert abs(weights[0][0] - w0) <= 40, (weights, w0)
    assert abs(weights[1][0] - w2) <= 40, (weights, w2)

    # unused outside columns leave the weights as they are
    c_re = [3000, 0, 2000, -1500]
    c_im = [-700, 0, 900, 400]
    plain, _ = solve([True, False, True, True], [30, 0, 32, 90], c_re, c_im, taps, 512, 4)
    unused, _ = solve([True, False, True, True], [30, 0, 32, 90], c_re, c_im, taps, 512, 4,
                      out_idx=[None, None, None], out_weights=[(5000, 5000)] * 3)
    assert plain == unused, (plain, unused)

    # outside pulses against G^-1 (c - sum W_P u_P / 2^15) in floating point
    smooth = [int(round(29491 * math.cos(math.pi * k / 128) ** 2)) for k in range(64)]
    rows = [100, 120, 150]
    targets = [(3000, -1500), (-1000, 800), (2500, 2000)]
    outside = [(40, (9000, -4000)), (170, (-6000, 7000)), (205, (5000, 0))]
    active = [True, True, True, False]
    idx = rows + [0]
    stats = {}
    weights, _ = solve(active, idx, [c[0] for c in targets] + [0],
                       [c[1] for c in targets] + [0], smooth, 512, 4, stats,
                       out_idx=[n_p for n_p, _ in outside],
                       out_weights=[w for _, w in outside])
    gram_float = [[float(tap(smooth, abs(delta(a, b)))) for b in rows] for a in rows]
    for part in (0, 1):
        rhs = [targets[i][part] - sum(w[part] * tap(smooth, abs(delta(rows[i], n_p)))
                                      for n_p, w in outside) / 32768.0
               for i in range(3)]
        exact = [value * 32768 for value in solve_float(gram_float, rhs)]
        residual = [sum(gram_float[i][j] * (weights[j][part] - exact[j]) for j in range(3)) / 32768
                    for i in range(3)]
        for i in range(3):
            assert abs(weights[i][part] - exact[i]) <= 100, (part, weights, exact)
            assert abs(residual[i]) <= 12, (part, residual)
            assert not weights[i][2]
    for k, (n_p, _) in enumerate(outside):
        u = [float(tap(smooth, abs(delta(a, n_p)))) for a in rows]
        exact = [value * (1 << CORRECTION_SHIFT) for value in solve_float(gram_float, u)]
        for i in range(3):
            assert abs(stats["z"][k][i] - exact[i]) <= 20, (k, stats["z"], exact)
    uncorrected = [stats["weights"][i][:2] for i in range(3)]
    assert uncorrected != [w[:2] for w in weights]

    # an inactive row keeps its z, and a row without a pulse in reach reads 1
    assert divide(0, 29491, 512) == (1, False)
    assert stats["corrected"][3] is None

    # the correction saturates and counts
    weights, _ = solve([True, False, False, False], [100, 0, 0, 0], [20000, 0, 0, 0],
                       [0, 0, 0, 0], smooth, 512, 4,
                       out_idx=[101, None, None], out_weights=[(-65535, 0)])
    assert weights[0][0] == WEIGHT_MAX and weights[0][2], weights

    # a saturated z counts in SOLVE while its column is used
    wide = [int(round(29491 * math.cos(math.pi * k / 224) ** 2)) for k in range(64)]
    active = [True, True, True, False]
    idx = [100, 108, 135, 0]
    c_re = [-2000, -2000, -2000, 0]
    stats = {}
    weights, _ = solve(active, idx, c_re, [0] * 4, wide, 512, 4, stats,
                       out_idx=[171, None, None], out_weights=[(2000, 0)])
    assert [z for z in stats["z"][0][:3]] == [-7953, 65535, -65535], stats["z"]
    assert not any(w[2] for w in stats["weights"][:3])
    assert [w[2] for w in weights] == [False, True, True], weights
    weights, _ = solve(active, idx, c_re, [0] * 4, wide, 512, 4,
                       out_idx=[None, None, None], out_weights=[(2000, 0)])
    assert not any(w[2] for w in weights), weights

    # a floored pivot zeroes both the weight and its z
    stats = {}
    weights, _ = solve([True, False, False, False], [100, 0, 0, 0], [2000, 0, 0, 0],
                       [0, 0, 0, 0], smooth, 300000, 4, stats,
                       out_idx=[110, None, None], out_weights=[(9000, 9000)])
    assert weights == [(0, 0, True)] and stats["z"][0][0] == 0, (weights, stats["z"])

    # pivot floor and saturation events
    assert divide(100, 300, 512) == (0, True)
    assert divide(5000, 2000, 512) == (WEIGHT_MAX, True)
    assert divide(-5000, 2000, 512) == (-WEIGHT_MAX, True)
    assert divide(1000, -2000, 512)[0] < 0

    # combine rounding and saturation
    assert combine(100, [3 << 13]) == (100 - 1, False)
    assert combine(100, [1 << 13]) == (100, False)
    assert combine(32767, [-(10 << 14)]) == (32767, True)
    assert combine(-32768, [10 << 14]) == (-32768, True)


def main():
    parser = argparse.ArgumentParser(
        description="Bit-exact arithmetic of PAIMPOL-CFR (excess, solve, "
                    "combine). Run without options to check hand cases.")
    parser.parse_args()
    self_check()
    print("cfr_numeric: hand cases pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
