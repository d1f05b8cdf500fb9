#!/usr/bin/env python3
"""Writes the top-level testbench's case files into tests/cases/."""

import copy
import os
import sys

import numpy as np

import decoder
import pucch_model
from transmitter import Cell, Channel, Descriptor, random_cell, transmit

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

# operations of the bench's script
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT = 0x03
OP_WAIT_COUNT = 0x04
OP_SIGNAL = 0x05
OP_CORE_RESET = 0x06
OP_REG_RESET = 0x07
OP_READY = 0x08
OP_WAIT_IDLE = 0x09
OP_FIGURES = 0x0A
OP_START_READ = 0x0B
OP_START_WRITE = 0x0C
OP_WAIT_ACCESS = 0x0D
OP_WAIT_DONE = 0x0E
OP_CHECK_MON = 0x0F
OP_CHECK_RESULTS = 0x10
OP_CHECK_OCC_LAST = 0x11
OP_CHECK_PORT = 0x12
OP_QUIET = 0x13
OP_WATCHDOG = 0x14
OP_KEEP = 0x15
OP_SAME = 0x16
OP_WAIT_VALID = 0x17
OP_CHECK_SPAN = 0x18
OP_SCAN_MODE = 0x19
OP_WAIT_RESULT = 0x1A
OP_SAME_LATENCY = 0x1B
OP_CHECK_CUT = 0x1C

# flags of OP_CORE_RESET
RESET_ON_OFFER = 1
RESET_SHORT = 2
RESET_REGISTERS = 4
RESET_TAKE_UCI = 8
RESET_TIMED = 16

# counters for OP_WAIT_COUNT and the gates
CNT_DESC_OFFERED = 0
CNT_DESC_TAKEN = 1
CNT_RE_TAKEN = 2
CNT_UCI = 3
CNT_LLR_WORDS = 4
CNT_LLR_FRAMES = 5
CNT_TOKEN = 6
CNT_CYCLE = 7
CNT_UCI_PHASE = 8
CNT_LLR_PHASE = 9
CNT_RE_PHASE = 10

# ready patterns of OP_READY
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_PERIODIC = 3

# port codes
PORT_LLR = 0
PORT_UCI = 1
PORT_RE = 2
PORT_DESC = 3

# flags
RE_LAST = 1
RE_CUT = 2
RE_COUNT = 4
UCI_LATENCY = 1
LLR_LAST = 1
LLR_HEADER = 2

# registers
REG_ID = 0x000
REG_CELL = 0x004
REG_LLR_CFG = 0x008
REG_DIAG_LOAD = 0x00C
REG_PHI12 = 0x010
REG_PHI24_LO = 0x014
REG_PHI24_HI = 0x018
REG_STATUS = 0x020
REG_ERRORS = 0x024
REG_RESULTS = 0x028
REG_MON_RETURN = 0x030
REG_MON_OCC_LAST = 0x034
REG_MON_OCC_WORST = 0x038

NO_GATE = (CNT_DESC_OFFERED, 0)
FULL = 0xFFFFFFFF

# interval groups of the bench: pairs of back-to-back full-size results
INTERVAL_RM = 1
INTERVAL_RM_HOPPING = 2
INTERVAL_MIXED = 3

# Cycles from the last RE to the result on an idle block, as the interface
# document gives them, by (n_prb, n_symb, hopping, add_dmrs, rm_bits). The
# modulation does not change them.
REFERENCE_LATENCY = {
    (8, 14, False, False, 11): 18410,
    (8, 14, False, False, 0): 17872,
    (8, 14, True, True, 11): 14889,
    (8, 14, True, True, 0): 14351,
    (4, 14, False, False, 0): 9294,
    (2, 14, False, False, 0): 5028,
}

# Latency on an idle block grows with the PRB count, so the 2-PRB, 14-symbol
# polar reference bounds smaller polar occasions, and with the 538 cycles
# that a Reed-Muller decode adds to the 8-PRB references, smaller
# Reed-Muller ones.
SMALL_POLAR_BOUND = REFERENCE_LATENCY[(2, 14, False, False, 0)]
SMALL_RM_BOUND = (SMALL_POLAR_BOUND + REFERENCE_LATENCY[(8, 14, False, False, 11)]
                  - REFERENCE_LATENCY[(8, 14, False, False, 0)])

# Admission: the head's last symbol waits until the work ahead plus its own
# cost fits the occasion latency bound.
LATENCY_BOUND = 20000
CYCLES_PER_RE = 4
HOP_CYCLES = 1152
DECODE_CYCLES = 2 * 320 + 256


