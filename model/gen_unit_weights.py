#!/usr/bin/env python3
"""Writes the weight unit's test vectors (covariance, h, y and the model's w and x)."""

import argparse
import math
import os

import numpy as np

from weights import PAIRS, combine, hop_weights

SIZES = (12, 24, 48, 96)


def word(pairs):
    """128-bit word of four (I, Q) pairs, antenna a in bits 32a+31:32a."""
    value = 0
    for a, (i, q) in enumerate(pairs):
        value |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * a)
    return value


def clip16(values):
    """Round and clip complex values to 16-bit I and Q."""
    re = np.clip(np.round(values.real), -32768, 32767).astype(int)
    im = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return re, im


def gaussian(rng, shape):
    """Unit-power complex Gaussian samples."""
    return (rng.normal(size=shape) + 1j * rng.normal(size=shape)) / math.sqrt(2)


def random_hop(rng, size, special):
    """Covariance terms, count, load, h and one data symbol y of a random hop."""
    amp_h = 2.0 ** rng.uniform(6, 13)
    amp_n = 2.0 ** rng.uniform(2, 12)
    inr = rng.uniform(0, 40)
    if amp_n * 10 ** (inr / 20) > 2 ** 14:
        inr = 20 * math.log10(2 ** 14 / amp_n)
    count = int(rng.choice((12, 24, 48, 96, 192, 288, 384, 576, 672, 960, 1152)))
    load = 16 if rng.random() < 0.5 else int(rng.integers(0, 1 << 12))

    channel = gaussian(rng, 4) * amp_h
    spread = gaussian(rng, (size, 4)) * rng.uniform(0, 0.6)
    h = channel[None, :] * (1 + spread)
    signature = gaussian(rng, 4)
    amp_i = amp_n * 10 ** (inr / 20)

    residual = gaussian(rng, (count, 4)) * amp_n
    residual += gaussian(rng, (count, 1)) * amp_i * signature[None, :]
    e_re, e_im = clip16(residual)
    e = e_re + 1j * e_im

    symbols = np.exp(1j * (math.pi / 4 + math.pi / 2 * rng.integers(0, 4, size)))
    y = h * symbols[:, None] + gaussian(rng, (size, 4)) * amp_n
    y += gaussian(rng, (size, 1)) * amp_i * signature[None, :]

    if special == "zero_cov":
        e = np.zeros((count, 4))
    elif special == "zero_h":
        h = np.zeros((size, 4))
    elif special == "max_h":
        h = np.full((size, 4), 32767 - 32768j)
    elif special == "no_load":
        load = 0
    elif special == "count_zero":
        count = 0

    cov = e.T @ e.conj()
    terms = [int(round(cov[a, a].real)) for a in range(4)]
    for i, j in PAIRS:
        terms += [int(round(cov[i, j].real)), int(round(cov[i, j].imag))]
    if special == "count_zero":
        terms = [t // 96 for t in terms]
    elif special == "wild":
        terms = [int(rng.integers(-(1 << 43), 1 << 43)) for _ in range(16)]
        count = int(rng.integers(0, 2048))
    elif special == "full_scale":
        terms = [(1 << 43) - 1] * 4 + [int(rng.choice((-1, 1))) * ((1 << 43) - 1) for _ in range(12)]

    h_re, h_im = clip16(h)
    y_re, y_im = clip16(y)
    h_list = [[(int(h_re[k, a]), int(h_im[k, a])) for a in range(4)] for k in range(size)]
    y_list = [[(int(y_re[k, a]), int(y_im[k, a])) for a in range(4)] for k in range(size)]
    return terms, count, load, h_list, y_list


def main():
    """Generate the vector files."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--hops", type=int, default=60, help="hops per size")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--special", default=None, help="give every hop this special case")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
                                                      "cases", "unit", "weights"))
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    specials = ("zero_cov", "zero_h", "max_h", "no_load", "count_zero", "wild", "full_scale")

    meta, cov, h_words, w_words, y_words, x_words = [], [], [], [], [], []
    for n in range(args.hops * len(SIZES)):
        size_code = n % len(SIZES)
        size = SIZES[size_code]
        special = specials[n // len(SIZES)] if n // len(SIZES) < len(specials) else None
        if args.special:
            special = args.special
        terms, count, load, h, y = random_hop(rng, size, special)
        w, shift = hop_weights(terms, count, h, load)
        x = combine(y, w, shift)
        half = n % 2
        meta.append(size_code | (half << 2) | (count << 3) | (load << 14) | (shift << 30))
        cov += [t & ((1 << 44) - 1) for t in terms]
        h_words += [word(v) for v in h]
        w_words += [word(v) for v in w]
        y_words += [word(v) for v in y]
        x_words += [(i & 0xFFFF) | ((q & 0xFFFF) << 16) for i, q in x]

    os.makedirs(args.out, exist_ok=True)
    files = (("meta.hex", [len(meta)] + meta, 10), ("cov.hex", cov, 11), ("h.hex", h_words, 32),
             ("w.hex", w_words, 32), ("y.hex", y_words, 32), ("x.hex", x_words, 8))
    for name, values, digits in files:
        with open(os.path.join(args.out, name), "w", encoding="ascii") as out:
            for value in values:
                out.write(f"{value:0{digits}x}\n")


if __name__ == "__main__":
    main()
