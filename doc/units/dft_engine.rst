Transforms
----------

``u_idft`` and ``u_dft`` are two instances of ``dft_engine``. ``u_idft``
(``INVERSE`` = 1) undoes the transform precoding of the combined data symbols
(TS 38.211, clause 6.3.2.6.4), and ``u_dft`` (``INVERSE`` = 0) takes the
rebuilt symbols back to subcarriers. Both are orthonormal,

.. math::

   X[k] = \frac{1}{\sqrt{N}} \sum_{n=0}^{N-1} x[n]\, e^{\mp j 2 \pi n k / N},

with the minus sign for the forward transform, so a unit symbol stays 2048.
N is 12, 24, 48 or 96 (size code 0 to 3), which we write as N = 3 * 2^m
with m = 2 to 5.

Algorithm
~~~~~~~~~

We use decimation in frequency with the radix-3 factor last. The m radix-2
stages come first, with spans N/2, N/4, down to 3, and each multiplies the
difference of its butterfly by a twiddle factor. The radix-3 stage then works
on consecutive triples and needs no twiddle factor. Its butterfly carries the
constant part of the 1/sqrt(N) scaling, and alternate radix-2 stages halve
their outputs for the rest. Every stage works in place, and the result is
left in digit-reversed order: output k sits at position
3 * bitrev_m(k mod 2^m) + floor(k / 2^m), where bitrev_m reverses the m low
bits. The pull logic reads the positions in that order, so the consumer sees
natural order.

Each register-file word holds two samples, 16-bit I and Q each, a sample
being ``{Q, I}`` as on the ports. Position p = 3a + b (b = 0 to 2) is stored in
word 3 floor(a/2) + b, in the low half for even a and the high half for odd a.
With this layout the two partners of a radix-2 butterfly of span 6 or more
lie in the same half of two words that are 3 * 2^(j-1) apart, the span-3
butterfly pairs the two halves of one word, and three consecutive words hold
two radix-3 triples, one in each half. For N = 12 the words are:

====  ====================  ====================
word  low half (position)   high half (position)
====  ====================  ====================
0     0                     3
1     1                     4
2     2                     5
3     6                     9
4     7                     10
5     8                     11
====  ====================  ====================

Arithmetic
~~~~~~~~~~

rnd and sat are the round-half-up shift and the clamp of the arithmetic
section. Stage s of the radix-2 stages (s = 1 for span N/2) has the shift
h = 1 for odd s and h = 0 for even s, which halves the data ceil(m/2) times in
all. A butterfly with
inputs a and b at positions q and q + S of a block of 2S positions computes

* top: sat(rnd(a + b, h), 16) per component,
* bottom: sat(rnd((a - b) W, 12 + h), 16) per component, the complex product
  formed exactly before the rounding,

with W = W_96^e, e = (q mod 2S) * 96 / (2S), which lies in 0 to 47. The
twiddle table holds cos(2 pi i / 96) for i = 0 to 24 in Q12, rounded half up
(4096 is 1.0). The sine and the other quarter follow by symmetry, and the
inverse transform takes the conjugate.

