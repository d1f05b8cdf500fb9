#!/usr/bin/env python3
"""Writes the unit cases of the demapper, decoder and reconstruction benches."""

import os
import random
import sys

import decoder
from common import rm_encode

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
OUT = os.path.join(ROOT, "tests", "cases", "unit", "decoder")

# command codes shared with the benches
OP_END = 0x00
OP_OCC = 0x01
OP_PASS = 0x02
OP_WAIT = 0x03
OP_LRD = 0x04
OP_REJECT = 0x05
OP_IDLE = 0x06
OP_RESET = 0x07
OP_DECISION = 0x08
OP_STORE = 0x09
OP_JOB = 0x0A
OP_STALL = 0x0B


def write_hex(name, words, digits):
    """One word a line, fixed width."""
    with open(os.path.join(OUT, name), "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & ((1 << (4 * digits)) - 1)))


def sample(rng, extreme):
    """One 16-bit component, mostly moderate, sometimes at the rails."""
    if extreme and rng.random() < 0.3:
        return rng.choice([-32768, 32767, -32767, 0, -1, 1])
    return rng.randint(-6000, 6000)


def demap_cases(rng):
    """Passes of random and extreme samples through the demapper."""
    stream = []
    expected = []
    for case in range(24):
        pi2bpsk = case % 2
        shift = rng.randint(0, 7) if case > 3 else case * 2
        size = rng.randint(0, 3) if case > 1 else 0
        n_data = rng.randint(1, 4)
        rnti = rng.randint(0, 0xFFFF)
        n_id = rng.randint(0, 1023)
        n_sc = 12 << size
        symbols = [[(sample(rng, case % 3 == 0), sample(rng, case % 3 == 0)) for _ in range(n_sc)]
                   for _ in range(n_data)]
        stream.append((0xA << 28) | (pi2bpsk << 12) | (shift << 8) | (size << 4) | n_data)
        stream.append((rnti << 16) | n_id)
        for symbol in symbols:
            for i, q in symbol:
                stream.append(((q & 0xFFFF) << 16) | (i & 0xFFFF))
        expected += decoder.demap(symbols, pi2bpsk, shift, rnti, n_id)
    stream.append(0xFFFFFFFF)
    write_hex("demap_in.hex", stream, 8)
    write_hex("demap_exp.hex", expected, 2)
    return len(expected)


def noisy_llrs(rng, coded, length, amplitude, noise):
    """LLRs of a repeated codeword with uniform noise, saturated to 8 bits."""
    return [max(-128, min(127, (1 - 2 * coded[i % 32]) * amplitude + rng.randint(-noise, noise)))
            for i in range(length)]


class DecoderCase:
    """Command stream and expected outputs of the decoder bench."""

    def __init__(self):
        self.commands = []
        self.uci = []
        self.frames = []
        self.decisions = []

    def occ(self, slot, rm_bits, status, occ_id, n_llr):
        """Set one occasion table entry."""
        self.commands.append((OP_OCC << 56) | (slot << 48) | (rm_bits << 44) | (status << 40)
                             | (occ_id << 32) | n_llr)

    def llr_pass(self, slot, pass_code, per_cycle, llrs):
        """LLRs of one pass, one input cycle a word."""
        self.commands.append((OP_PASS << 56) | (slot << 48) | (pass_code << 44) | (per_cycle << 40)
                             | len(llrs))
        for base in range(0, len(llrs), per_cycle):
            word = 0
            for n, llr in enumerate(llrs[base:base + per_cycle]):
                word |= (llr & 0xFF) << (8 * n)
            self.commands.append(word)

    def wait(self, slot, pass_code):
        """Wait for a pass_done event."""
        self.commands.append((OP_WAIT << 56) | (slot << 48) | (pass_code << 44))

    def lrd(self, slot, llrs):
        """Read back every stored word of an occasion."""
        words = decoder.llr_words(llrs)
        self.commands.append((OP_LRD << 56) | (slot << 48) | len(words))
        self.commands += words

    def reject(self, slot, occ_id, status, place=None):
        """Queue a rejected occasion's result once every earlier one has left."""
        place = len(self.uci) if place is None else place
        self.commands.append((OP_REJECT << 56) | (slot << 48) | place)
        self.uci.insert(place, decoder.uci_word(occ_id, status))

    def idle(self, cycles):
        """Let the design run."""
        self.commands.append((OP_IDLE << 56) | cycles)

    def stall(self, mode):
        """Port stalls: 0 none, 1 random, 2 long, 3 UCI port held."""
        self.commands.append((OP_STALL << 56) | mode)

    def core_reset(self, after_words):
        """Core reset once the running frame has sent some words."""
        self.commands.append((OP_RESET << 56) | after_words)


def rm_occasion(case, rng, slot, occ_id, k, length, tag_error=False, noise=60, amplitude=None):
    """A Reed-Muller occasion through both passes."""
    bits_1 = [rng.randint(0, 1) for _ in range(k)]
    bits_2 = bits_1 if rng.random() < 0.7 else [rng.randint(0, 1) for _ in range(k)]
    amplitude_1 = rng.choice([8, 30, 100]) if amplitude is None else amplitude
    amplitude_2 = rng.choice([8, 30, 100]) if amplitude is None else amplitude
    llrs_1 = noisy_llrs(rng, rm_encode(bits_1), length, amplitude_1, noise)
    llrs_2 = noisy_llrs(rng, rm_encode(bits_2), length, amplitude_2, noise)
    decided_1, _ = decoder.rm_decode(llrs_1, k)
    decided_2, metric = decoder.rm_decode(llrs_2, k)
    status = 4 if tag_error else 0
    case.occ(slot, k, status, occ_id, length)
    per_cycle = 2 if length % 2 == 0 and rng.random() < 0.7 else 1
    case.llr_pass(slot, 0, per_cycle, llrs_1)
    case.decisions.append((slot << 11) | decoder.bits_value(decided_1))
    case.wait(slot, 0)
    case.idle(rng.randint(0, 40))
    case.llr_pass(slot, 2, per_cycle, llrs_2)
    case.uci.append(decoder.uci_word(occ_id, status, k, decoder.bits_value(decided_2), metric,
                                     decoder.bits_value(decided_1)))


def polar_occasion(case, rng, slot, occ_id, length, tag_error=False, wait_result=False):
    """A polar occasion: store, read back, overwrite, frame."""
    per_cycle = 2 if length % 2 == 0 else 1
    llrs_1 = [rng.randint(-128, 127) for _ in range(length)]
    llrs_2 = [rng.randint(-128, 127) for _ in range(length)]
    case.occ(slot, 0, 4 if tag_error else 0, occ_id, length)
    case.llr_pass(slot, 0, per_cycle, llrs_1)
    case.wait(slot, 0)
    case.lrd(slot, llrs_1)
    case.llr_pass(slot, 2, per_cycle, llrs_2)
    if wait_result:
        case.wait(slot, 2)
    case.frames += decoder.llr_frame(occ_id, tag_error, llrs_2)
    case.uci.append(decoder.uci_word(occ_id, 4 if tag_error else 1))


def decoder_cases(rng):
    """Every payload size, both kinds, rejections, and a core reset in a frame."""
    case = DecoderCase()
    occ_id = 0
    slot = 0
    lengths = [24, 36, 72, 96, 144, 288, 576, 1152, 2304]
    for k in range(3, 12):
        for _ in range(3):
            rm_occasion(case, rng, slot, occ_id, k, rng.choice(lengths))
            occ_id += 1
            slot = (slot + 1) % 4
    rm_occasion(case, rng, slot, occ_id, 11, 2304, noise=0, amplitude=128)
    occ_id += 1
    slot = (slot + 1) % 4
    rm_occasion(case, rng, slot, occ_id, 7, 96, tag_error=True)
    occ_id += 1
    slot = (slot + 1) % 4

    # equal metrics: silence, and weak LLRs on short words
    for k, noise in ((11, 0), (3, 1), (6, 1), (9, 1)):
        rm_occasion(case, rng, slot, occ_id, k, 24, noise=noise, amplitude=0)
        occ_id += 1
        slot = (slot + 1) % 4
    for length in (24, 36, 100, 1152, 2304, 2304):
        polar_occasion(case, rng, slot, occ_id, length, tag_error=length == 100)
        occ_id += 1
        slot = (slot + 1) % 4
        if length == 36:
            rm_occasion(case, rng, slot, occ_id, 9, 288)
            occ_id += 1
            slot = (slot + 1) % 4

    # a rejected occasion between two decoded ones while the UCI port stalls
    case.stall(3)
    rm_occasion(case, rng, slot, occ_id, 5, 96)
    occ_id += 1
    slot = (slot + 1) % 4
    rejected_slot = slot
    rejected_id = occ_id
    case.occ(slot, 0, 3, occ_id, 0)
    occ_id += 1
    slot = (slot + 1) % 4
    rm_occasion(case, rng, slot, occ_id, 6, 72)
    occ_id += 1
    slot = (slot + 1) % 4
    case.idle(400)
    case.stall(1)
    case.reject(rejected_slot, rejected_id, 3, len(case.uci) - 1)

    for status in (2, 3):
        case.occ(slot, 0, status, occ_id, 0)
        case.reject(slot, occ_id, status)
        occ_id += 1
        slot = (slot + 1) % 4

    # core reset in the middle of a long frame
    polar_occasion(case, rng, slot, occ_id, 2304, wait_result=True)
    case.uci[-1] |= 1 << 64
    case.core_reset(40)
    occ_id += 1
    slot = 0
    rm_occasion(case, rng, slot, occ_id, 11, 576)
    occ_id += 1
    polar_occasion(case, rng, 1, occ_id, 72)
    case.commands.append(OP_END << 56)
    write_hex("decoder_cmd.hex", case.commands, 16)
    write_hex("decoder_uci.hex", case.uci, 17)
    write_hex("decoder_llr.hex", case.frames, 16)
    write_hex("decoder_dec.hex", case.decisions, 4)
    write_hex("decoder_counts.hex", [len(case.uci), len(case.frames), len(case.decisions)], 8)
    return len(case.uci)


def rebuild_cases(rng):
    """Residual-pass jobs of both payload kinds, sizes and modulations."""
    commands = []
    for case in range(24):
        slot = case % 4
        if case < 16:
            polar = case & 1
            pi2bpsk = (case >> 1) & 1
            size = case >> 2
        else:
            polar = rng.randint(0, 1)
            pi2bpsk = rng.randint(0, 1)
            size = rng.randint(0, 3)
        n_data = rng.randint(1, 3) if size == 3 else rng.randint(2, 5)
        n_sc = 12 << size
        rnti = rng.randint(0, 0xFFFF)
        n_id = rng.randint(0, 1023)
        k = 0 if polar else rng.randint(3, 11)
        commands.append((OP_OCC << 56) | (slot << 48) | (pi2bpsk << 47) | (k << 40)
                        | (rnti << 16) | n_id)
        n_bits = n_data * n_sc * (1 if pi2bpsk else 2)
        if polar:
            llrs = [rng.choice([rng.randint(-128, 127), -128, 127, 64, -64, 4, -4])
                    for _ in range(n_bits)]
            words = decoder.llr_words(llrs)
            commands.append((OP_STORE << 56) | (slot << 48) | len(words))
            commands += words
            symbols = decoder.polar_rebuild(llrs, n_data, n_sc, pi2bpsk, rnti, n_id)
        else:
            bits = [rng.randint(0, 1) for _ in range(k)]
            commands.append((OP_DECISION << 56) | (slot << 48) | decoder.bits_value(bits))
            symbols = decoder.rm_rebuild(bits, n_data, n_sc, pi2bpsk, rnti, n_id)
        for d, symbol in enumerate(symbols):
            last = int(d == n_data - 1)
            commands.append((OP_JOB << 56) | (slot << 48) | (size << 44) | (last << 40) | d)
            for i, q in symbol:
                commands.append(((q & 0xFFFF) << 16) | (i & 0xFFFF))
    commands.append(OP_END << 56)
    write_hex("rebuild_cmd.hex", commands, 16)


def main():
    """Write every case file from fixed seeds."""
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    demap_cases(rng)
    decoder_cases(rng)
    rebuild_cases(rng)


if __name__ == "__main__":
    main()
