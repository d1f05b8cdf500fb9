"""MMSE-IRC weights of a hop and the combiner, bit-exact with irc_weights and combiner."""

from common import rnd, sat

# covariance normalization
R_TOP = 23
FLOOR = 8
DQ_MIN = 1 << 26

# lower-triangle order of the off-diagonal terms on the covariance bus
PAIRS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))

DEN_MAX = (1 << 48) - 1
SHIFT_MAX = 31
SHIFT_SPAN = 12


def sym18(value):
    """Clamp to +-(2^17 - 1), so that every entry can be negated in 18 bits."""
    return max(-131071, min(131071, value))


def bitlen(value):
    """Bits of a non-negative integer (0 for 0)."""
    return value.bit_length()


def isqrt(value):
    """Floor square root of a 48-bit value, one root bit per step as in the RTL."""
    remainder = 0
    root = 0
    for step in range(23, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * step)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root


def recip(value, bits):
    """Reciprocal mantissa of bits bits and exponent: 1/value is about mant * 2^-(bits - 1 + exp)."""
    value = max(value, 1)
    exp = bitlen(value)
    if exp > bits + 1:
        norm = value >> (exp - bits - 1)
    else:
        norm = value << (bits + 1 - exp)
    return ((1 << (2 * bits)) - 1) // norm, exp


def normalize(cov_terms, count, diag_load):
    """Normalized covariance (diagonal, lower triangle) and its shift."""
    diag = [max(0, cov_terms[a] + count * diag_load) for a in range(4)]
    top = max(max(diag), 1)
    shift = bitlen(top) - R_TOP
    r_diag = [sat(rnd(d, shift) + FLOOR, 25) for d in diag]
    r_low = {}
    for p, (i, j) in enumerate(PAIRS):
        r_low[(i, j)] = (sat(rnd(cov_terms[4 + 2 * p], shift), 25),
                         sat(rnd(cov_terms[5 + 2 * p], shift), 25))
    return r_diag, r_low, shift


def cholesky(r_diag, r_low):
    """Reciprocal diagonal a (2^-25) and lower factor L (2^-12) of the normalized covariance."""
    a = [0] * 4
    m = [None] * 4
    low = {}
    for j in range(4):
        dq = r_diag[j] << 24
        for k in range(j):
            lr, li = low[(j, k)]
            dq -= lr * lr + li * li
        dq = max(dq, DQ_MIN)
        mant, exp = recip(isqrt(dq), 24)
        a[j] = rnd(mant, exp - 14)
        m[j] = (mant, exp)
        for i in range(j + 1, 4):
            nr = r_low[(i, j)][0] << 24
            ni = r_low[(i, j)][1] << 24
            for k in range(j):
                xr, xi = low[(i, k)]
                yr, yi = low[(j, k)]
                nr -= xr * yr + xi * yi
                ni -= xi * yr - xr * yi
            nr = sat(rnd(nr, 23), 25)
            ni = sat(rnd(ni, 23), 25)
            low[(i, j)] = (sat(rnd(nr * m[j][0], m[j][1]), 25), sat(rnd(ni * m[j][0], m[j][1]), 25))
    return a, m, low


def inverse_factor(a, m, low):
    """Off-diagonal entries of A = L^-1 (2^-25), column by column."""
    inv = {}
    for j in range(3):
        for i in range(j + 1, 4):
            lr, li = low[(i, j)]
            sr = lr * a[j]
            si = li * a[j]
            for k in range(j + 1, i):
                lr, li = low[(i, k)]
                ar, ai = inv[(k, j)]
                sr += lr * ar - li * ai
                si += lr * ai + li * ar
            sr = sat(rnd(sr, 23), 25)
            si = sat(rnd(si, 23), 25)
            inv[(i, j)] = (sat(-rnd(sr * m[i][0], m[i][1]), 25), sat(-rnd(si * m[i][0], m[i][1]), 25))
    return inv


def entry(a, inv, i, j):
    """A[i][j] as a complex pair (zero above the diagonal)."""
    if i == j:
        return (a[i], 0)
    if i > j:
        return inv[(i, j)]
    return (0, 0)


