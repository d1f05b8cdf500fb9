Weight unit and combiner
------------------------

``u_wgt`` (``irc_weights``) turns the covariance of a hop and the hop's
channel estimates into MMSE-IRC weights, one word of four antennas per
subcarrier, and keeps them in the weight memory, one ``sram_256x128``
(``u_w_mem``) with word {half, k} in the layout of the channel-estimate
memory. ``u_comb`` (``combiner``) applies them to the data REs of a symbol
and feeds the inverse transform.

For a hop we want

.. math::

   R = R_\mathrm{sum} / \mathrm{count} + \mathrm{diag\_load} \cdot I, \qquad
   w[k] = \frac{R^{-1} h[k]}{1 + h[k]^H R^{-1} h[k]},

and the combiner forms x[k] = w[k]^H y[k] scaled so that a transmitted unit
symbol comes out as 2048 times the MMSE bias gamma / (1 + gamma). We factor
the normalized covariance once per hop (Cholesky, R = L L^H), invert the
factor (A = L^-1) and form P = A^H A, which is R^-1 up to a known power of two
and the count. Per subcarrier we then need G = P h, gamma = Re(h^H G) and one
reciprocal. This costs fewer multiplications per subcarrier than forward and
back substitution and has no serial chain inside a subcarrier, so the
subcarriers stream through a fixed pipeline, one every eight cycles.

Arithmetic of a hop
~~~~~~~~~~~~~~~~~~~

All steps are on integers. rnd(x, s) is round half up (a left shift for
s <= 0), sat(x, n) clamps to n signed bits, and len(x) is the bit length of a
non-negative x. The reciprocal used throughout is

.. math::

   \mathrm{recip}_b(v) = (\lfloor (2^{2b} - 1) / n \rfloor,\ e), \quad
   e = \mathrm{len}(v), \quad n = v \text{ shifted to } b + 1 \text{ bits}

(shifted right with truncation or left, v = 0 taken as 1), so that 1/v is
about mant * 2^-(b - 1 + e). We use b = 24 in the setup and b = 14 per
subcarrier. Square roots are floor square roots.

**Normalization.** The count is taken as 1 when it is 0. The diagonal terms
become d_a = max(0, R_aa + count * diag_load), so the load enters in y^2
units without a division. With s = len(max(max_a d_a, 1)) - 23 every term is
scaled as R_n = sat(rnd(term, s), 25), and 8 is added to each diagonal term,
which leaves the largest diagonal term in [2^22, 2^23]. The added 8 is a
loading of 2^-20 to 2^-19 of the largest term. It keeps the factorization
well inside its formats for any input and is far below the noise of any
realistic hop.

**Cholesky.** For column j = 0 to 3:

* dq = R_n,jj * 2^24 minus the squared magnitudes of L_jk for k < j, at
  least 2^26;
* (m_j, e_j) = recip_24(isqrt(dq)), the reciprocal of L_jj in mantissa and
  exponent form, and a_j = rnd(m_j, e_j - 14), the same value in fixed point
  with LSB 2^-25;
* for i > j: N = R_n,ij * 2^24 - sum over k < j of L_ik conj(L_jk),
  N' = sat(rnd(N, 23), 25) and L_ij = sat(rnd(N' m_j, e_j), 25), with LSB
  2^-12.

Using the mantissa m_j rather than a_j for L_ij matters. In a hop with a
strong interferer the first pivots are large, a_j is then small and has few
bits, and the later pivots are differences of nearly equal numbers.

**Inverse factor.** For every i > j, once A_kj is known for j < k < i:
S = L_ij a_j + sum over k = j + 1 to i - 1 of L_ik A_kj,
S' = sat(rnd(S, 23), 25) and A_ij = sat(-rnd(S' m_i, e_i), 25), with LSB
2^-25. The diagonal of A is a.