class Run:
    """Script, stimulus and expected outputs of one bench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.ops = []
        self.descs = []
        self.res = []
        self.ucis = []
        self.llrs = []
        self.phase = 0
        self.cell = Cell()
        self.next_id = 1
        self.tokens = 0
        self.frames = 0
        self.log = []
        self.outcomes = {}
        self.last_sent = []
        self.op(OP_QUIET, 64)
        self.op(OP_CHECK_PORT, PORT_DESC, 1)
        self.op(OP_CHECK_PORT, PORT_RE, 0)

    def op(self, code, a=0, b=0, c=0, d=0):
        """Appends one operation to the script."""
        self.ops.append((code, a, b, c, d))

    def write(self, address, value):
        """A register write, waited for."""
        self.op(OP_WRITE, address, value)

    def read(self, address, expected, mask=FULL):
        """A register read, checked under a mask."""
        self.op(OP_READ, address, expected, mask)

    def signal(self):
        """Raises the script's token and returns its new value."""
        self.op(OP_SIGNAL)
        self.tokens += 1
        return self.tokens

    def configure(self, cell, release=True):
        """Writes the cell registers; returns a gate that waits for them."""
        for address, value in cell.registers():
            self.write(address, value)
        self.cell = copy.deepcopy(cell)
        return (CNT_TOKEN, self.signal()) if release else None

    def new_id(self):
        """The next occasion id."""
        value = self.next_id
        self.next_id = (self.next_id + 1) & 0xFF or 1
        return value

    def descriptor(self, n_prb=8, n_symb=14, hopping=False, add_dmrs=False,
                   pi2bpsk=False, rm_bits=11, occ_id=None):
        """A descriptor with random RNTI and cyclic shifts."""
        return Descriptor(
            occ_id=self.new_id() if occ_id is None else occ_id,
            n_prb=n_prb, n_symb=n_symb, hopping=hopping, add_dmrs=add_dmrs,
            pi2bpsk=pi2bpsk, rm_bits=rm_bits,
            rnti=int(self.rng.integers(0, 1 << 16)),
            dmrs_cs=[int(c) for c in self.rng.integers(0, 12, 4)])

    def random_descriptor(self, sizes=(1, 2, 4, 8), polar=0.3):
        """A descriptor with every field drawn at random."""
        n_symb = int(self.rng.integers(4, 15))
        rm_bits = 0 if self.rng.random() < polar else int(self.rng.integers(3, 12))
        return self.descriptor(
            n_prb=int(self.rng.choice(sizes)), n_symb=n_symb,
            hopping=bool(self.rng.integers(0, 2)),
            add_dmrs=bool(self.rng.integers(0, 2)) and n_symb >= 10,
            pi2bpsk=bool(self.rng.integers(0, 2)), rm_bits=rm_bits)

    def send_desc(self, word, gate=NO_GATE):
        """Queues a descriptor word behind a gate; returns its index."""
        self.descs.append((self.phase, gate, word))
        return len(self.descs)

    def send_re(self, tag, data, gate=NO_GATE, gap=0, flags=0, result=0xFFFF):
        """Queues one RE."""
        self.res.append((self.phase, gate, flags, gap, result, tag, data))

    def expect_uci(self, word, flags=0, group=0, header=0xFFFF, exact=0):
        """Adds an expected UCI word; returns its index."""
        self.ucis.append((self.phase, flags | (group << 1), header,
                          (exact << 16) | len(self.ucis), word))
        return len(self.ucis) - 1

    def expect_frame(self, words):
        """Adds an expected LLR frame."""
        for n, word in enumerate(words):
            flags = (LLR_HEADER if n == 0 else 0) | (LLR_LAST if n == len(words) - 1 else 0)
            self.llrs.append((self.phase, flags, self.frames, word))
        self.frames += 1

    def occasion(self, desc, channel=None, cell=None, desc_gate=NO_GATE,
                 re_gate=None, gap=0, latency=True, group=0, tag_error=None,
                 tail=False, send_res=True, early=0, prepared=None, exact=False):
        """Sends one occasion and adds its expected outputs; returns its result's index."""
        cell = self.cell if cell is None else cell
        word = desc.word()
        index = self.send_desc(word, desc_gate)
        if re_gate is None:
            re_gate = (CNT_DESC_OFFERED, index)
        status = pucch_model.check_descriptor(word)
        if status is not None:
            result = self.expect_uci(decoder.uci_word(desc.occ_id, status))
            if send_res:
                self._reject_res(desc, re_gate, gap, result)
            self.log.append((desc, status, None))
            return result
        channel = channel or Channel()
        if prepared is None:
            payload, _, symbols = transmit(desc, cell, channel, self.rng)
        else:
            payload, symbols = prepared
        size = desc.subcarriers
        sent = [[symbols[l][k] for k in range(size)] for l in range(desc.n_symb)]
        stop = None
        if tag_error is not None:
            stop = tag_error[0] * size + tag_error[1]
        result = len(self.ucis)
        count = 0
        gaps = list(gap) if isinstance(gap, (list, tuple)) else [gap] * desc.n_symb
        self.last_sent = []
        for l in range(desc.n_symb):
            for k in range(size):
                if stop is not None and count >= stop:
                    sent[l][k] = [(0, 0)] * 4
                    continue
                last = l == desc.n_symb - 1 and k == size - 1
                flags = RE_LAST if last and latency and stop is None else 0
                self.send_re(_tag(desc.occ_id, l), _re_word(symbols[l][k]),
                             re_gate if count == 0 else NO_GATE,
                             gaps[l] if count else early, flags, result)
                self.last_sent.append((_tag(desc.occ_id, l), _re_word(symbols[l][k])))
                count += 1
        if stop is not None:
            # The mismatching RE is the occasion's RE number stop + 1 at the
            # port, and the one that completes its count is flagged too.
            total = desc.n_symb * size
            bad_symbol = tag_error[2]
            self.send_re(_tag(desc.occ_id if tag_error[3] is None else tag_error[3],
                              bad_symbol), _re_word(symbols[0][0]),
                         flags=RE_CUT | (RE_COUNT if stop == total - 1 else 0), result=result)
            if tail:
                for m in range(stop, total):
                    l, k = divmod(m, size)
                    if m == total - 2:
                        self.send_re(_tag(desc.occ_id, l), _re_word(symbols[l][k]),
                                     flags=RE_COUNT, result=result)
                    else:
                        self.send_re(_tag(desc.occ_id, l), _re_word(symbols[l][k]))
        uci, frame = pucch_model.receive(desc, cell, sent, tag_error=stop is not None)
        self.expect_uci(uci, UCI_LATENCY if latency and stop is None else 0, group,
                        len(self.llrs) if frame else 0xFFFF,
                        reference_latency(desc) if exact else 0)
        if frame:
            self.expect_frame(frame)
        self.log.append((desc, payload, uci))
        if desc.rm_bits and stop is None:
            value = pucch_model.bits_value(payload)
            key = ((uci >> 48) & 0x7FF == value, (uci >> 16) & 0x7FF == value)
            self.outcomes[key] = self.outcomes.get(key, 0) + 1
        return result

    def last_frame_words(self):
        """Words of the most recent expected frame."""
        if not self.llrs:
            return 0
        frame = self.llrs[-1][2]
        return sum(1 for entry in self.llrs if entry[2] == frame)

    def recovered(self, desc, channel, tries=200):
        """Received REs of an occasion that pass 1 decodes wrong and pass 2 right."""
        for _ in range(tries):
            payload, _, symbols = transmit(desc, self.cell, channel, self.rng)
            result = pucch_model.receive_passes(desc, self.cell, symbols)
            sent = pucch_model.bits_value(payload)
            if (pucch_model.bits_value(result["decision_1"][0]) != sent
                    and pucch_model.bits_value(result["decision_2"][0]) == sent):
                return payload, symbols
        raise RuntimeError("no occasion that pass 2 recovers")

    def _reject_res(self, desc, gate, gap, result):
        """REs of a rejected descriptor, 12 a symbol."""
        for l in range(max(1, min(desc.n_symb, 14))):
            for k in range(12):
                self.send_re(_tag(desc.occ_id, l), 0,
                             gate if l == 0 and k == 0 else NO_GATE, gap, result=result)

    def change_group(self, taken, group):
        """Moves the cell to another sequence group once a descriptor count is taken."""
        self.op(OP_WAIT_COUNT, CNT_DESC_TAKEN, taken)
        self.cell = copy.deepcopy(self.cell)
        self.cell.group = group
        self.cell.n_id = int(self.rng.integers(0, 1024))
        self.write(REG_CELL, self.cell.registers()[0][1])
        return (CNT_TOKEN, self.signal())

    def wait_results(self):
        """Waits for every result and LLR word expected so far in this phase."""
        ucis = sum(1 for entry in self.ucis if entry[0] == self.phase)
        llrs = sum(1 for entry in self.llrs if entry[0] == self.phase)
        self.op(OP_WAIT_COUNT, CNT_UCI_PHASE, ucis)
        self.op(OP_WAIT_COUNT, CNT_LLR_PHASE, llrs)

    def core_reset(self, cycles=20, offset_ps=0, on_offer=False, later=0, short=False,
                   registers=False, take_uci=False, timed=None):
        """Pulses rst_n; later stimulus and outputs form a new phase. rst_n falls
        offset_ps after a rising edge of clk, with on_offer the edge that
        starts the first cycle of a new UCI word, or the later-th after it.
        With timed=(result, model), the reset's first edge is the one at
        which the word of result would be first offered if it had the
        latency of result model. A short reset rises offset_ps after its
        last edge, registers pulls reg_rst_n low with it, and take_uci
        raises uci_ready for the reset's first edge."""
        flags = ((RESET_ON_OFFER if on_offer else 0) | (RESET_SHORT if short else 0)
                 | (RESET_REGISTERS if registers else 0) | (RESET_TAKE_UCI if take_uci else 0))
        if timed is not None:
            flags |= RESET_TIMED
            later = (timed[1] << 16) | timed[0]
        self.op(OP_CORE_RESET, cycles, offset_ps, flags, later)
        self.phase += 1

    def wait_result(self, index, bound):
        """Waits until result index is taken; the run fails and ends if that
        takes more than bound cycles from its last RE."""
        self.op(OP_WAIT_RESULT, index, bound)

    def end(self):
        """Closes the script."""
        self.op(OP_END)

    def write_files(self):
        """Writes the run's hex files."""
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        _dump(os.path.join(folder, "ops.hex"), 32,
              [(c << 120) | (a << 96) | (b << 64) | (x << 32) | d
               for c, a, b, x, d in self.ops])
        _dump(os.path.join(folder, "desc.hex"), 32,
              [(p << 120) | (g[0] << 112) | (g[1] << 64) | w
               for p, g, w in self.descs])
        _dump(os.path.join(folder, "re.hex"), 60,
              [(p << 232) | (g[0] << 224) | (f << 216) | (g[1] << 176)
               | (gap << 160) | (r << 144) | (t << 128) | d
               for p, g, f, gap, r, t, d in self.res])
        _dump(os.path.join(folder, "uci.hex"), 32,
              [(p << 120) | (f << 112) | (h << 96) | (i << 64) | w
               for p, f, h, i, w in self.ucis])
        _dump(os.path.join(folder, "llr.hex"), 32,
              [(p << 120) | (f << 112) | (i << 64) | w for p, f, i, w in self.llrs])
        _dump(os.path.join(folder, "meta.hex"), 8,
              [len(self.ops), len(self.descs), len(self.res), len(self.ucis),
               len(self.llrs)])


