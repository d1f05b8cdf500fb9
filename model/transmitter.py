"""UE side and radio channel of PUCCH format 3 test occasions."""

import math
from dataclasses import dataclass, field

import numpy as np

from common import (dmrs_symbols, gold_sequence, hop_of_symbol, rm_encode,
                    scrambling_init)

SIZES = {1: 0, 2: 1, 4: 2, 8: 3}


@dataclass
class Descriptor:
    occ_id: int
    n_prb: int
    n_symb: int
    hopping: bool = False
    add_dmrs: bool = False
    pi2bpsk: bool = False
    rm_bits: int = 11
    rnti: int = 0
    dmrs_cs: list = field(default_factory=lambda: [0, 0, 0, 0])
    reserved: int = 0

    def word(self):
        """The 64-bit descriptor word of the interface."""
        cs = 0
        for j, value in enumerate(self.dmrs_cs):
            cs |= (value & 0xF) << (4 * j)
        value = self.occ_id & 0xFF
        value |= (self.n_prb & 0xF) << 8
        value |= (self.n_symb & 0xF) << 12
        value |= int(self.hopping) << 16
        value |= int(self.add_dmrs) << 17
        value |= int(self.pi2bpsk) << 18
        value |= (self.rm_bits & 0xF) << 20
        value |= (self.rnti & 0xFFFF) << 24
        value |= cs << 40
        return value | self.reserved

    @property
    def subcarriers(self):
        """Subcarriers of the occasion."""
        return 12 * self.n_prb

    @property
    def dmrs(self):
        """DMRS symbol indices in time order."""
        return dmrs_symbols(self.n_symb, self.add_dmrs, self.hopping)

    @property
    def data(self):
        """Data symbol indices in time order."""
        return [l for l in range(self.n_symb) if l not in self.dmrs]

    @property
    def coded_bits(self):
        """E, the number of coded bits of the occasion."""
        per_symbol = self.subcarriers * (1 if self.pi2bpsk else 2)
        return per_symbol * len(self.data)


@dataclass
class Cell:
    group: int = 0
    n_id: int = 0
    phi12: list = field(default_factory=lambda: [0] * 12)
    phi24: list = field(default_factory=lambda: [0] * 24)
    llr_shift: int = 4
    diag_load: int = 16

    def registers(self):
        """(address, value) pairs that configure the cell."""
        phi12 = sum(c << (2 * n) for n, c in enumerate(self.phi12))
        phi24 = sum(c << (2 * n) for n, c in enumerate(self.phi24))
        return [
            (0x004, (self.group & 0x1F) | ((self.n_id & 0x3FF) << 16)),
            (0x008, self.llr_shift & 0x7),
            (0x00C, self.diag_load & 0xFFFF),
            (0x010, phi12),
            (0x014, phi24 & 0xFFFFFFFF),
            (0x018, phi24 >> 32),
        ]


def random_cell(rng):
    """A cell with random group, identity and phase codes."""
    return Cell(
        group=int(rng.integers(0, 30)),
        n_id=int(rng.integers(0, 1024)),
        phi12=[int(c) for c in rng.integers(0, 4, 12)],
        phi24=[int(c) for c in rng.integers(0, 4, 24)],
        llr_shift=int(rng.integers(4, 7)),
    )


def base_sequence(size, cell):
    """Low-PAPR base sequence of TS 38.211, clause 5.2.2, v = 0."""
    if size == 12:
        return np.exp(1j * np.pi / 4 * (2 * np.array(cell.phi12) - 3))
    if size == 24:
        return np.exp(1j * np.pi / 4 * (2 * np.array(cell.phi24) - 3))
    n_zc = {48: 47, 96: 89}[size]
    q_bar = n_zc * (cell.group + 1) / 31
    q = math.floor(q_bar + 0.5)
    m = np.arange(size) % n_zc
    return np.exp(-1j * np.pi * q * m * (m + 1) / n_zc)


def dmrs_sequence(size, cell, cyclic_shift):
    """DMRS of one symbol, TS 38.211, clause 6.4.1.3.3.1."""
    alpha = 2 * np.pi * cyclic_shift / 12
    return np.exp(1j * alpha * np.arange(size)) * base_sequence(size, cell)