def inverse(a, inv):
    """R^-1 = A^H A, normalized to 18 bits: diagonal, lower triangle and its exponent."""
    raw_diag = []
    for i in range(4):
        total = 0
        for k in range(i, 4):
            xr, xi = entry(a, inv, k, i)
            total += xr * xr + xi * xi
        raw_diag.append(total)
    exp = bitlen(max(raw_diag)) - 17
    p_diag = [sym18(rnd(d, exp)) for d in raw_diag]
    p_low = {}
    for i, j in PAIRS:
        tr = 0
        ti = 0
        for k in range(i, 4):
            xr, xi = entry(a, inv, k, i)
            yr, yi = entry(a, inv, k, j)
            tr += xr * yr + xi * yi
            ti += xr * yi - xi * yr
        p_low[(i, j)] = (sym18(rnd(tr, exp)), sym18(rnd(ti, exp)))
    return p_diag, p_low, exp


def p_entry(p_diag, p_low, a, b):
    """P[a][b] from the stored diagonal and lower triangle."""
    if a == b:
        return (p_diag[a], 0)
    if a > b:
        return p_low[(a, b)]
    pr, pi = p_low[(b, a)]
    return (pr, -pi)


def filtered(p_diag, p_low, h_k):
    """G = rnd(P h, 11) for one subcarrier."""
    g = []
    for a in range(4):
        gr = 0
        gi = 0
        for b in range(4):
            pr, pi = p_entry(p_diag, p_low, a, b)
            hr, hi = h_k[b]
            gr += pr * hr - pi * hi
            gi += pr * hi + pi * hr
        g.append((sat(rnd(gr, 11), 25), sat(rnd(gi, 11), 25)))
    return g


def gain(h_k, g):
    """gamma' = Re(h^H G)."""
    total = 0
    for a in range(4):
        total += h_k[a][0] * g[a][0] + h_k[a][1] * g[a][1]
    return total


def hop_setup(cov_terms, count, diag_load):
    """Per-hop state: P, the offset K and the safe output shift."""
    count = max(count, 1)
    r_diag, r_low, r_shift = normalize(cov_terms, count, diag_load)
    a, m, low = cholesky(r_diag, r_low)
    inv = inverse_factor(a, m, low)
    p_diag, p_low, p_exp = inverse(a, inv)

    count_mant, count_exp = recip(count, 24)
    k_shift = p_exp + count_exp - r_shift - 16
    offset = min(rnd(count_mant, k_shift), DEN_MAX)

    trace_bits = bitlen(count * sum(p_diag))
    safe = (60 - p_exp + r_shift - trace_bits) >> 1
    return p_diag, p_low, offset, safe


def hop_weights(cov_terms, count, h, diag_load):
    """Weights w[k][a] of one hop as (I, Q) and the combiner shift."""
    p_diag, p_low, offset, safe = hop_setup(cov_terms, count, diag_load)
    shift = None
    w = []
    for k, h_k in enumerate(h):
        g = filtered(p_diag, p_low, h_k)
        den = min(max(offset + gain(h_k, g), 0), DEN_MAX)
        mant, exp = recip(den, 14)
        if shift is None:
            peak = max(max(abs(gr), abs(gi)) for gr, gi in g)
            first = exp - bitlen(peak) - 1
            shift = min(max(first, safe), safe + SHIFT_SPAN)
            shift = min(max(shift, 0), SHIFT_MAX)
        out_shift = max(exp + 2 - shift, 0)
        w.append([(sat(rnd(gr * mant, out_shift), 16), sat(rnd(gi * mant, out_shift), 16))
                  for gr, gi in g])
    if shift is None:
        shift = min(max(safe, 0), SHIFT_MAX)
    return w, shift


def combine(y_symbol, w, shift):
    """x[k] = sat16(rnd(sum_a conj(w_a) y_a, shift)) for one symbol."""
    x = []
    for k, y_k in enumerate(y_symbol):
        xr = 0
        xi = 0
        for a in range(4):
            wr, wi = w[k][a]
            yr, yi = y_k[a]
            xr += wr * yr + wi * yi
            xi += wr * yi - wi * yr
        x.append((sat(rnd(xr, shift), 16), sat(rnd(xi, shift), 16)))
    return x