def reference_latency(desc):
    """The exact latency of a reference occasion on an idle block."""
    key = (desc.n_prb, desc.n_symb, desc.hopping, desc.add_dmrs, desc.rm_bits)
    if key not in REFERENCE_LATENCY:
        raise ValueError(f"no reference latency for {key}")
    return REFERENCE_LATENCY[key]


def admission_cost(desc):
    """The conservative processing time that admission counts for an occasion."""
    n_dmrs = len(desc.dmrs)
    n_data = desc.n_symb - n_dmrs
    hops = 2 if desc.hopping else 1
    return (CYCLES_PER_RE * desc.subcarriers * (2 * n_dmrs + 3 * n_data + 3)
            + (hops + 1) * HOP_CYCLES + DECODE_CYCLES)


def _dump(path, digits, values):
    """One hex word a line."""
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def _tag(occ_id, symbol):
    """re_tag of an RE."""
    return ((occ_id & 0xFF) << 8) | ((symbol & 0xF) << 4)


def _re_word(antennas):
    """re_data of one RE."""
    value = 0
    for a, (i, q) in enumerate(antennas):
        value |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * a)
    return value


def hard_channel():
    """Low SNR and a strong interferer: pass 1 often fails."""
    return Channel(snr_db=-5.0, sir_db=-10.0)


def typical_channel(rng):
    """A random channel at moderate SNR with an interferer."""
    return Channel(snr_db=float(rng.uniform(0, 15)), sir_db=float(rng.uniform(-8, 6)),
                   selective=bool(rng.integers(0, 2)))


def figures(run, print_figures, compare=True):
    """Reads the monitors at the end of a run."""
    run.op(OP_WAIT_DONE)
    run.op(OP_FIGURES, 0, int(print_figures) | (int(compare) << 1))


# runs

def run_sizes():
    """Every PRB count, every DMRS layout, hopping, payloads, modulations, groups."""
    run = Run("sizes", 101)
    base = random_cell(run.rng)
    gate = run.configure(base)
    layouts = [(n, False) for n in range(4, 15)] + [(n, True) for n in range(10, 15)]
    layouts = [layouts[i] for i in run.rng.permutation(len(layouts))] + [(4, False)]
    groups = [int(g) for g in run.rng.permutation(30)]
    short_hopping = layouts.index((4, False)) % 2 == 1
    for n, (n_symb, add_dmrs) in enumerate(layouts):
        if n:
            gate = run.change_group(n, groups[n % 30])
        hopping = n % 2 == 1 if n < len(layouts) - 1 else not short_hopping
        desc = run.descriptor((1, 2, 4, 8)[n % 4], n_symb, hopping=hopping,
                              add_dmrs=add_dmrs, pi2bpsk=n % 4 in (1, 2),
                              rm_bits=0 if n % 3 == 1 else int(run.rng.integers(3, 12)))
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate)
    figures(run, False)
    run.end()
    return run


def run_workload():
    """Back-to-back full-size occasions at full RE rate: Reed-Muller without and
    with hopping, then polar ones and polar alternating with Reed-Muller."""
    run = Run("workload", 202)
    cell = random_cell(run.rng)
    cell.llr_shift = 7
    gate = run.configure(cell)

    # The first occasion finds the block idle and is the slowest reference
    # occasion. The polar ones and the polar to Reed-Muller steps at the end
    # give the longest intervals.
    plan = ([(False, 11, 0)] + [(False, None, INTERVAL_RM)] * 6
            + [(True, None, INTERVAL_RM_HOPPING)] * 7
            + [(False, rm_bits, INTERVAL_MIXED) for rm_bits in (0, 0, 11, 0, 11)])
    for n, (hopping, rm_bits, group) in enumerate(plan):
        if rm_bits is None:
            rm_bits = int(run.rng.integers(3, 12))
        desc = run.descriptor(8, 14, hopping=hopping, rm_bits=rm_bits)
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE,
                     group=group, exact=n == 0)
    figures(run, True)
    run.end()
    return run


