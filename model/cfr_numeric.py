#!/usr/bin/env python3
"""Bit-exact integer arithmetic of PAIMPOL-CFR.

Excess and target CORDICs, the Givens QR and back-substitution of the weight
solver, the pulse lookup and the combine of one sample, as given in the
specification (Scheduler and Weight solver sections). Every function works on
plain Python integers. Run it to check a few hand cases.
"""

import argparse
import sys

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
ITERATIONS = 16
QUARTER = 1 << 18
GAIN_A4K = 107922
GAIN_ES = 48334
WEIGHT_MAX = 65535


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


def gram(active, idx, c_re, c_im, taps, num_gen):
    """The N x (N+2) solver matrix: Gram rows followed by both targets."""
    n = num_gen
    sh = shift_of(num_gen)
    m = [[0] * (n + 2) for _ in range(n)]
    for row in range(n):
        for col in range(n):
            if active[row] and active[col]:
                m[row][col] = tap(taps, abs(delta(idx[row], idx[col]))) >> sh
            elif row == col:
                m[row][col] = tap(taps, 0) >> sh
        if active[row]:
            m[row][n] = c_re[row]
            m[row][n + 1] = c_im[row]
    return m


def givens_rotation(m, k, i, peak):
    """Rotation (k, i) of the QR: zeroes m[i][k] against m[k][k].

    peak is a one-element list that keeps the largest magnitude met before
    any 20-bit wrap.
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
        x, y = wrap(x, 20), wrap(y, 20)
    m[k][k] = x
    m[i][k] = 0

    for col in range(k + 1, width):
        u, v = m[k][col], m[i][col]
        for step, s in enumerate(signs):
            u, v = u + s * (v >> step), v - s * (u >> step)
            peak[0] = max(peak[0], abs(u), abs(v))
            u, v = wrap(u, 20), wrap(v, 20)
        m[k][col], m[i][col] = u, v


def qr(m, num_gen, peak):
    """Givens QR in the fixed column order, in place."""
    for k in range(num_gen - 1):
        for i in range(k + 1, num_gen):
            givens_rotation(m, k, i, peak)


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


def solve(active, idx, c_re, c_im, taps, pivot_floor, num_gen, stats=None):
    """Weights of one cluster.

    Returns (weights, qr_peak): weights holds (w_re, w_im, event) for every
    active row in row order, and qr_peak is the largest magnitude met in
    QR. stats, when given, is a dict that receives qr_peak, acc_peak, the
    full weight list and the triangular matrix.
    """
    peak = [0]
    peak_acc = [0]
    m = gram(active, idx, c_re, c_im, taps, num_gen)
    for row in m:
        for value in row:
            peak[0] = max(peak[0], abs(value))
    qr(m, num_gen, peak)
    weights = back_substitute(m, num_gen, pivot_floor, peak_acc)
    if stats is not None:
        stats["qr_peak"] = peak[0]
        stats["acc_peak"] = peak_acc[0]
        stats["weights"] = weights
        stats["r"] = m
    result = [weights[row] for row in range(num_gen) if active[row]]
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
