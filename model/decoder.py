"""Demapper, Reed-Muller decoder, LLR frames and reconstruction, bit for bit."""

from common import RM_BASIS, gold_sequence, rm_encode, rnd, sat, scrambling_init

REBUILD_AMPLITUDE = 1448
SOFT_LIMIT = 64
SOFT_SHIFT = 6
LLR_MIN = -128
LLR_MAX = 127

# column index of each coded bit in the first-order part (a1..a5) and in the
# mask part (a6..a10)
FIRST_ORDER = [sum(int(row[k]) << (k - 1) for k in range(1, 6)) for row in RM_BASIS]
MASK_PART = [sum(int(row[k]) << (k - 6) for k in range(6, 11)) for row in RM_BASIS]
ROW_OF = {value: j for j, value in enumerate(FIRST_ORDER)}


def scrambling(rnti, n_id, length):
    """Scrambling bits c(0) .. c(length - 1) of an occasion."""
    return gold_sequence(scrambling_init(rnti, n_id), length)


def flip(llr):
    """Saturating negation of an 8-bit LLR."""
    return min(LLR_MAX, -llr)


def demap(z_symbols, pi2bpsk, llr_shift, rnti, n_id):
    """Descrambled 8-bit LLRs of one pass from the inverse transform's symbols."""
    samples = [z for symbol in z_symbols for z in symbol]
    per_sample = 1 if pi2bpsk else 2
    c = scrambling(rnti, n_id, len(samples) * per_sample)
    llrs = []
    for m, (i, q) in enumerate(samples):
        if pi2bpsk:
            total = q - i if m % 2 else i + q
            values = [sat(rnd(total, llr_shift + 1), 8)]
        else:
            values = [sat(rnd(i, llr_shift), 8), sat(rnd(q, llr_shift), 8)]
        for value in values:
            llrs.append(flip(value) if c[len(llrs)] else value)
    return llrs


def combine(llrs):
    """Repetition combining onto the 32 coded bits."""
    q = [0] * 32
    for i, llr in enumerate(llrs):
        q[i % 32] += llr
    return q


def hadamard(values):
    """Walsh-Hadamard transform of 32 values, W[u] = sum_v x[v] (-1)^(u.v)."""
    w = list(values)
    span = 1
    while span < 32:
        for base in range(0, 32, 2 * span):
            for k in range(base, base + span):
                a, b = w[k], w[k + span]
                w[k], w[k + span] = a + b, a - b
        span *= 2
    return w


def rm_decode(llrs, k):
    """Maximum-likelihood decision (a0 first) and peak metric of a (32,K) word."""
    q = combine(llrs)
    masks = 1 << max(0, k - 6)
    first_order = 1 << min(5, k - 1)
    best_metric = -1
    best_value = 0
    for mask in range(masks):
        r = [0] * 32
        for j in range(32):
            parity = bin(mask & MASK_PART[j]).count("1") & 1
            r[FIRST_ORDER[j]] = -q[j] if parity else q[j]
        w = hadamard(r)
        for u in range(first_order):
            metric = abs(w[u])
            value = (mask << 6) | (u << 1) | (1 if w[u] < 0 else 0)
            if metric > best_metric or (metric == best_metric and value < best_value):
                best_metric = metric
                best_value = value
    bits = [(best_value >> n) & 1 for n in range(k)]
    return bits, min(best_metric, 0xFFFF)


def bits_value(bits):
    """Payload bits a0, a1, ... as the integer sum a_n 2^n."""
    return sum(b << n for n, b in enumerate(bits))


def modulate(components, pi2bpsk):
    """Symbols from per-bit signed amplitudes, QPSK or pi/2-BPSK."""
    symbols = []
    if pi2bpsk:
        for m, value in enumerate(components):
            symbols.append((-value, value) if m % 2 else (value, value))
    else:
        for m in range(len(components) // 2):
            symbols.append((components[2 * m], components[2 * m + 1]))
    return symbols


def split(symbols, n_data):
    """Cut a symbol list into n_data equal data symbols."""
    size = len(symbols) // n_data
    return [symbols[d * size:(d + 1) * size] for d in range(n_data)]


def rm_rebuild(bits, n_data, n_sc, pi2bpsk, rnti, n_id):
    """Rebuilt time-domain symbols of every data symbol from a RM decision."""
    coded = rm_encode(bits)
    n_bits = n_data * n_sc * (1 if pi2bpsk else 2)
    c = scrambling(rnti, n_id, n_bits)
    components = [REBUILD_AMPLITUDE * (1 - 2 * (coded[i % 32] ^ c[i])) for i in range(n_bits)]
    return split(modulate(components, pi2bpsk), n_data)


def soft_component(llr):
    """Soft amplitude of one re-scrambled LLR."""
    clamped = max(-SOFT_LIMIT, min(SOFT_LIMIT, llr))
    return rnd(clamped * REBUILD_AMPLITUDE, SOFT_SHIFT)


def polar_rebuild(llrs, n_data, n_sc, pi2bpsk, rnti, n_id):
    """Soft rebuilt time-domain symbols of every data symbol from pass-1 LLRs."""
    n_bits = n_data * n_sc * (1 if pi2bpsk else 2)
    c = scrambling(rnti, n_id, n_bits)
    components = [soft_component(-llrs[i] if c[i] else llrs[i]) for i in range(n_bits)]
    return split(modulate(components, pi2bpsk), n_data)


def llr_words(llrs):
    """LLRs packed eight to a 64-bit word, first LLR in the low byte."""
    words = []
    for base in range(0, len(llrs), 8):
        word = 0
        for n, llr in enumerate(llrs[base:base + 8]):
            word |= (llr & 0xFF) << (8 * n)
        words.append(word)
    return words


def llr_frame(occ_id, tag_error, llrs):
    """Header and LLR words of one polar occasion's frame."""
    header = (occ_id & 0xFF) | (int(bool(tag_error)) << 8) | (len(llrs) << 16)
    return [header] + llr_words(llrs)


def uci_word(occ_id, status, rm_bits=0, payload=0, metric=0, payload_1=0):
    """64-bit UCI result word; payload fields only for status 0."""
    word = (occ_id & 0xFF) | (status << 8)
    if status in (0, 1, 4):
        word |= rm_bits << 12
    if status == 0:
        word |= (payload << 16) | (metric << 32) | (payload_1 << 48)
    return word