def encode(desc, payload, rng):
    """Rate-matched coded bits: RM(32,K) repeated (TS 38.212, clause 5.4.3), or random for polar."""
    if desc.rm_bits == 0:
        return [int(b) for b in rng.integers(0, 2, desc.coded_bits)]
    code = rm_encode(payload)
    return [code[i % 32] for i in range(desc.coded_bits)]


def scramble(bits, rnti, n_id):
    """PUCCH scrambling, TS 38.211, clause 6.3.2.6.1."""
    c = gold_sequence(scrambling_init(rnti, n_id), len(bits))
    return [b ^ s for b, s in zip(bits, c)]


def modulate(bits, pi2bpsk):
    """QPSK or pi/2-BPSK symbols of TS 38.211, clause 5.1."""
    b = 1 - 2 * np.array(bits, dtype=float)
    if pi2bpsk:
        turn = np.exp(1j * np.pi / 2 * (np.arange(len(b)) % 2))
        return turn * (b + 1j * b) / np.sqrt(2)
    return (b[0::2] + 1j * b[1::2]) / np.sqrt(2)


def transform_precode(symbols, size):
    """Transform precoding of TS 38.211, clause 6.3.2.6.4, per data symbol."""
    blocks = np.reshape(symbols, (-1, size))
    return np.fft.fft(blocks, axis=1) / np.sqrt(size)


def resource_grid(desc, cell, bits):
    """Transmitted subcarrier values of every symbol, [symbol][k]."""
    size = desc.subcarriers
    grid = np.zeros((desc.n_symb, size), dtype=complex)
    for j, l in enumerate(desc.dmrs):
        grid[l] = dmrs_sequence(size, cell, desc.dmrs_cs[j])
    scrambled = scramble(bits, desc.rnti, cell.n_id)
    data = transform_precode(modulate(scrambled, desc.pi2bpsk), size)
    for d, l in enumerate(desc.data):
        grid[l] = data[d]
    return grid


@dataclass
class Channel:
    snr_db: float = 20.0
    sir_db: float = 0.0
    selective: bool = True
    amplitude: float = 1024.0


def propagate(desc, grid, channel, rng):
    """Received REs with four antennas, [symbol][k][a] as (I, Q) integers."""
    size = desc.subcarriers
    k = np.arange(size)
    noise = channel.amplitude * 10 ** (-channel.snr_db / 20)
    interferer = channel.amplitude * 10 ** (-channel.sir_db / 20)
    hops = 2 if desc.hopping else 1
    gains = []
    for hop in range(hops):
        direct = _gaussian(rng, 4)
        if channel.selective:
            echo = 0.4 * _gaussian(rng, 4)
            slope = np.exp(-2j * np.pi * k * rng.uniform(0.001, 0.004))
            h = direct[None, :] + echo[None, :] * slope[:, None]
        else:
            h = np.tile(direct, (size, 1))
        gains.append((h, _gaussian(rng, 4)))
    received = np.zeros((desc.n_symb, size, 4), dtype=complex)
    for l in range(desc.n_symb):
        h, g = gains[hop_of_symbol(l, desc.n_symb, desc.hopping)]
        other = (rng.choice([-1, 1], size) + 1j * rng.choice([-1, 1], size)) / np.sqrt(2)
        received[l] = channel.amplitude * h * grid[l][:, None]
        received[l] += interferer * other[:, None] * g[None, :]
        received[l] += noise * _gaussian(rng, (size, 4))
    return quantize(received)


def _gaussian(rng, shape):
    """Circular complex Gaussian values of unit power."""
    return (rng.normal(size=shape) + 1j * rng.normal(size=shape)) / np.sqrt(2)


def quantize(values):
    """Round to 16-bit I and Q, as (I, Q) tuples in nested lists."""
    i = np.clip(np.rint(values.real), -32768, 32767).astype(int)
    q = np.clip(np.rint(values.imag), -32768, 32767).astype(int)
    return [[[(int(i[l, k, a]), int(q[l, k, a])) for a in range(values.shape[2])]
             for k in range(values.shape[1])] for l in range(values.shape[0])]


def transmit(desc, cell, channel, rng, payload=None):
    """Payload, coded bits and received REs of one occasion."""
    if payload is None and desc.rm_bits:
        payload = [int(b) for b in rng.integers(0, 2, desc.rm_bits)]
    bits = encode(desc, payload, rng)
    grid = resource_grid(desc, cell, bits)
    return payload, bits, propagate(desc, grid, channel, rng)