def run_queued():
    """The queued sequences of the latency bound."""
    run = Run("queued", 303)
    gate = run.configure(random_cell(run.rng))
    sequence = [(4, 14), (8, 14), (8, 14), (1, 14), (1, 14), (8, 14)]
    for n, (n_prb, n_symb) in enumerate(sequence):
        desc = run.descriptor(n_prb, n_symb, rm_bits=int(run.rng.integers(3, 12)))
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE,
                     group=INTERVAL_RM if n == 2 else 0)

    # After a long idle time, a full-size occasion and a 7-symbol one right
    # behind it. Admission must count the first one's work from its own
    # admission, not from the last result, to hold the second one back.
    run.wait_results()
    run.op(OP_WAIT, 25000)
    gate = (CNT_TOKEN, run.signal())
    for n, (n_prb, n_symb) in enumerate([(8, 14), (8, 7)]):
        desc = run.descriptor(n_prb, n_symb, rm_bits=int(run.rng.integers(3, 12)))
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE)

    # Occasions alone in the block. All but the first are reference occasions,
    # whose latency the interface document gives to the cycle. The first
    # varies by a few cycles with the ring's read round.
    alone = [(8, True, False, 11, False, False), (8, True, True, 0, False, True),
             (8, True, True, 11, False, True), (4, False, False, 0, False, True),
             (2, False, False, 0, False, True), (4, False, False, 0, True, True)]
    for n, (n_prb, hopping, add_dmrs, rm_bits, pi2bpsk, exact) in enumerate(alone):
        run.wait_results()
        run.op(OP_WAIT, 200 + n)
        gate = (CNT_TOKEN, run.signal())
        desc = run.descriptor(n_prb, 14, hopping=hopping, add_dmrs=add_dmrs, pi2bpsk=pi2bpsk,
                              rm_bits=rm_bits)
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate, exact=exact)

    # A rejected descriptor waits at the ingest head for its REs behind a
    # full-size occasion that has fully arrived. The full-size occasion's
    # clock runs on, so the last symbol of the occasion behind the rejected
    # one is let in when the admission rule allows it, whatever the gap.
    for gap in (1006, 4006):
        run.wait_results()
        run.op(OP_WAIT, 200)
        gate = (CNT_TOKEN, run.signal())
        ahead = run.descriptor(8, 14, rm_bits=11)
        run.occasion(ahead, typical_channel(run.rng), desc_gate=gate)
        arrived = len(run.res) - 1
        rejected = run.descriptor(6, 14, rm_bits=5)
        run.occasion(rejected, send_res=False)
        for k in range(12):
            run.send_re(_tag(rejected.occ_id, 0), k, gap=gap if k == 0 else 0)
        behind = run.descriptor(1, 14, hopping=True, add_dmrs=True,
                                rm_bits=int(run.rng.integers(3, 12)))
        run.occasion(behind, typical_channel(run.rng))
        allowed = admission_cost(ahead) + admission_cost(behind) - LATENCY_BOUND
        run.op(OP_CHECK_SPAN, arrived, len(run.res) - behind.subcarriers, allowed, allowed + 16)
    figures(run, False)
    run.end()
    return run


def run_ingest():
    """REs at full rate while every kind of pass runs."""
    run = Run("ingest", 404)
    gate = run.configure(random_cell(run.rng))
    shapes = [(8, 14, 0), (4, 12, 0), (8, 10, 5), (2, 14, 0), (8, 14, 7), (1, 9, 0)]
    for n, (n_prb, n_symb, rm_bits) in enumerate(shapes):
        desc = run.descriptor(n_prb, n_symb, hopping=bool(n % 2), add_dmrs=n_symb >= 10,
                              rm_bits=rm_bits)
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE)

    # One occasion at a time, with the DMRS symbols at one RE in seven cycles and
    # the rest at full rate. The estimator then waits on each DMRS symbol as it
    # arrives and reads faster than it is written, so a symbol reported complete
    # too early shows in the result.
    for n in range(32):
        n_symb = int(run.rng.integers(10, 15))
        desc = run.descriptor(int(run.rng.choice([1, 2, 4])), n_symb,
                              hopping=bool(run.rng.integers(0, 2)), add_dmrs=True,
                              rm_bits=int(run.rng.integers(3, 12)))
        gaps = [6 if l in desc.dmrs else 0 for l in range(n_symb)]
        run.occasion(desc, typical_channel(run.rng), desc_gate=(CNT_UCI, len(run.ucis)),
                     gap=gaps)
    figures(run, False)
    run.end()
    return run


def run_backpressure():
    """Long stalls of both output ports and a stalled polar decoder."""
    run = Run("backpressure", 505)
    gate = run.configure(random_cell(run.rng))
    run.op(OP_READY, PORT_LLR, READY_LOW)
    run.op(OP_READY, PORT_UCI, READY_LOW)
    for n in range(3):
        desc = run.descriptor(8, 14, rm_bits=0, pi2bpsk=n == 1)
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE,
                     latency=False)
    run.op(OP_WAIT, 40000)
    run.op(OP_READY, PORT_UCI, READY_HIGH)
    run.op(OP_WAIT, 5000)
    run.op(OP_READY, PORT_LLR, READY_RANDOM, 40, 7)
    run.op(OP_WAIT_COUNT, CNT_LLR_FRAMES, 2)
    run.op(OP_READY, PORT_UCI, READY_RANDOM, 20, 9)
    for n in range(3):
        desc = run.descriptor(int(run.rng.choice([2, 4])), 14, rm_bits=0 if n != 1 else 6)
        run.occasion(desc, typical_channel(run.rng), latency=False)
    run.op(OP_WAIT_DONE)
    run.op(OP_READY, PORT_LLR, READY_HIGH)
    run.op(OP_READY, PORT_UCI, READY_HIGH)
    figures(run, False, compare=False)
    run.end()
    return run