**Inverse.** The raw terms P_ij = sum over k >= i of conj(A_ki) A_kj
(i >= j) are exact. With e_P = len(max_i P_ii) - 17 every term is stored as
sym(rnd(P_ij, e_P)), where sym clamps to +-(2^17 - 1) so that the conjugate of
every entry fits 18 bits. The largest diagonal entry is then in [2^16, 2^17).

**Hop constants.** With (m_c, e_c) = recip_24(count):

* K = min(rnd(m_c, e_P + e_c - s - 16), 2^48 - 1);
* the safe shift s_safe = floor((60 - e_P + s - len(count * sum_i P_ii)) / 2).

K stands for 1 in the MMSE denominator. With E = e_P - 50 - s the true
inverse is R^-1 = count * 2^E * P, so

.. math::

   w = \frac{\mathrm{count}\, 2^E P h}{1 + \mathrm{count}\, 2^E\, h^H P h}
     = \frac{G}{K + \mathrm{Re}(h^H G)}, \quad
   G \approx P h / 2^{11}, \quad K \approx \frac{2^{-E-11}}{\mathrm{count}} .

The safe shift follows from the bound norm(w) <= sqrt(lambda_max(R^-1)) / 2
<= sqrt(trace(R^-1)) / 2, which holds for every h, so a weight word scaled
with s_safe cannot overflow.

Arithmetic of a subcarrier
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each k, with h = h[k] as read from the channel-estimate memory:

* G_a = sat(rnd(sum_b P_ab h_b, 11), 25), with P_ab = conj(P_ba) above the
  diagonal;
* den = K + sum_a (Re h_a Re G_a + Im h_a Im G_a), clamped to [0, 2^48 - 1];
* (m, e) = recip_14(den);
* W_a = sat(rnd(G_a m, max(e + 2 - shift, 0)), 16) for the real and the
  imaginary part.

The hop's shift is chosen at its first subcarrier: with p the bit length of
the largest magnitude among the Re G_a and Im G_a of that subcarrier,
shift = min(max(e - p - 1, s_safe), s_safe + 12), clamped to 0 to 31. This
gives the first subcarrier about four bits of headroom, so a fade of up to
24 dB inside the hop does not saturate, and never goes more than 12 bits
beyond the safe shift. At high SNR the safe bound alone would waste up to
half the bits of the weight. ``w_shift[half]`` takes the shift before the
first word of the hop is written and keeps it until the half is written
again.

Formats
~~~~~~~

=====================  ========  ===================  =================================
quantity               bits      LSB                  range
=====================  ========  ===================  =================================
R_n                    25        2^s of the sum       largest diagonal in [2^22, 2^23]
L (off-diagonal)       25        2^-12                at most sqrt of its diagonal
m_j                    24        mantissa             [2^23, 2^24)
a_j, A                 25        2^-25                at most 2^-1.5
P                      18        2^(e_P - 50)         +-(2^17 - 1)
G                      25        2^11 P h             saturating
K, den                 48        as Re(h^H G)         [0, 2^48 - 1]
m (per subcarrier)     14        mantissa             [2^13, 2^14)
W                      16        2^-(11 + shift)      saturating
=====================  ========  ===================  =================================

Accuracy
~~~~~~~~

We compared the model with a floating-point MMSE-IRC solution of the same
covariance and channel, over channel amplitudes 2^6, 2^9 and 2^13, noise
amplitudes 2^2, 2^6 and 2^12, a single interferer 0, 20 and 40 dB above the
noise, and counts of 12, 96 and 672 (48 subcarriers each, 24 settings). The
worst loss of output SINR, or error of the bias gamma / (1 + gamma), was
0.09 dB, and below 0.01 dB without the 40 dB interferer. An identity-like
covariance of any size, an all-zero covariance and saturated channel
estimates run through without overflow. With diag_load = 0 and an all-zero
covariance the weights are tiny, and the combiner output is then near zero.

Setup engine
~~~~~~~~~~~~

