#!/usr/bin/env python3
"""Writes the estimator unit bench's vectors to tests/cases/unit/estimator/."""

import os
import random
import sys

from estimator import (dmrs_covariance, dmrs_reference, estimate_hop, residual_covariance,
                       subcarriers)

OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                       "unit", "estimator")
END_MARK = 0xFFFFFFFF


def word(i, q):
    """Packs a complex sample as on the ring, I low and Q high."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def clip16(value):
    """Saturates to a signed 16-bit sample."""
    return max(-32768, min(32767, int(round(value))))


def make_case(rng, size, dmrs_count, extreme):
    """One hop: DMRS symbols, data symbols, rebuilt symbols and the expected results."""
    m_sc = subcarriers(size)
    group = rng.randrange(30)
    phi12 = rng.getrandbits(24)
    phi24 = rng.getrandbits(48)
    if dmrs_count == 1:
        n_symb, add_dmrs, hopping = rng.choice([(4, 0, 0), (4, 0, 1), (14, 0, 1), (9, 0, 1)])
    elif dmrs_count == 2:
        n_symb, add_dmrs, hopping = rng.choice([(14, 0, 0), (8, 0, 0), (14, 1, 1), (12, 1, 1)])
    else:
        n_symb, add_dmrs, hopping = rng.choice([(14, 1, 0), (10, 1, 0), (13, 1, 0)])
    dmrs_index = sorted(rng.sample(range(4), dmrs_count)) if dmrs_count < 4 else [0, 1, 2, 3]
    cs_list = [rng.randrange(12) for _ in range(4)]
    dmrs_cs = sum(c << (4 * j) for j, c in enumerate(cs_list))
    half = rng.randrange(2)
    n_data = rng.choice([1, 2, 3])

    amplitude = 30000 if extreme else rng.choice([64, 1024, 8192])
    noise = 20000 if extreme else amplitude / rng.choice([4, 16, 64])
    channel = []
    for a in range(4):
        base = (rng.gauss(0, amplitude), rng.gauss(0, amplitude))
        slope = (rng.gauss(0, amplitude / 40), rng.gauss(0, amplitude / 40))
        channel.append([(base[0] + slope[0] * k, base[1] + slope[1] * k) for k in range(m_sc)])

    refs = [dmrs_reference(size, group, phi12, phi24, cs_list[j]) for j in dmrs_index]
    y_dmrs = []
    for ref in refs:
        symbol = []
        for k in range(m_sc):
            row = []
            for a in range(4):
                hi, hq = channel[a][k]
                ri, rq = ref[k][0] / 4096, ref[k][1] / 4096
                row.append((clip16(hi * ri - hq * rq + rng.gauss(0, noise)),
                            clip16(hi * rq + hq * ri + rng.gauss(0, noise))))
            symbol.append(row)
        y_dmrs.append(symbol)

    s_data = []
    y_data = []
    for _ in range(n_data):
        if extreme:
            s_symbol = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                        for _ in range(m_sc)]
        else:
            s_symbol = [(clip16(rng.gauss(0, 2048)), clip16(rng.gauss(0, 2048)))
                        for _ in range(m_sc)]
        symbol = []
        for k in range(m_sc):
            row = []
            si, sq = s_symbol[k][0] / 2048, s_symbol[k][1] / 2048
            for a in range(4):
                hi, hq = channel[a][k]
                row.append((clip16(hi * si - hq * sq + rng.gauss(0, noise)),
                            clip16(hi * sq + hq * si + rng.gauss(0, noise))))
            symbol.append(row)
        s_data.append(s_symbol)
        y_data.append(symbol)

    h = estimate_hop(y_dmrs, refs)
    dmrs_terms, dmrs_count_out = dmrs_covariance(y_dmrs, h, refs)
    res_terms, res_count = residual_covariance(y_data, h, s_data)

    words = [size, group, n_symb, hopping | (add_dmrs << 1) | (half << 2), dmrs_cs,
             phi12, phi24 & 0xFFFFFFFF, phi24 >> 32, dmrs_count, n_data]
    words += dmrs_index
    for symbol in y_dmrs + y_data:
        for row in symbol:
            words += [word(i, q) for i, q in row]
    for s_symbol in s_data:
        words += [word(i, q) for i, q in s_symbol]
    for row in h:
        words += [word(i, q) for i, q in row]
    for terms, count in ((dmrs_terms, dmrs_count_out), (res_terms, res_count)):
        for t in terms:
            value = t & ((1 << 44) - 1)
            words += [value & 0xFFFFFFFF, value >> 32]
        words.append(count)
    return words


def main():
    """Writes cases.hex with every size, each hop length and a few extreme hops."""
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = random.Random(seed)
    words = []
    cases = 0
    for size in range(4):
        for dmrs_count in (1, 2, 4):
            words += make_case(rng, size, dmrs_count, False)
            cases += 1
    for size in (0, 3):
        words += make_case(rng, size, rng.choice([1, 2, 4]), True)
        cases += 1
    for _ in range(20):
        words += make_case(rng, rng.randrange(4), rng.choice([1, 2, 4]), False)
        cases += 1
    words.append(END_MARK)
    os.makedirs(OUT_DIR, exist_ok=True)
    with open(os.path.join(OUT_DIR, "cases.hex"), "w", encoding="ascii") as out:
        for value in words:
            out.write(f"{value:08x}\n")
    print(f"{cases} cases, {len(words)} words")


if __name__ == "__main__":
    main()
