"""Channel estimator and residual path, bit-exact with chan_est and residual."""

import math

from common import rnd, sat, wrap

SIZES = (12, 24, 48, 96)
ZC_LENGTH = {48: 47, 96: 89}

# phase grid of 1,024 steps per turn, amplitude 4,096
AMPLITUDE_BITS = 12
QUARTER = [int(math.floor((1 << AMPLITUDE_BITS) * math.cos(2 * math.pi * i / 1024) + 0.5))
           for i in range(257)]
SHIFT_PHASE = [(1024 * c + 6) // 12 for c in range(12)]
ZC_STEP = {47: 22310, 89: 11782}

ACC_BITS = 44
H_BITS = 16
U_BITS = 17
E_BITS = 18


def subcarriers(size):
    """Number of subcarriers from a size code (0 to 3) or a subcarrier count."""
    return SIZES[size] if size < 4 else size


def unpack_codes(codes, count):
    """Two-bit phase codes from a register value or a list."""
    if isinstance(codes, int):
        return [(codes >> (2 * n)) & 3 for n in range(count)]
    return list(codes)[:count]


def zc_root(n_zc, group):
    """Root q of the length-N_ZC sequence for group u and v = 0."""
    return (2 * n_zc * (group + 1) + 31) // 62


def phase_index(size, group, phi12_codes, phi24_codes, cs):
    """Phase of each reference element on the 1,024-step grid."""
    m_sc = subcarriers(size)
    phases = []
    if m_sc in ZC_LENGTH:
        n_zc = ZC_LENGTH[m_sc]
        q = zc_root(n_zc, group)
    elif m_sc == 12:
        codes = unpack_codes(phi12_codes, 12)
    else:
        codes = unpack_codes(phi24_codes, 24)
    for n in range(m_sc):
        if m_sc in ZC_LENGTH:
            m = n % n_zc
            t = (q * (m * (m + 1) // 2)) % n_zc
            base = -((t * ZC_STEP[n_zc] + 512) >> 10)
        else:
            base = 256 * codes[n] - 384
        phases.append((base + SHIFT_PHASE[(cs * n) % 12]) % 1024)
    return phases


def unit_phasor(p):
    """cos and sin of phase index p from the quarter-wave table."""
    quadrant, i = p >> 8, p & 255
    if quadrant == 0:
        return (QUARTER[i], QUARTER[256 - i])
    if quadrant == 1:
        return (-QUARTER[256 - i], QUARTER[i])
    if quadrant == 2:
        return (-QUARTER[i], -QUARTER[256 - i])
    return (QUARTER[256 - i], -QUARTER[i])


def dmrs_reference(size, group, phi12_codes, phi24_codes, cs):
    """Quantized DMRS reference r(n) of one symbol, amplitude 4,096."""
    return [unit_phasor(p) for p in phase_index(size, group, phi12_codes, phi24_codes, cs)]


def cmul(a, b):
    """Exact complex product a * b."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """Exact complex product a * conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def ls_symbol(y_symbol, ref):
    """Per-antenna LS values u = sat17(rnd(y conj(r), 12)) of one symbol."""
    out = []
    for y_re, r in zip(y_symbol, ref):
        row = []
        for y in y_re:
            z = cmul_conj(y, r)
            row.append((sat(rnd(z[0], 12), U_BITS), sat(rnd(z[1], 12), U_BITS)))
        out.append(row)
    return out


def smooth(u):
    """[1 2 1] sums across subcarriers with the edge value repeated."""
    m_sc = len(u)
    out = []
    for k in range(m_sc):
        left = u[max(k - 1, 0)]
        right = u[min(k + 1, m_sc - 1)]
        row = []
        for a in range(len(u[k])):
            row.append(tuple(left[a][c] + 2 * u[k][a][c] + right[a][c] for c in range(2)))
        out.append(row)
    return out


def estimate_hop(y_symbols, refs):
    """Smoothed LS estimate of one hop from its DMRS symbols, 16-bit I/Q."""
    shift = 2 + {1: 0, 2: 1, 4: 2}[len(y_symbols)]
    h = None
    for y_symbol, ref in zip(y_symbols, refs):
        s = smooth(ls_symbol(y_symbol, ref))
        if h is None:
            h = [[(0, 0)] * len(row) for row in s]
        h = [[tuple(sat(old[c] + rnd(new[c], shift), H_BITS) for c in range(2))
              for old, new in zip(h_row, s_row)] for h_row, s_row in zip(h, s)]
    return h


def dmrs_residual(y, h, r):
    """e = sat18(y - rnd(h r, 12)) of one antenna sample."""
    x = cmul(h, r)
    return (sat(y[0] - rnd(x[0], 12), E_BITS), sat(y[1] - rnd(x[1], 12), E_BITS))


def data_residual(y, h, s):
    """e = sat18(y - rnd(h s, 11)) of one antenna sample, s in units of 2,048."""
    x = cmul(h, s)
    return (sat(y[0] - rnd(x[0], 11), E_BITS), sat(y[1] - rnd(x[1], 11), E_BITS))


def outer_terms(e):
    """The 16 covariance terms of one RE in bus order."""
    terms = [e[a][0] * e[a][0] + e[a][1] * e[a][1] for a in range(4)]
    for i, j in ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)):
        re, im = cmul_conj(e[i], e[j])
        terms += [re, im]
    return terms


def accumulate(residuals):
    """Wrapped 44-bit sums of the outer products of a list of REs."""
    sums = [0] * 16
    for e in residuals:
        sums = [wrap(s + t, ACC_BITS) for s, t in zip(sums, outer_terms(e))]
    return sums, len(residuals)


def dmrs_covariance(y_symbols, h, refs):
    """Covariance of the DMRS residuals of one hop: (terms, count)."""
    residuals = []
    for y_symbol, ref in zip(y_symbols, refs):
        for k, y_re in enumerate(y_symbol):
            residuals.append([dmrs_residual(y, h[k][a], ref[k]) for a, y in enumerate(y_re)])
    return accumulate(residuals)


def residual_covariance(y_symbols, h, s_symbols):
    """Covariance of the data residuals of one hop: (terms, count)."""
    residuals = []
    for y_symbol, s_symbol in zip(y_symbols, s_symbols):
        for k, y_re in enumerate(y_symbol):
            residuals.append([data_residual(y, h[k][a], s_symbol[k]) for a, y in enumerate(y_re)])
    return accumulate(residuals)