The radix-3 butterfly of x0, x1, x2 computes p = x1 + x2, t = x1 - x2,
u = x0 + p and v = 2 x0 - p without rounding, then the Q12 products
U = rnd(c u, 12), V = rnd(c' v, 12) and Z = rnd(d t, 12) per component, and
finally

* X0 = sat(U, 16),
* X1 = sat(V - j s Z, 16),
* X2 = sat(V + j s Z, 16),

where s = 1 forward and -1 inverse. The constants depend on the parity of m,
because the halving stages leave a factor of sqrt(2) over for odd m:

=====  ============  =====  ======  =====
m      c             c      c'      d
=====  ============  =====  ======  =====
even   1 / sqrt(3)   2365   1182    2048
odd    sqrt(2 / 3)   3344   1672    2896
=====  ============  =====  ======  =====

The three constants are c, c / 2 and c sqrt(3) / 2 in Q12.

``model/transform.py`` follows these steps exactly. Against an exact
orthonormal DFT, random QPSK symbols of amplitude 2048 per component give an
error of 0.65, 0.64, 0.86 and 0.96 LSB rms for N = 12, 24, 48 and 96 in both
directions, and at most 6 LSB on one component (500 symbols of each size).
Q14 twiddles would bring the rms error at N = 96 down to 0.75 LSB, but would
make each multiplier two bits wider. For such inputs no intermediate value
reaches the 16-bit limit, since a value after stage s is bounded by its
partial sum of 2^s inputs, scaled as above. Larger inputs can saturate inside
the transform as well as at its output, exactly as the model does.

Slots and register files
~~~~~~~~~~~~~~~~~~~~~~~~

The engine has two ``rf_128x64`` (``u_rf0``, ``u_rf1``), each split into two
regions of 64 words. A symbol keeps one of the four slots from its first input
sample until its last sample is pulled. Slot s lies in register file s mod 2,
region floor(s/2), and symbols take the slots in turn, so consecutive symbols
always use different register files. A slot is free, loaded, being
transformed or done, and three pointers (load, transform, pull) walk the slots
in order.

The ports of one register file serve one job at a time:

===========  =====================  ==========================================
job          port                   allowed when
===========  =====================  ==========================================
load         write                  the slot is free and no transform runs in
                                    the same register file
transform    read and write         the slot is loaded and the other slot of
                                    the register file is not waiting to be
                                    pulled
pull         read                   the slot is done (``out_avail``)
===========  =====================  ==========================================

So ``in_ready`` drops while the transform works in the register file of the
slot being loaded, and a transform waits while the older symbol of its
register file has not been pulled. Input samples arrive in natural order. An
even-a sample waits in one of three staging registers until the odd-a sample
of the same word comes three samples later, and the pair is written in one
cycle. The tag and size of the first sample are kept with the slot and shown
on ``out_tag`` and ``out_size`` while the slot is done.

A pull reads the word in the cycle of ``out_req``. The register file returns it
one cycle later, and the selected half enters the output register, so
``out_valid`` follows ``out_req`` by exactly two cycles. The N-th request frees
the slot, so ``out_avail`` and ``out_tag`` shown in that cycle still belong to
the old symbol, and the consumer looks at them again in the next cycle.

Pipeline
~~~~~~~~

``dft_control`` issues one read per cycle and turns every read into an
operation token for the adder stage and a write token for the assembly stage.
``dft_datapath`` keeps the last two words read in an operand window, adds and
subtracts the butterfly inputs, prepares the multiplier operands, multiplies in
two stages (the products, then their pair sums with the rounding), and
assembles the output words in a few hold registers. Four 18 x 14 multipliers
form the complex product of a radix-2 butterfly each cycle. In the radix-3
stage they scale two complex values by real constants each cycle: (v, t) of
the low triple, then u of both triples, then (v, t) of the high triple. V and
Z of a triple thus arrive together, and one set of adders forms X1 and X2 for
both triples.

Every word is written back to the address it was read from, in the cycle in
which it is assembled. That is 5 cycles after its read in the span-3 stage, 7
in the other radix-2 stages and 8 in the radix-3 stage. A stage reads only
after the last write of the stage before it, with one spare cycle in which the
mode changes.

The tokens of each stage carry a parity bit, so that the deeper token tap of
the next stage's mode does not replay the tokens that are still in the delay
line when the mode changes.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A stage takes N/2 read cycles and the drain of its write latency, so the
transform of one symbol takes the cycles below. The symbol time is that of
one sample per four cycles.

=====  ======  =========  ===========================  ===========
N      stages  transform  last input to ``out_avail``  symbol time
=====  ======  =========  ===========================  ===========
12     3       41         44                           48
24     4       79         82                           96
48     5       159        162                          192
96     6       335        338                          384
=====  ======  =========  ===========================  ===========

With ``LANES`` = 1 the engine therefore sustains one symbol every 4N cycles
whether input and output run at one sample per cycle or per four cycles. With
``LANES`` = 2 the design elaborates and synthesizes, but the transform time
exceeds the 2N cycles of a symbol, and the unit will need a second butterfly
datapath for that rate.

``active`` is high while a sample is offered, a symbol is partly loaded, any
slot is in use, the transform runs, or a pulled sample is still on its way to
the output register.

Verification
~~~~~~~~~~~~

``tb/unit/dft_engine_tb.sv`` runs both directions side by side and compares
every output word, ``out_last``, the tag, the size and the pull latency with
the cases that ``model/gen_unit_transform.py`` writes to
``tests/cases/unit/transform/``. Each direction has 64 symbols of all four
sizes in random order: QPSK at 2048 and 1448, uniform noise at several levels,
constant and alternating full-scale symbols (which saturate), zeros, an
impulse, and tones at 2000 and at full scale.

==================  ===========================================================
run                 traffic
==================  ===========================================================
``full``            input and pulls at one per cycle
``random``          random gaps of up to three cycles on both sides
``late``            the consumer starts each symbol 700 cycles late
``rate_fast_in``    symbols grouped by size, input at full rate and one pull
                    per four cycles, with the 4N period checked
``rate_slow``       input and pulls at one per four cycles, with the period,
                    the latency and the absence of input stalls checked
``rate_slow_in``    input at one per four cycles, pulls at full rate
``reset``           a reset in mid-traffic, then the whole sequence again
==================  ===========================================================