def run_errors():
    """Rejected descriptors, tag errors, early REs, and the results after them."""
    run = Run("errors", 606)
    gate = run.configure(random_cell(run.rng))
    channel = typical_channel(run.rng)
    run.occasion(run.descriptor(2, 8, rm_bits=7), channel, desc_gate=gate)
    for n_prb in (3, 5, 6, 7):
        run.occasion(run.descriptor(n_prb, 6, rm_bits=5), send_res=n_prb % 2 == 1)
    run.occasion(run.descriptor(1, 6, rm_bits=4), channel)
    bad = [run.descriptor(0, 8), run.descriptor(9, 8), run.descriptor(2, 3),
           run.descriptor(2, 15), run.descriptor(2, 8, rm_bits=1),
           run.descriptor(2, 8, rm_bits=12)]
    reserved = run.descriptor(2, 8)
    reserved.reserved = 1 << 19
    bad.append(reserved)
    top = run.descriptor(2, 8)
    top.reserved = 1 << 60
    bad.append(top)
    shift = run.descriptor(2, 8)
    shift.dmrs_cs = [3, 12, 0, 0]
    bad.append(shift)
    both = run.descriptor(5, 8)
    both.reserved = 1 << 19
    bad.append(both)
    for n, desc in enumerate(bad):
        run.occasion(desc, send_res=n % 2 == 0)
    unused = run.descriptor(2, 8)
    unused.dmrs_cs = [3, 4, 15, 15]
    run.occasion(unused, channel)
    # Each tag error's count in MON_OCC_LAST starts when the error is found,
    # two to six cycles after the mismatching RE is taken, or when the port
    # takes the RE that completes the occasion's count, if that is earlier.
    # In the fourth, the mismatching RE is that RE; in the fifth, the second
    # RE after it is, taken in the cycle the error is found.
    cuts = [run.occasion(run.descriptor(4, 10, rm_bits=9), channel, tag_error=(4, 17, 6, None)),
            run.occasion(run.descriptor(1, 12, add_dmrs=True, rm_bits=0), channel,
                         tag_error=(7, 3, 7, 0x77), tail=True),
            run.occasion(run.descriptor(2, 7, rm_bits=3), channel, tag_error=(3, 0, 5, None)),
            run.occasion(run.descriptor(1, 4, rm_bits=4), channel, tag_error=(3, 11, 2, None)),
            run.occasion(run.descriptor(1, 6, rm_bits=5), channel, tag_error=(5, 9, 1, None),
                         tail=True)]
    for result in cuts:
        run.op(OP_CHECK_CUT, result, 2, 6)
    run.occasion(run.descriptor(2, 5, rm_bits=0, pi2bpsk=True), channel)
    early = run.descriptor(1, 4, rm_bits=8)
    stray = run.descriptor(1, 4)
    index = len(run.descs) + 1
    for k in range(24):
        run.send_re(_tag(stray.occ_id, k // 12), k, (CNT_DESC_OFFERED, index) if k == 0 else NO_GATE)
    run.occasion(early, channel, re_gate=NO_GATE)
    run.wait_results()
    run.read(REG_ERRORS, 0xF, 0xF)
    run.write(REG_ERRORS, 0xF)
    run.read(REG_ERRORS, 0x0, 0xF)
    late = run.descriptor(2, 6, rm_bits=10)
    token = run.signal()
    run.occasion(late, channel, desc_gate=(CNT_TOKEN, token), re_gate=NO_GATE, early=0)
    figures(run, False, compare=False)
    run.end()
    return run


def run_core_reset():
    """Core resets in mid-traffic, in mid-frame and during a register read."""
    run = Run("core_reset", 707)
    cell = random_cell(run.rng)
    gate = run.configure(cell)
    for n in range(3):
        run.occasion(run.descriptor(4, 10, rm_bits=int(run.rng.integers(3, 12))),
                     typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE)
    run.op(OP_WAIT_COUNT, CNT_UCI, 1)
    run.op(OP_WAIT_COUNT, CNT_RE_TAKEN, 1300)
    run.core_reset(30)
    for tag, data in run.last_sent[1300 - 960:]:
        run.send_re(tag, data)
    run.read(REG_CELL, cell.registers()[0][1])
    for n in range(2):
        run.occasion(run.descriptor(2, 8, rm_bits=0 if n else 6), typical_channel(run.rng))
    run.wait_results()
    run.op(OP_READY, PORT_LLR, READY_RANDOM, 30, 3)
    run.occasion(run.descriptor(8, 14, rm_bits=0), typical_channel(run.rng), latency=False)
    run.occasion(run.descriptor(2, 6, rm_bits=5), typical_channel(run.rng), latency=False)
    run.op(OP_WAIT_COUNT, CNT_LLR_PHASE,
           sum(1 for entry in run.llrs if entry[0] == run.phase) - run.last_frame_words() + 150)
    run.op(OP_START_READ, REG_DIAG_LOAD, cell.diag_load)
    run.op(OP_WAIT, 3)
    run.core_reset(40)
    run.op(OP_WAIT_ACCESS)
    run.op(OP_READY, PORT_LLR, READY_HIGH)
    run.op(OP_START_READ, REG_LLR_CFG, cell.llr_shift)
    run.occasion(run.descriptor(4, 14, rm_bits=11), typical_channel(run.rng))
    run.occasion(run.descriptor(1, 4, rm_bits=0, pi2bpsk=True), typical_channel(run.rng))
    run.op(OP_WAIT_ACCESS)
    run.wait_results()
    for offset in (10, 18, 26, 34):
        run.op(OP_START_READ, REG_CELL, cell.registers()[0][1])
        run.op(OP_WAIT, offset)
        run.core_reset(12)
        run.op(OP_WAIT_ACCESS)
    run.op(OP_READY, PORT_UCI, READY_LOW)
    run.occasion(run.descriptor(1, 5, rm_bits=6), typical_channel(run.rng), latency=False)
    run.occasion(run.descriptor(1, 5, rm_bits=0), typical_channel(run.rng), latency=False)
    run.op(OP_WAIT_VALID, PORT_UCI)
    run.op(OP_WAIT, 40)
    run.core_reset(20)
    run.op(OP_WAIT, 200)
    run.op(OP_READY, PORT_UCI, READY_HIGH)
    gate = (CNT_TOKEN, run.signal())
    run.occasion(run.descriptor(8, 14, rm_bits=9), typical_channel(run.rng), desc_gate=gate,
                 latency=False)
    # The reset falls while pass 1 of this occasion is combined into soft bits,
    # about 4,200 to 8,500 cycles after its descriptor, so the decoder holds
    # partial sums that the next occasion must never see.
    run.op(OP_WAIT, 6300)
    run.core_reset(20)
    run.occasion(run.descriptor(1, 4, rm_bits=7), typical_channel(run.rng))
    run.occasion(run.descriptor(2, 10, rm_bits=7), typical_channel(run.rng))

    # The first estimator job after a reset, in each of the four cycles of
    # the ring's read round. A job that started with state left from the
    # reset would fetch its first RE twice in one of them.
    for offset in range(4):
        run.wait_results()
        run.core_reset(20)
        run.op(OP_WAIT, 40 + offset)
        gate = (CNT_TOKEN, run.signal())
        run.occasion(run.descriptor(1, 4, rm_bits=11), typical_channel(run.rng), desc_gate=gate)

    # rst_n falls inside a cycle while an 8-PRB occasion streams its REs at
    # one per cycle. re_ready must still change only at edges of clk.
    for offset in (60, 250, 440):
        run.wait_results()
        gate = (CNT_TOKEN, run.signal())
        run.occasion(run.descriptor(8, 14, rm_bits=int(run.rng.integers(3, 12))),
                     typical_channel(run.rng), desc_gate=gate, latency=False)
        run.op(OP_WAIT, 400 + offset)
        run.core_reset(20, offset_ps=offset)

    # rst_n falls just after the edge that starts the first cycle of a UCI
    # word, in the first case one cycle later. The word stays offered
    # through the reset, so RESULTS and MON_OCC_LAST count it. The two
    # occasions differ in latency, so a stale MON_OCC_LAST shows.
    run.op(OP_CHECK_RESULTS)
    for later, n_prb, n_symb in ((1, 2, 6), (0, 1, 4)):
        run.wait_results()
        run.op(OP_WAIT, 200)
        gate = (CNT_TOKEN, run.signal())
        run.occasion(run.descriptor(n_prb, n_symb, rm_bits=3), typical_channel(run.rng),
                     desc_gate=gate)
        run.core_reset(8, offset_ps=60, on_offer=True, later=later)
        run.op(OP_CHECK_RESULTS)
        run.op(OP_CHECK_OCC_LAST)

    # The decoder hands a word to the UCI stage at the reset's first edge.
    # The ports cannot show that edge in advance, so a first occasion of the
    # same shape, started the same number of cycles after a reset, gives the
    # latency to time the reset from. A 2-PRB occasion in between leaves
    # another latency in MON_OCC_LAST.
    calibration, word = reset_handover(run, 8)
    run.wait_result(word, SMALL_RM_BOUND)
    run.op(OP_SAME_LATENCY, word, calibration)
    run.op(OP_CHECK_RESULTS)
    run.op(OP_CHECK_OCC_LAST)

    # Two words wait for uci_ready. The reset's first edge takes the first,
    # and the second moves up and is first offered at that edge.
    second = reset_queued(run, 8)[1]
    run.wait_result(second, LATENCY_BOUND)
    run.op(OP_CHECK_RESULTS)
    run.op(OP_CHECK_OCC_LAST)

    capture_resets(run, cell)
    figures(run, False, compare=False)
    run.end()
    return run


def reset_handover(run, edges):
    """A 1-PRB occasion whose word reaches the UCI stage at the first edge of
    a core reset of that many edges; returns its result index after that of
    the occasion that gives the timing."""
    results = []
    for n in range(2):
        run.wait_results()
        run.core_reset(edges, offset_ps=60, short=edges == 1)
        run.op(OP_WAIT, 200)
        gate = (CNT_TOKEN, run.signal())
        results.append(len(run.ucis))
        run.occasion(run.descriptor(1, 4, rm_bits=3), typical_channel(run.rng), desc_gate=gate)
        if n == 0:
            run.wait_results()
            gate = (CNT_TOKEN, run.signal())
            run.occasion(run.descriptor(2, 6, rm_bits=3), typical_channel(run.rng),
                         desc_gate=gate)
    run.core_reset(edges, offset_ps=60, short=edges == 1, timed=(results[1], results[0]))
    return results


def reset_queued(run, edges):
    """Two 1-PRB words held by uci_ready low, then a core reset of that many
    edges with uci_ready high at its first; returns their result indices."""
    run.wait_results()
    run.op(OP_READY, PORT_UCI, READY_LOW)
    gate = (CNT_TOKEN, run.signal())
    results = []
    for n in range(2):
        results.append(len(run.ucis))
        run.occasion(run.descriptor(1, 4, rm_bits=3), typical_channel(run.rng),
                     desc_gate=gate if n == 0 else NO_GATE)

    # the second word reaches the UCI stage about 1,400 cycles after the first
    run.op(OP_WAIT_VALID, PORT_UCI)
    run.op(OP_WAIT, 2500)
    run.core_reset(edges, offset_ps=60, short=edges == 1, take_uci=True)
    return results


def capture_resets(run, cell):
    """Scan mode with scan_en low to the end of the run: core resets high at
    a single clk edge."""
    run.wait_results()
    run.op(OP_SCAN_MODE, 1)
    gate = (CNT_TOKEN, run.signal())

    # This first result moves the decoder's result order off slot 0, so a
    # decoder that a reset missed waits for a slot that the sequencer's
    # fresh table never sends.
    run.occasion(run.descriptor(2, 6, rm_bits=5), typical_channel(run.rng), desc_gate=gate)

    # Three Reed-Muller occasions in flight, and a reset while the decoder is
    # idle between the two data symbols of the first one's pass 1, where its
    # LLR count stands part way through the pass. Then one more occasion.
    # The first reset takes rst_n alone, the second reg_rst_n with it, and
    # the third is followed by a polar occasion, whose LLR store a decoder
    # that missed the reset would fill from that count.
    for registers, polar in ((False, False), (True, False), (False, True)):
        run.wait_results()
        run.op(OP_WAIT, 200)
        gate = (CNT_TOKEN, run.signal())
        run.occasion(run.descriptor(4, 4, hopping=True, rm_bits=6), typical_channel(run.rng),
                     desc_gate=gate)
        run.op(OP_WAIT_COUNT, CNT_RE_PHASE, sum(1 for entry in run.res if entry[0] == run.phase))
        run.occasion(run.descriptor(8, 5, hopping=True, rm_bits=9), typical_channel(run.rng))
        run.send_desc(run.descriptor(8, 10, hopping=True, rm_bits=6).word())
        run.op(OP_WAIT, 1700)
        run.core_reset(1, offset_ps=60, short=True, registers=registers)
        run.op(OP_WAIT, 200)
        run.read(REG_STATUS, 1)
        if registers:
            run.read(REG_DIAG_LOAD, 16)
            gate = run.configure(cell)
        else:
            gate = (CNT_TOKEN, run.signal())
        result = len(run.ucis)
        if polar:
            run.occasion(run.descriptor(1, 14, hopping=True, add_dmrs=True, rm_bits=0),
                         typical_channel(run.rng), desc_gate=gate)
            run.wait_result(result, SMALL_POLAR_BOUND)
            run.wait_results()
        else:
            run.occasion(run.descriptor(2, 6, rm_bits=5), typical_channel(run.rng),
                         desc_gate=gate)
            run.wait_result(result, SMALL_RM_BOUND)
        run.op(OP_CHECK_RESULTS)
        run.op(OP_CHECK_OCC_LAST)

    # A word that reaches the UCI stage at a one-edge reset, and one that
    # moves up there as the reset's edge takes the word ahead. Both leave,
    # and the occasions after them have their ordinary latency, the second
    # one exactly that of its reference.
    for queued in (False, True):
        if queued:
            word = reset_queued(run, 1)[1]
            run.wait_result(word, LATENCY_BOUND)
        else:
            calibration, word = reset_handover(run, 1)
            run.wait_result(word, SMALL_RM_BOUND)
            run.op(OP_SAME_LATENCY, word, calibration)
        run.op(OP_CHECK_RESULTS)
        run.op(OP_CHECK_OCC_LAST)
        gate = (CNT_TOKEN, run.signal())
        result = len(run.ucis)
        run.occasion(run.descriptor(2, 6, rm_bits=5), typical_channel(run.rng), desc_gate=gate)
        run.wait_result(result, SMALL_RM_BOUND)
        run.op(OP_CHECK_OCC_LAST)
        run.wait_results()
        gate = (CNT_TOKEN, run.signal())
        result = len(run.ucis)
        desc = run.descriptor(8, 14, rm_bits=11)
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate, exact=True)
        run.wait_result(result, reference_latency(desc))
        run.op(OP_CHECK_RESULTS)
        run.op(OP_CHECK_OCC_LAST)


def run_reg_reset():
    """Register-port resets in mid-traffic and during an access."""
    run = Run("reg_reset", 808)
    cell = random_cell(run.rng)
    gate = run.configure(cell)
    for n in range(3):
        run.occasion(run.descriptor([4, 8, 4][n], 12, hopping=n == 1,
                                    rm_bits=[9, 0, 4][n]),
                     typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE)
    run.op(OP_WAIT_COUNT, CNT_DESC_TAKEN, 3)
    run.op(OP_WAIT_COUNT, CNT_RE_TAKEN, 700)
    run.op(OP_START_READ, REG_ID, 0x50430301)
    run.op(OP_WAIT, 2)
    run.op(OP_REG_RESET, 6)
    run.op(OP_START_READ, REG_CELL, 0)
    run.op(OP_WAIT_ACCESS)
    for address, value in ((REG_LLR_CFG, 4), (REG_DIAG_LOAD, 16), (REG_PHI12, 0),
                           (REG_PHI24_LO, 0), (REG_PHI24_HI, 0), (REG_ERRORS, 0)):
        run.read(address, value)
    run.op(OP_CHECK_MON)
    other = random_cell(run.rng)
    other.phi12 = cell.phi12
    other.phi24 = cell.phi24
    gate = run.configure(other)
    for n in range(2):
        run.occasion(run.descriptor(8, 8, rm_bits=[0, 11][n]), typical_channel(run.rng),
                     desc_gate=gate if n == 0 else NO_GATE)
    run.op(OP_WAIT_COUNT, CNT_DESC_TAKEN, 5)
    run.op(OP_WAIT, 500)
    run.op(OP_REG_RESET, 5)
    run.read(REG_ID, 0x50430301)
    run.wait_results()
    run.op(OP_CHECK_RESULTS)

    # PHI12, PHI24 and CELL are written while idle. The 2 and 1-PRB occasions
    # take their reference from PHI, and their descriptors are accepted
    # before a register-port reset that their REs follow. They must still use
    # the PHI of their acceptance.
    run.op(OP_WAIT_IDLE)
    cell = random_cell(run.rng)
    gate = run.configure(cell)
    run.occasion(run.descriptor(8, 14, rm_bits=int(run.rng.integers(3, 12))),
                 typical_channel(run.rng), desc_gate=gate)
    token = run.tokens + 1
    for n, (n_prb, n_symb, hopping, add_dmrs, rm_bits) in enumerate(
            ((2, 8, True, False, 5), (1, 10, False, True, 7))):
        run.occasion(run.descriptor(n_prb, n_symb, hopping=hopping, add_dmrs=add_dmrs,
                                    rm_bits=rm_bits),
                     typical_channel(run.rng), re_gate=(CNT_TOKEN, token) if n == 0 else None)
    run.op(OP_WAIT_COUNT, CNT_DESC_TAKEN, len(run.descs))
    run.op(OP_REG_RESET, 4)
    assert run.signal() == token
    run.cell = Cell()
    for address in (REG_PHI12, REG_PHI24_LO, REG_PHI24_HI):
        run.read(address, 0)
    figures(run, False, compare=False)
    run.op(OP_CHECK_RESULTS)
    run.end()
    return run


def run_registers():
    """Reset values, read and write, W1C, and requests that meet."""
    run = Run("registers", 909)
    run.read(REG_ID, 0x50430301)
    run.read(0x001, 0x50430301)
    resets = ((REG_CELL, 0), (REG_LLR_CFG, 4), (REG_DIAG_LOAD, 16), (REG_PHI12, 0),
              (REG_PHI24_LO, 0), (REG_PHI24_HI, 0), (REG_STATUS, 1), (REG_ERRORS, 0),
              (REG_RESULTS, 0), (REG_MON_RETURN, 0), (REG_MON_OCC_LAST, 0),
              (REG_MON_OCC_WORST, 0), (0x01C, 0), (0x02C, 0), (0x03C, 0), (0x040, 0),
              (0xFFC, 0))
    for address, value in resets:
        run.read(address, value)
    masks = ((REG_CELL, 0x03FF001F), (REG_LLR_CFG, 0x7), (REG_DIAG_LOAD, 0xFFFF),
             (REG_PHI12, 0xFFFFFF), (REG_PHI24_LO, 0xFFFFFFFF), (REG_PHI24_HI, 0xFFFF))
    for address, mask in masks:
        run.write(address, FULL)
        run.read(address, mask)
        run.write(address + 2, 0x5A5A5A5A)
        run.read(address, 0x5A5A5A5A & mask)
    for address in (REG_ID, REG_STATUS, REG_RESULTS, REG_MON_OCC_LAST, 0x01C, 0x040):
        run.write(address, FULL)
    run.read(REG_ID, 0x50430301)
    run.read(REG_STATUS, 1)
    run.read(REG_RESULTS, 0)
    run.read(REG_MON_OCC_LAST, 0)
    run.read(0x01C, 0)

    cell = random_cell(run.rng)
    cell.llr_shift = 3
    cell.diag_load = 40
    gate = run.configure(cell)
    token = run.tokens + 1
    for n, (n_prb, rm_bits) in enumerate(((1, 4), (2, 0), (1, 11), (4, 6))):
        run.occasion(run.descriptor(n_prb, 6, rm_bits=rm_bits), typical_channel(run.rng),
                     desc_gate=gate, re_gate=(CNT_TOKEN, token) if n == 0 else None)
    run.op(OP_WAIT_COUNT, CNT_DESC_TAKEN, 4)
    run.op(OP_WAIT, 200)
    run.op(OP_CHECK_PORT, PORT_DESC, 0)
    run.read(REG_STATUS, 4 << 1)
    changed = copy.deepcopy(cell)
    changed.n_id = (cell.n_id + 1) & 0x3FF
    changed.llr_shift = 5
    run.write(REG_CELL, changed.registers()[0][1])
    run.write(REG_LLR_CFG, 5)
    assert run.signal() == token
    run.occasion(run.descriptor(2, 5, rm_bits=0), typical_channel(run.rng), cell=changed,
                 desc_gate=(CNT_TOKEN, token))
    run.occasion(run.descriptor(3, 6), send_res=False)
    run.wait_results()
    for address in (REG_MON_RETURN, REG_MON_OCC_WORST, REG_MON_OCC_LAST, REG_RESULTS):
        run.op(OP_KEEP, address)
        run.write(REG_CELL, changed.registers()[0][1])
        run.write(REG_DIAG_LOAD, changed.diag_load)
        run.write(REG_ERRORS, 0)
        run.write(REG_MON_RETURN, 0x7FFFFFFF)
        run.write(REG_MON_OCC_WORST, 0x7FFFFFFF)
        run.write(address, 0x7FFFFFFF)
        run.op(OP_SAME, address)
    run.read(REG_STATUS, 1)
    run.op(OP_CHECK_RESULTS)
    run.op(OP_CHECK_OCC_LAST)
    run.read(REG_ERRORS, 0x2, 0x2)
    run.write(REG_ERRORS, 0x1)
    run.read(REG_ERRORS, 0x2, 0x2)
    run.write(REG_ERRORS, 0x2)
    run.read(REG_ERRORS, 0x0, 0x7)
    run.op(OP_CHECK_MON)
    run.write(REG_MON_RETURN, 0x7FFFFFFF)
    run.op(OP_CHECK_MON)
    run.write(REG_MON_RETURN, 0x80000000)
    run.read(REG_MON_RETURN, 0)
    run.write(REG_MON_OCC_WORST, 0x80000000)
    run.read(REG_MON_OCC_WORST, 0)

    run.cell = changed
    gate = (CNT_TOKEN, run.signal())
    for n in range(3):
        run.occasion(run.descriptor(2, 14, rm_bits=int(run.rng.integers(3, 12))),
                     typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE)
    for _ in range(6):
        run.write(REG_MON_RETURN, 0x80000000)
        run.op(OP_CHECK_MON)
        run.write(REG_MON_OCC_WORST, 0x80000000)
        run.op(OP_CHECK_MON)
        run.op(OP_WAIT, 300)
    run.wait_results()
    run.op(OP_WAIT_IDLE)
    run.read(REG_STATUS, 1)
    figures(run, False, compare=False)
    run.end()
    return run


def run_polar():
    """Back-to-back polar occasions of full size, both modulations, and a
    Reed-Muller one behind them."""
    run = Run("polar", 1010)
    gate = run.configure(random_cell(run.rng))
    for n in range(4):
        desc = run.descriptor(8, 14, hopping=n >= 2, pi2bpsk=n % 2 == 1, rm_bits=0)
        run.occasion(desc, typical_channel(run.rng), desc_gate=gate if n == 0 else NO_GATE,
                     group=INTERVAL_MIXED if n else 0, exact=n == 0)

    # A full-size Reed-Muller occasion with K = 11 whose last RE arrives about
    # 200 cycles after the last polar result, while that occasion finishes:
    # the longest latency found, three cycles above the same occasion alone.
    run.op(OP_WAIT_COUNT, CNT_UCI, 3)
    run.op(OP_WAIT, 13508)
    gate = (CNT_TOKEN, run.signal())
    run.occasion(run.descriptor(8, 14, rm_bits=11), typical_channel(run.rng), desc_gate=gate)
    figures(run, False)
    run.end()
    return run


def run_random():
    """Random occasions, hard channels among them, with random output stalls."""
    run = Run("random", 1111)
    gate = run.configure(random_cell(run.rng))
    run.op(OP_READY, PORT_LLR, READY_RANDOM, 200, 11)
    run.op(OP_READY, PORT_UCI, READY_RANDOM, 160, 12)
    for n in range(14):
        desc = run.random_descriptor()
        channel = typical_channel(run.rng)
        prepared = None
        if n % 4 == 3:
            desc = run.descriptor(1, 4, rm_bits=11)
            channel = hard_channel()
        if n in (5, 10):
            desc = run.descriptor(1, 4, rm_bits=int(run.rng.integers(6, 12)))
            channel = hard_channel()
            prepared = True
        if n:
            gate = run.change_group(n, (7 * n) % 30)
        if prepared is not None:
            prepared = run.recovered(desc, channel)
        run.occasion(desc, channel, desc_gate=gate, gap=int(run.rng.integers(0, 3)),
                     prepared=prepared)
    figures(run, False)
    run.end()
    return run


def run_extremes():
    """Weak, clipped, silent and noise-free occasions, and extreme cell settings."""
    run = Run("extremes", 1212)
    base = random_cell(run.rng)
    base.diag_load = 16
    base.llr_shift = 4
    gate = run.configure(base)
    settings = [
        (dict(amplitude=64.0, snr_db=20.0, sir_db=20.0), 16, 4, (1, 6, 5)),
        (dict(amplitude=8192.0, snr_db=60.0, sir_db=60.0), 16, 4, (8, 14, 11)),
        (dict(amplitude=16384.0, snr_db=40.0, sir_db=-3.0), 16, 5, (4, 10, 9)),
        (dict(amplitude=0.0, snr_db=80.0, sir_db=80.0), 16, 4, (2, 7, 5)),
        (dict(amplitude=1024.0, snr_db=90.0, sir_db=90.0, selective=False), 0, 4, (2, 9, 7)),
        (dict(amplitude=1024.0, snr_db=10.0, sir_db=0.0), 65535, 0, (4, 8, 0)),
        (dict(amplitude=1024.0, snr_db=10.0, sir_db=0.0), 16, 7, (1, 12, 0)),
        (dict(amplitude=2048.0, snr_db=-10.0, sir_db=-5.0), 16, 4, (2, 6, 3)),
    ]
    for n, (channel, diag_load, llr_shift, (n_prb, n_symb, rm_bits)) in enumerate(settings):
        cell = copy.deepcopy(base)
        cell.diag_load = diag_load
        cell.llr_shift = llr_shift
        if n:
            run.op(OP_WAIT_COUNT, CNT_DESC_TAKEN, n)
            run.write(REG_LLR_CFG, llr_shift)
            run.write(REG_DIAG_LOAD, diag_load)
            gate = (CNT_TOKEN, run.signal())
        run.cell = cell
        desc = run.descriptor(n_prb, n_symb, hopping=n % 2 == 0, add_dmrs=n_symb >= 10,
                              pi2bpsk=n == 6, rm_bits=rm_bits)
        run.occasion(desc, Channel(**channel), desc_gate=gate)
    figures(run, False)
    run.end()
    return run


RUNS = [run_sizes, run_workload, run_queued, run_ingest, run_backpressure,
        run_errors, run_core_reset, run_reg_reset, run_registers, run_polar,
        run_random, run_extremes]


def main():
    """Writes every run, or those named on the command line."""
    wanted = set(sys.argv[1:])
    for build in RUNS:
        name = build.__name__[4:]
        if wanted and name not in wanted:
            continue
        run = build()
        run.write_files()
        print(f"{run.name}: {len(run.descs)} descriptors, {len(run.res)} REs, "
              f"{len(run.ucis)} results, {len(run.llrs)} LLR words; RM decisions "
              f"(pass 1 right, pass 2 right): {dict(sorted(run.outcomes.items()))}")


if __name__ == "__main__":
    main()
