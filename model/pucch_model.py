"""Receiver chain of pucch_rx, composed of the unit models."""

import numpy as np

import decoder
import estimator
import transform
import weights
from common import (dmrs_symbols, gold_sequence, hop_of_symbol, rm_encode,
                    scrambling_init)
from transmitter import dmrs_sequence, modulate, transform_precode

STATUS_RM = 0
STATUS_POLAR = 1
STATUS_UNSUPPORTED = 2
STATUS_MALFORMED = 3
STATUS_TAG_ERROR = 4


def check_descriptor(word):
    """Status of a descriptor word: None when accepted, else 2 or 3."""
    n_prb = (word >> 8) & 0xF
    n_symb = (word >> 12) & 0xF
    add_dmrs = (word >> 17) & 1
    hopping = (word >> 16) & 1
    rm_bits = (word >> 20) & 0xF
    if n_prb == 0 or n_prb > 8:
        return STATUS_MALFORMED
    if n_symb < 4 or n_symb > 14:
        return STATUS_MALFORMED
    if rm_bits in (1, 2) or rm_bits > 11:
        return STATUS_MALFORMED
    if (word >> 19) & 1 or word >> 56:
        return STATUS_MALFORMED
    for j in range(len(dmrs_symbols(n_symb, add_dmrs, hopping))):
        if (word >> (40 + 4 * j)) & 0xF > 11:
            return STATUS_MALFORMED
    if n_prb not in (1, 2, 4, 8):
        return STATUS_UNSUPPORTED
    return None


def bits_value(bits):
    """Integer of a payload, a0 in bit 0."""
    return sum(b << n for n, b in enumerate(bits))


def _complex_grid(re_symbols):
    """[symbol][k][a] (I, Q) tuples as a complex array."""
    array = np.array(re_symbols, dtype=float)
    return array[..., 0] + 1j * array[..., 1]


def _smooth(h):
    """[1 2 1] / 4 across subcarriers, the edge value repeated."""
    padded = np.concatenate([h[:1], h, h[-1:]])
    return (padded[:-2] + 2 * padded[1:-1] + padded[2:]) / 4


def _irc(cov, h):
    """MMSE-IRC weights of every subcarrier."""
    inverse = np.linalg.inv(cov)
    v = h @ inverse.T
    gamma = np.real(np.sum(np.conj(h) * v, axis=1))
    return v / (1 + gamma)[:, None]


_CODEBOOKS = {}


def _codebook(k):
    """Signs 1 - 2c of every (32,K) codeword, rows by payload value."""
    if k not in _CODEBOOKS:
        rows = [rm_encode([(value >> n) & 1 for n in range(k)])
                for value in range(1 << k)]
        _CODEBOOKS[k] = 1 - 2 * np.array(rows)
    return _CODEBOOKS[k]


def _rm_decide(llrs, k):
    """Payload with the largest correlation metric, and that metric."""
    q = np.zeros(32)
    for i, llr in enumerate(llrs):
        q[i % 32] += llr
    metrics = _codebook(k) @ q
    best = int(np.argmax(metrics))
    return best, float(metrics[best])


def reference_receive(desc, cell, re_symbols):
    """Floating-point receiver of both passes, for sanity checks."""
    y = _complex_grid(re_symbols)
    size = desc.subcarriers
    hops = 2 if desc.hopping else 1
    scramble = np.array(gold_sequence(
        scrambling_init(desc.rnti, cell.n_id), desc.coded_bits))

    estimates = []
    for hop in range(hops):
        own = [j for j, l in enumerate(desc.dmrs)
               if hop_of_symbol(l, desc.n_symb, desc.hopping) == hop]
        refs = [dmrs_sequence(size, cell, desc.dmrs_cs[j]) for j in own]
        symbols = [y[desc.dmrs[j]] for j in own]
        h = np.mean([_smooth(s * np.conj(r)[:, None])
                     for s, r in zip(symbols, refs)], axis=0)
        e = np.concatenate([s - h * r[:, None] for s, r in zip(symbols, refs)])
        estimates.append((h, e))

    def data_hop(l):
        """Hop of a symbol."""
        return hop_of_symbol(l, desc.n_symb, desc.hopping)

    def run_pass(residuals):
        """Descrambled LLRs of one pass from the residuals of each hop."""
        z = []
        for l in desc.data:
            h, _ = estimates[data_hop(l)]
            e = residuals[data_hop(l)]
            cov = e.T @ np.conj(e) / len(e) + cell.diag_load * np.eye(4)
            w = _irc(cov, h)
            x = np.sum(np.conj(w) * y[l], axis=1)
            z.append(np.fft.ifft(x) * np.sqrt(size))
        z = np.concatenate(z)
        if desc.pi2bpsk:
            turn = np.exp(-1j * np.pi / 2 * (np.arange(len(z)) % 2))
            soft = np.real(z * turn) + np.imag(z * turn)
            soft = soft * 2048 / 2 ** (cell.llr_shift + 1)
        else:
            soft = np.empty(2 * len(z))
            soft[0::2] = np.real(z) * 2048 / 2 ** cell.llr_shift
            soft[1::2] = np.imag(z) * 2048 / 2 ** cell.llr_shift
        llrs = np.clip(np.rint(soft), -128, 127).astype(int)
        llrs = np.where(scramble == 1, np.minimum(-llrs, 127), llrs)
        return [int(v) for v in llrs]

    first = [e for _, e in estimates]
    llrs_1 = run_pass(first)
    decision_1 = None
    if desc.rm_bits:
        decision_1 = _rm_decide(llrs_1, desc.rm_bits)
        bits = rm_encode([(decision_1[0] >> n) & 1 for n in range(desc.rm_bits)])
        coded = np.array([bits[i % 32] for i in range(desc.coded_bits)])
        scrambled = coded ^ scramble
        symbols = modulate(list(scrambled), desc.pi2bpsk)
    else:
        soft = np.clip(np.array(llrs_1), -64, 64) / 64
        soft = soft * (1 - 2 * scramble)
        if desc.pi2bpsk:
            turn = np.exp(1j * np.pi / 2 * (np.arange(len(soft)) % 2))
            symbols = turn * (soft + 1j * soft) / np.sqrt(2)
        else:
            symbols = (soft[0::2] + 1j * soft[1::2]) / np.sqrt(2)
    rebuilt = transform_precode(symbols, size)
    second = []
    for hop in range(hops):
        rows = [y[l] - estimates[hop][0] * rebuilt[d][:, None]
                for d, l in enumerate(desc.data) if data_hop(l) == hop]
        second.append(np.concatenate(rows))
    llrs_2 = run_pass(second)
    decision_2 = _rm_decide(llrs_2, desc.rm_bits) if desc.rm_bits else None
    return {"llrs_1": llrs_1, "llrs_2": llrs_2,
            "decision_1": decision_1, "decision_2": decision_2}