The setup runs on two 25 x 25 multipliers with two 56-bit accumulators and a
bank of sixteen 25-bit registers, which holds R_n, then L with a in its
diagonal, then A, in place. A short program of operations (a pivot, an
off-diagonal entry, a scaling, an entry of P) steps through the factorization.
An operation issues one term per cycle into the multipliers, each term being
two real products that go to one accumulator or one each. Loading
R_n * 2^24 into an accumulator is also a term (R_n times 2^23, twice), so the
bank needs only two read ports. The pipeline is: operand register, two
multiplier stages, accumulate, shift, then round, negate, saturate and write.
An operation that needs earlier results starts six cycles after the last term
before it, and independent operations follow each other without a gap. S
replaces the L entry of its own position in the bank once no other S of its
row reads that entry, so the inverse factor needs no spare registers, and the
rows advance side by side in six steps: S10, A10, then S20 and S21, A20 and
A21, then S30, S31 and S32, and A30, A31 and A32. The square root and the
24-bit reciprocal of a pivot (both two bits per cycle) run beside the
off-diagonal terms of the same column.

The covariance is read term by term from the bus while ``cov_valid`` holds it,
and ``cov_ready`` is raised with the last term, 25 cycles after the hop
starts. No copy of the 704 bits is kept.

Subcarrier pipeline
~~~~~~~~~~~~~~~~~~~

A subcarrier starts in a cycle whose phase (a free-running count modulo 8) is
0, once its estimate has arrived. Two complex lanes form G, each complex
product with three multipliers (p_r (h_r + h_i), (p_i - p_r) h_r and
(p_r + p_i) h_i, which give the exact product), and the two setup multipliers
do the rest. Because every start is aligned to the phase, the engine
multipliers are used by one subcarrier's gamma in phases 0, 1, 4 and 5 and by
an older subcarrier's weights in phases 2, 3, 6 and 7.

===============  ============================================================
cycle after      action
start
===============  ============================================================
0 to 7           lane l multiplies P_ab h_b for a = l (phases 0 to 3) and
                 a = l + 2 (phases 4 to 7); the estimate leaves its queue at 7
6, 10            G_0, G_1 and then G_2, G_3 are rounded into a queue of three
                 subcarriers
8, 9, 12, 13     K + Re(h_a^H G_a), with K added at the first term
17               den goes to the reciprocal
19 to 25         seven division cycles, two bits each
26, 27, 30, 31   W_0 to W_3 (real and imaginary part together)
31 to 36         rounding and saturation into the word register
37 or later      the word is written in the first cycle without a combiner
                 read
===============  ============================================================

The channel-estimate reads (``ce_rd_*``) fill a queue of two words and start
during the setup. Each subcarrier thus takes eight cycles as long as a read is
granted within five cycles of its request, which the residual path alone (one
read per RE) always leaves room for. With fewer grants the starts skip phases
and the hop takes longer, but no result changes.

Cycle budget
~~~~~~~~~~~~

The time from ``cov_valid`` to ``done``, measured in the unit testbench with
every channel-estimate read granted, is 311 + 8 M cycles:

=============  ======
subcarriers    cycles
=============  ======
12             407
24             503
48             695
96             1,079
=============  ======

About 280 cycles are setup: the covariance read (26 cycles), the four pivots
(about 38 cycles each, mostly square root and reciprocal), the inverse factor
(50) and P with the hop constants (48). The pipeline adds about 32 cycles
after the last start. With reads granted three cycles in four, as in the
testbench's default, a hop takes up to 8 cycles longer.

The weight memory is written only in cycles without a combiner read, and a
combiner read is granted in every cycle with a fixed latency of two cycles
(SRAM and output register). ``active`` is high from ``cov_valid`` to the cycle
of ``done`` and while a combiner read is in flight.

While the weights of a hop are written, ``progress_valid`` is high with the
hop's job in ``progress_job`` and the number of subcarriers written so far in
``progress_count``. Words are written in subcarrier order, so this is all
that the sequencer and the combiner need to start pass 2 of the hop early.

