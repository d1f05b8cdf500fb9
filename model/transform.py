"""Bit-exact model of the 12, 24, 48 and 96-point transforms (dft_engine)."""

import math

from common import rnd, sat

TWIDDLE_BITS = 12
QUARTER = 24


def fixed(value):
    """Round a real coefficient to the twiddle format."""
    return int(math.floor(value * (1 << TWIDDLE_BITS) + 0.5))


# radix-3 coefficients (c, c / 2, c sqrt(3) / 2) by the parity of m, where
# N = 3 * 2^m; c = 1 / sqrt(3) for even m and sqrt(2 / 3) for odd m
RADIX3_COEFFS = {
    0: (fixed(1 / math.sqrt(3)), fixed(0.5 / math.sqrt(3)), fixed(0.5)),
    1: (fixed(math.sqrt(2 / 3)), fixed(0.5 * math.sqrt(2 / 3)), fixed(math.sqrt(0.5))),
}

# cos(2 pi i / 96) in the twiddle format for i = 0 .. 24
COS_TABLE = [fixed(math.cos(2 * math.pi * i / 96)) for i in range(QUARTER + 1)]


def log2_of_size(n):
    """m of N = 3 * 2^m for the supported sizes."""
    table = {12: 2, 24: 3, 48: 4, 96: 5}
    return table[n]


def twiddle(exponent, inverse):
    """W_96^exponent for exponents 0 .. 47 in the twiddle format, conjugated when inverse."""
    if exponent <= QUARTER:
        real = COS_TABLE[exponent]
        imag = COS_TABLE[QUARTER - exponent]
    else:
        real = -COS_TABLE[2 * QUARTER - exponent]
        imag = COS_TABLE[exponent - QUARTER]
    if not inverse:
        imag = -imag
    return real, imag


def butterfly2(a, b, w, shift):
    """Radix-2 decimation-in-frequency butterfly with its rounding and saturation."""
    sum_r = a[0] + b[0]
    sum_i = a[1] + b[1]
    dif_r = a[0] - b[0]
    dif_i = a[1] - b[1]
    top = (sat(rnd(sum_r, shift), 16), sat(rnd(sum_i, shift), 16))
    prod_r = dif_r * w[0] - dif_i * w[1]
    prod_i = dif_r * w[1] + dif_i * w[0]
    bottom = (sat(rnd(prod_r, TWIDDLE_BITS + shift), 16),
              sat(rnd(prod_i, TWIDDLE_BITS + shift), 16))
    return top, bottom


def butterfly3(x0, x1, x2, coeffs, inverse):
    """Scaled radix-3 butterfly of the last stage."""
    c_u, c_v, c_t = coeffs
    p = (x1[0] + x2[0], x1[1] + x2[1])
    t = (x1[0] - x2[0], x1[1] - x2[1])
    u = (x0[0] + p[0], x0[1] + p[1])
    v = (2 * x0[0] - p[0], 2 * x0[1] - p[1])
    big_u = (rnd(u[0] * c_u, TWIDDLE_BITS), rnd(u[1] * c_u, TWIDDLE_BITS))
    big_v = (rnd(v[0] * c_v, TWIDDLE_BITS), rnd(v[1] * c_v, TWIDDLE_BITS))
    big_z = (rnd(t[0] * c_t, TWIDDLE_BITS), rnd(t[1] * c_t, TWIDDLE_BITS))
    sign = -1 if inverse else 1
    y0 = (sat(big_u[0], 16), sat(big_u[1], 16))
    y1 = (sat(big_v[0] + sign * big_z[1], 16), sat(big_v[1] - sign * big_z[0], 16))
    y2 = (sat(big_v[0] - sign * big_z[1], 16), sat(big_v[1] + sign * big_z[0], 16))
    return y0, y1, y2


def bit_reverse(value, width):
    """Reverse the low width bits of value."""
    result = 0
    for bit in range(width):
        result |= ((value >> bit) & 1) << (width - 1 - bit)
    return result


def transform(x, inverse):
    """Orthonormal N-point DFT (forward) or IDFT (inverse) of (I, Q) integer tuples."""
    n = len(x)
    m = log2_of_size(n)
    data = [(int(i), int(q)) for i, q in x]

    for j in range(m - 1, -1, -1):
        span = 3 << j
        shift = (m - j) & 1
        for block in range(0, n, 2 * span):
            for k in range(span):
                w = twiddle(k << (4 - j), inverse)
                top, bottom = butterfly2(data[block + k], data[block + k + span], w, shift)
                data[block + k] = top
                data[block + k + span] = bottom

    coeffs = RADIX3_COEFFS[m & 1]
    for base in range(0, n, 3):
        data[base], data[base + 1], data[base + 2] = butterfly3(
            data[base], data[base + 1], data[base + 2], coeffs, inverse)

    low_mask = (1 << m) - 1
    return [data[3 * bit_reverse(k & low_mask, m) + (k >> m)] for k in range(n)]