def _hop_symbols(desc, symbols, hop):
    """The symbols of a list that belong to one hop."""
    return [l for l in symbols if hop_of_symbol(l, desc.n_symb, desc.hopping) == hop]


def _combine_pass(desc, cell, re_symbols, estimates, covariances):
    """Weights, combining and inverse transform of every data symbol, then LLRs."""
    z_symbols = {}
    for hop, (h, (terms, count)) in enumerate(zip(estimates, covariances)):
        w, shift = weights.hop_weights(terms, count, h, cell.diag_load)
        for l in _hop_symbols(desc, desc.data, hop):
            x = weights.combine(re_symbols[l], w, shift)
            z_symbols[l] = transform.transform(x, True)
    z = [z_symbols[l] for l in desc.data]
    return decoder.demap(z, desc.pi2bpsk, cell.llr_shift, desc.rnti, cell.n_id)


def receive_passes(desc, cell, re_symbols):
    """Pass-1 and pass-2 LLRs and decisions of one occasion, bit for bit."""
    size = desc.subcarriers
    hops = 2 if desc.hopping else 1
    refs = [estimator.dmrs_reference(size, cell.group, cell.phi12, cell.phi24,
                                     desc.dmrs_cs[j]) for j in range(len(desc.dmrs))]
    estimates = []
    first = []
    for hop in range(hops):
        own = [j for j, l in enumerate(desc.dmrs)
               if hop_of_symbol(l, desc.n_symb, desc.hopping) == hop]
        y = [re_symbols[desc.dmrs[j]] for j in own]
        hop_refs = [refs[j] for j in own]
        h = estimator.estimate_hop(y, hop_refs)
        estimates.append(h)
        first.append(estimator.dmrs_covariance(y, h, hop_refs))
    llrs_1 = _combine_pass(desc, cell, re_symbols, estimates, first)

    n_data = len(desc.data)
    decision_1 = None
    if desc.rm_bits:
        decision_1 = decoder.rm_decode(llrs_1, desc.rm_bits)
        rebuilt = decoder.rm_rebuild(decision_1[0], n_data, size, desc.pi2bpsk,
                                     desc.rnti, cell.n_id)
    else:
        rebuilt = decoder.polar_rebuild(llrs_1, n_data, size, desc.pi2bpsk,
                                        desc.rnti, cell.n_id)
    s_symbols = {l: transform.transform(rebuilt[d], False) for d, l in enumerate(desc.data)}

    second = []
    for hop in range(hops):
        own = _hop_symbols(desc, desc.data, hop)
        second.append(estimator.residual_covariance(
            [re_symbols[l] for l in own], estimates[hop], [s_symbols[l] for l in own]))
    llrs_2 = _combine_pass(desc, cell, re_symbols, estimates, second)
    decision_2 = decoder.rm_decode(llrs_2, desc.rm_bits) if desc.rm_bits else None
    return {"llrs_1": llrs_1, "llrs_2": llrs_2,
            "decision_1": decision_1, "decision_2": decision_2}


def receive(desc, cell, re_symbols, tag_error=False):
    """UCI word and LLR frame of one accepted occasion."""
    result = receive_passes(desc, cell, re_symbols)
    if desc.rm_bits:
        if tag_error:
            return decoder.uci_word(desc.occ_id, STATUS_TAG_ERROR, desc.rm_bits), []
        bits_2, metric = result["decision_2"]
        bits_1, _ = result["decision_1"]
        return decoder.uci_word(desc.occ_id, STATUS_RM, desc.rm_bits, bits_value(bits_2),
                                metric, bits_value(bits_1)), []
    status = STATUS_TAG_ERROR if tag_error else STATUS_POLAR
    return (decoder.uci_word(desc.occ_id, status),
            decoder.llr_frame(desc.occ_id, tag_error, result["llrs_2"]))