Combiner
~~~~~~~~

The combiner takes one symbol job at a time. For k = 0 to M - 1 it asks ring
reader 1 for RE ``ring_addr`` + k (modulo 2,048) and, one cycle after the ring
accepts, reads weight word {half, k}. Both arrive three cycles after the
acceptance. Each antenna group of ``LANES`` samples is multiplied by
conj(w_a), three two-stage multipliers per sample as in the lanes above, the
groups of an RE are summed, and

.. math::

   x[k] = \mathrm{sat}_{16}\big(\mathrm{rnd}\big(\textstyle\sum_a
   (\mathrm{Re}\, w_a \mathrm{Re}\, y_a + \mathrm{Im}\, w_a \mathrm{Im}\, y_a)
   + j (\mathrm{Re}\, w_a \mathrm{Im}\, y_a - \mathrm{Im}\, w_a \mathrm{Re}\, y_a),
   \ \mathrm{w\_shift[half]}\big)\big)

enters an output queue ten cycles after the ring accepted the RE (at one
lane). The ring
tag carries the RE's last flag, the half, the size and the transform tag, so
several symbols can be in flight and the next job is taken as soon as the
last RE of the current one is fetched. The ring stream cannot be held, so a
fetch is offered only while the REs in flight and the queued outputs leave
room in the queue of 4 * ``LANES`` entries. In pass 2 a fetch of RE k also
waits while the weight unit is writing the weights of the job's hop and has
written k or fewer of them. The limit is taken into a register from the job
in hand (or the one being taken) and lags the count by one cycle, which can
only delay a fetch. With the transform always ready,
one RE leaves every 4 / ``LANES`` cycles (a 96-subcarrier symbol in about
390 cycles at one lane and 200 at two). ``job_done`` pulses when the transform
takes the last sample of the symbol.

Verification
~~~~~~~~~~~~

``model/weights.py`` gives ``hop_weights(cov_terms, count, h, diag_load)``
and ``combine(y_symbol, w, shift)``. ``model/gen_unit_weights.py`` draws random
hops of every size (channel 2^6 to 2^13, noise 2^2 to 2^12, an interferer up
to 40 dB above the noise, counts of 12 to 1,152, default and random loads, plus
an all-zero covariance, zero and saturated estimates, no load, a count of 0,
random 44-bit terms that are no covariance at all, and full-scale terms) and
writes the covariance, estimates, one data symbol and the model's
weights and combined samples to ``tests/cases/unit/weights``.
``tb/unit/irc_weights_tb.sv`` grants the channel-estimate reads at random,
models ring reader 1 with its fetch slot and latency, reads every weight word
back, checks the shift and ``done_job``, and runs the combiner on the hop
while the next hop is computed into the other half, with random backpressure
from the transform. Options of the testbench add a core reset in the middle of
a hop and rarely granted reads. The 240 hops of the case set pass at one and
two lanes, the first 60 with a core reset also in four-state simulation, and
1,000 further hops (250 of each size, another seed) and 200 hops of each
special case pass at one lane. Assertions in the RTL check that the covariance word stays
on the bus until ``cov_ready`` and that neither the estimate queue nor the
combiner's output queue overflows.

Open points
~~~~~~~~~~~

The hop time at 96 subcarriers is 1,079 cycles against the plan's 700, and a
synthesis of each unit on its own (LVT and RVT, SS, 1,017 ps) gives about
29,300 cells for the weight unit (4,300 flops, each with an inverter at its
output) and 5,600 for the combiner against 8,000 for both. The eight
multipliers of the weight unit take about 9,000 cells. A single lane (sixteen
cycles per subcarrier) would save about 3,000 cells, but it would add 768
cycles to every hop, and the pass-2 weights of a hop without hopping lie on
the path that sets the interval between results. Precision cannot be traded
either: an 18-bit setup loses up to 2 dB of SINR, and underestimates the
MMSE bias by up to a factor of six, with an interferer 40 dB above the noise.
