#!/usr/bin/env python3
"""Write the transform unit bench's cases to tests/cases/unit/transform/."""

import math
import os
import random

from transform import transform

SIZES = (12, 24, 48, 96)
HEADER = 0x80000000


def to_word(sample):
    """Pack an (I, Q) sample as the 32-bit bus word, I low."""
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def qpsk(rng, n, amplitude):
    """Random QPSK symbols of the given amplitude per component."""
    return [(rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))
            for _ in range(n)]


def uniform(rng, n, limit):
    """Uniform random components in [-limit, limit - 1]."""
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(n)]


def tone(n, bin_index, amplitude):
    """Complex exponential at one bin, rounded."""
    return [(int(round(amplitude * math.cos(2 * math.pi * bin_index * k / n))),
             int(round(amplitude * math.sin(2 * math.pi * bin_index * k / n))))
            for k in range(n)]


def symbols(rng, n):
    """The inputs of one size: typical, extreme and structured symbols."""
    cases = [
        qpsk(rng, n, 2048),
        qpsk(rng, n, 1448),
        uniform(rng, n, 4096),
        uniform(rng, n, 32768),
        [(32767, 32767)] * n,
        [(-32768, -32768)] * n,
        [(32767, -32768) if k % 2 else (-32768, 32767) for k in range(n)],
        [(0, 0)] * n,
        [(32767, 0)] + [(0, 0)] * (n - 1),
        tone(n, rng.randrange(n), 2000),
        tone(n, rng.randrange(n), 32767),
        uniform(rng, n, 8),
    ]
    for _ in range(4):
        cases.append(qpsk(rng, n, 2048))
    return cases


def write_cases(path, inverse, seed):
    """One case file: header, inputs and expected outputs per symbol."""
    rng = random.Random(seed)
    words = []
    count = 0
    order = []
    for n in SIZES:
        order.extend((n, x) for x in symbols(rng, n))
    rng.shuffle(order)
    for n, x in order:
        tag = rng.randrange(1 << 10)
        size = SIZES.index(n)
        words.append(HEADER | (size << 10) | tag)
        words.extend(to_word(s) for s in x)
        words.extend(to_word(s) for s in transform(x, inverse))
        count += 1
    words.append(0)
    with open(path, "w", encoding="ascii") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")
    return count, len(words)


def main():
    """Write both directions."""
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    folder = os.path.join(root, "tests", "cases", "unit", "transform")
    os.makedirs(folder, exist_ok=True)
    for name, inverse, seed in (("forward", False, 1), ("inverse", True, 2)):
        count, length = write_cases(os.path.join(folder, name + ".hex"), inverse, seed)
        print(f"{name}: {count} symbols, {length} words")


if __name__ == "__main__":
    main()
