Demapper
--------

The demapper (``soft_demap``, ``u_demap``) turns the inverse transform's
output into descrambled 8-bit LLRs for the decoder. It pulls every finished
symbol of ``u_idft`` as soon as ``out_avail`` is high: N requests on
consecutive cycles, each sample arriving ``DFT_PULL_LAT`` = 2 cycles after its
request. After the N-th request we wait three cycles before looking at
``out_avail`` again, so a symbol is never pulled twice and its parameters
cannot overtake its last sample. A symbol therefore takes N + 4 cycles, well
inside the 4N cycles that one lane gives it. The occasion's modulation, LLR
shift, ``rnti`` and ``n_id`` are read from ``occ_table`` when the pull of a
symbol starts.

The decoder's LLR store allocates all ceil(E/8) words of a polar occasion at
the first LLR of its pass 1. We therefore start the pull of a polar pass's
first data symbol (``data_index`` 0, pass 1, ``rm_bits`` 0) only while
``llr_free`` covers them. The inverse transform keeps the symbol, and the
combiner stalls behind it once the transform's slots are full, so nothing is
lost while a polar decoder holds ``llr_ready`` low. The room of each table
slot is compared in a register, one cycle behind ``llr_free``. That is safe
because the count falls only at an allocation, a few cycles after a start,
and the next start of a first symbol comes at least one symbol later. Our
clock is gated while we idle, and a descriptor may take a table slot in that
time, which would leave its room bit from the slot's previous occasion (after
a reset, E = 0 and room always). A first symbol therefore starts only in the
second cycle of ``in_avail``, after the room bits have been sampled again.
The decoder asserts that no allocation exceeds the free words.

Bit and symbol numbering
~~~~~~~~~~~~~~~~~~~~~~~~

Within a pass, the coded bits are numbered from i = 0 at the first bit of the
first data symbol. Sample n of data symbol d (``data_index`` in the tag) is
modulation symbol m = d N + n. With QPSK it carries bits 2m and 2m + 1, with
pi/2-BPSK bit m. Because N is a multiple of 12, m and n have the same parity.

LLRs
~~~~

Let z = (I, Q) be the sample, s the occasion's LLR shift (``LLR_CFG``, copied
at acceptance), and rnd and sat the operations of the arithmetic section. The
LLRs before descrambling are:

=============================  =====================================================
case                           LLR
=============================  =====================================================
QPSK, bit 2m                   sat(rnd(I, s), 8)
QPSK, bit 2m + 1               sat(rnd(Q, s), 8)
pi/2-BPSK, m even              sat(rnd(I + Q, s + 1), 8)
pi/2-BPSK, m odd               sat(rnd(Q - I, s + 1), 8)
=============================  =====================================================

The pi/2-BPSK rows follow from TS 38.211, clause 5.1.1: the symbol is rotated
back by exp(-j pi (m mod 2) / 2), which maps an odd sample to (Q, -I), and the
transmitted bit sits on both components of the result, so their sum is taken
with one more bit of shift. With s = 0 the QPSK LLR is the component itself.

Descrambling uses c(i), the Gold sequence of TS 38.211, clause 5.2.1, with
c_init = ``rnti`` 2^15 + ``n_id`` (TS 38.211, clause 6.3.2.6.1). Where c(i) = 1
the LLR is negated with saturation, so that -128 becomes 127:

  L(i) = L'(i) if c(i) = 0, and min(127, -L'(i)) if c(i) = 1.

A positive LLR favours a 0 bit.

For example, with s = 4 and the sample (1000, -300), QPSK gives
rnd(1000, 4) = 63 and rnd(-300, 4) = -19 before descrambling. As an even
pi/2-BPSK sample it gives rnd(700, 5) = 22.

Scrambling sequence
~~~~~~~~~~~~~~~~~~~

The generator (``demap_gold``) holds x1 and x2 as they stand after the 1,600
discarded steps, so that its first output is c(0). x1 starts from a constant,
and x2 from a fixed 31 x 31 matrix over GF(2) applied to c_init, which
replaces the 1,600 steps with one XOR level per bit. It steps one or two bits
per sample. It is loaded when the pull of a symbol with ``data_index`` 0
starts, and otherwise continues. The data symbols of a pass must therefore
reach the demapper in order, which the sequencer's job order gives.

Output
~~~~~~

One LLR word leaves per sample: ``llr_count`` = 2 for QPSK (bit 2m in bits
7:0, bit 2m + 1 in bits 15:8) and 1 for pi/2-BPSK (bits 7:0, upper byte 0),
with the symbol's tag. ``llr_last`` marks the last LLR of the symbol that
carries ``last_of_pass``. A sample in the transform's output register leaves
as LLRs five cycles later: input register, sum, rounding constant, shift and
saturation, descrambling. The demapper never stalls, because the decoder
takes every LLR.

``active`` is high while ``in_avail`` is high, a pull or its wait is in
progress, or a sample is in the pipeline.
