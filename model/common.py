"""Arithmetic primitives and standard tables shared by every unit model."""

# Basis sequences of the (32, K) Reed-Muller code, TS 38.212 Table 5.3.3.3-1.
# Row i holds M(i,0) .. M(i,10).
RM_BASIS = [
    "11000000001",
    "11100000011",
    "10010010111",
    "10110000101",
    "11110001001",
    "11001011101",
    "10101010111",
    "10011001101",
    "11011001011",
    "10111010011",
    "10100111011",
    "11100110101",
    "10010101111",
    "11010101011",
    "10001101001",
    "11001111011",
    "11101110010",
    "10011100100",
    "11011111000",
    "10000110000",
    "10100010001",
    "11010000011",
    "10001001101",
    "11101000111",
    "11111011110",
    "11000111001",
    "10110100110",
    "11110101110",
    "10101110100",
    "10111111100",
    "11111111111",
    "10000000000",
]

# DMRS symbol positions of PUCCH format 3, TS 38.211 Table 6.4.1.3.3.2-1,
# indexed by (n_symb, additional DMRS). Hopping does not change them except at
# four symbols.
DMRS_POSITIONS = {
    (4, False): (1,),
    (5, False): (0, 3),
    (6, False): (1, 4),
    (7, False): (1, 4),
    (8, False): (1, 5),
    (9, False): (1, 6),
    (10, False): (2, 7),
    (11, False): (2, 7),
    (12, False): (2, 8),
    (13, False): (2, 9),
    (14, False): (3, 10),
    (10, True): (1, 3, 6, 8),
    (11, True): (1, 3, 6, 9),
    (12, True): (1, 4, 7, 10),
    (13, True): (1, 4, 7, 11),
    (14, True): (1, 5, 8, 12),
}


def dmrs_symbols(n_symb, add_dmrs, hopping):
    """Indices of the DMRS symbols of an occasion, in time order."""
    if n_symb == 4 and hopping:
        return (0, 2)
    if n_symb < 10:
        add_dmrs = False
    return DMRS_POSITIONS[(n_symb, bool(add_dmrs))]


def hop_of_symbol(symbol, n_symb, hopping):
    """Hop 0 holds the first floor(n_symb / 2) symbols when hopping."""
    if not hopping:
        return 0
    return 0 if symbol < n_symb // 2 else 1


def rm_encode(bits):
    """32 coded bits of a payload a0, a1, ... (TS 38.212 clause 5.3.3.3)."""
    coded = []
    for row in RM_BASIS:
        value = 0
        for n, a in enumerate(bits):
            value ^= a & int(row[n])
        coded.append(value)
    return coded


def gold_sequence(c_init, length):
    """Pseudo-random sequence c(n) of TS 38.211 clause 5.2.1."""
    n_c = 1600
    total = n_c + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) & 1
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) & 1
    return [(x1[n + n_c] + x2[n + n_c]) & 1 for n in range(length)]


def scrambling_init(rnti, n_id):
    """c_init of the PUCCH scrambling, TS 38.211 clause 6.3.2.6.1."""
    return (rnti << 15) + n_id


def rnd(value, shift):
    """Round half up and shift right by shift bits, on integers."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    """Clamp to a signed width-bit integer."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def wrap(value, width):
    """Two's-complement wrap to width bits."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value
