Channel estimator and residual path
-----------------------------------

``u_est`` (``chan_est``) estimates the channel of each hop from its DMRS
symbols and keeps the covariance accumulator of both passes. It owns the
channel-estimate memory, one ``sram_256x128`` (``u_ce_mem``) with word
{half, k}: antenna a of subcarrier k in bits 32a + 31 to 32a, I low and Q
high. ``u_resid`` (``residual``) forms the residuals of the data REs in the
residual pass and streams them into the same accumulator. The estimator reads
the ring as reader 0, the residual path as reader 2.

The estimator works on symbol jobs from the sequencer. An LS job
(``job_cov`` = 0) reads one DMRS symbol, removes the reference and adds the
smoothed result into the hop's estimate. A covariance job (``job_cov`` = 1)
reads the symbol again, subtracts the finished estimate times the reference
and accumulates the outer products of the residuals. The sequencer gives all
LS jobs of a hop before its covariance jobs, with ``first_of_hop`` and
``last_of_hop`` set among the jobs of each kind.

Reference sequence
~~~~~~~~~~~~~~~~~~

The reference of DMRS symbol j is r(n) = exp(j alpha n) rbar(n) for
n = 0 to M - 1, with alpha = 2 pi cs / 12 and cs = ``dmrs_cs[4j+3:4j]`` of
the occasion (TS 38.211, clause 6.4.1.3.3.1). We work on a phase grid of 1,024
steps per turn and build every phase with integer arithmetic:

* cyclic shift: c(n) = cs n mod 12, phase round(1024 c / 12), a table of 12
  entries (0, 85, 171, 256, 341, 427, 512, 597, 683, 768, 853, 939),
* M = 12 and 24: phase 256 c - 384 for the two-bit code c of element n in
  the occasion's copy of ``PHI12`` or ``PHI24``, that is phi(n) pi / 4,
* M = 48 and 96: the Zadoff-Chu sequence of TS 38.211, clause 5.2.2.1, with
  N_ZC = 47 or 89, group u from the occasion and v = 0. The root is
  q = floor((2 N_ZC (u + 1) + 31) / 62), from a table of 30 entries per
  length. With m = n mod N_ZC and t = q m (m + 1) / 2 mod N_ZC the phase is
  -((t R + 512) >> 10), where R = 22310 for N_ZC = 47 and 11782 for 89
  (2^20 / N_ZC rounded).

The two parts are added modulo 1,024. The generator keeps t as two modulo-N
accumulators, t(m + 1) = t(m) + s(m) and s(m + 1) = s(m) + q with s(0) = q,
so no product with m is needed. The phase p then selects cos and sin from a
quarter-wave table of 257 entries, C[i] = round(4096 cos(2 pi i / 1024)),
with the quadrant p >> 8 and the index i = p mod 256:

========  ===========  ===========
quadrant  real part    imaginary
========  ===========  ===========
0         C[i]         C[256 - i]
1         -C[256 - i]  C[i]
2         -C[i]        -C[256 - i]
3         C[256 - i]   -C[i]
========  ===========  ===========

So the reference has amplitude 4,096 and 14-bit components. Its phase error
against the exact sequence stays below 0.0055 rad. The generator runs ahead of
the ring reads by up to two elements (three at two lanes) and a ring read is
issued only for an element already under way.

LS estimate, smoothing and hop average
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each RE k and antenna a of the symbol we form

.. math::

   u[k] = \mathrm{sat}_{17}(\mathrm{rnd}(y[k] \, r^*[k], 12)),

which is y conj(r) in the scale of y. The [1 2 1] sum across subcarriers, with
the edge values repeated, is s[k] = u[k-1] + 2 u[k] + u[k+1], so
s[0] = 3 u[0] + u[1] and s[M-1] = u[M-2] + 3 u[M-1]. A hop has D = 1, 2 or 4
DMRS symbols, and each symbol adds its share into the estimate word:

.. math::

   h \leftarrow \mathrm{sat}_{16}(h + \mathrm{rnd}(s, 2 + \log_2 D)),

starting from h = 0 with ``first_of_hop``. D follows from the occasion: 1 for
four symbols, else 2 without additional DMRS (1 with hopping) and 4 with it
for 10 symbols or more (2 with hopping). The running sum lives in the hop's
own words {half, k}, so no other memory is needed, and the last LS job leaves
the finished estimate there. The add and the rounding are one sum,
(s + h 2^(2 + log2 D) + 2^(1 + log2 D)) >> (2 + log2 D).

The smoothing needs the same antenna of the two previous REs. A delay line of
two REs (eight groups at one lane) holds the u values, and the output of RE
k appears when RE k + 1 arrives. After the symbol's last RE we run one RE of
flush groups that repeat the middle value.

Residuals and covariance
~~~~~~~~~~~~~~~~~~~~~~~~

A covariance job forms, per antenna sample of a DMRS RE,

.. math::

   e = \mathrm{sat}_{18}(y - \mathrm{rnd}(h \, r, 12)),

and the residual path forms, per antenna sample of a data RE with the rebuilt
symbol s in units of 2,048,

.. math::

   e = \mathrm{sat}_{18}(y - \mathrm{rnd}(h \, s, 11)).

Both fold the rounding into the subtraction: y - rnd(x, n) equals
floor((y 2^n + 2^(n-1) - 1 - x) / 2^n), so the multiplier adds y with the
constant below it and the product enters with its sign changed.

For every RE the accumulator adds the ten terms e_a conj(e_b), a >= b: four
real diagonal terms and six complex ones, in the order of the cov bus (R00,
R11, R22, R33, then real and imaginary parts of R10, R20, R21, R30, R31, R32).
The sums are 44-bit two's-complement and wrap. At the end of the hop the sums,
the number of REs and the metadata of the hop's last job move into a holding
register that drives ``cov_valid``, ``cov_data``, ``cov_count`` and
``cov_job``, and the accumulator starts the next hop at once. A hop that ends
while the holding register is still full is an error (an assertion). The
estimator therefore takes a covariance job only while the holding register is
empty, and the residual pass relies on the weight unit to take a hop's
covariance within the next hop.

``cov_count`` has 11 bits, because a hop without hopping in a 14-symbol
occasion of eight PRBs has 12 data symbols, 1,152 REs.

At one lane two cross multipliers serve the six cross terms. The first
multiplies the new antenna with antenna 0 and the second with antenna 1. The
product of antenna 3 with antenna 2 follows in the next cycle on the first
multiplier, when the next RE's antenna 0 needs only its square. A term that is updated for
the first time in a hop adds to zero, so the sums need no clearing cycle.

Jobs
~~~~

The estimator takes a job while it is idle. It reads the symbol's M REs at ``job.ring_addr``
+ k, one per fetch slot, with tag bits 6:0 = k, bit 7 on the last RE and bit 8
on the first. ``job_done`` pulses after the last estimate word is written (LS)
or after the last residual enters the accumulator (covariance). The job is
copied into the unit in every idle cycle, so the handshake itself only starts
the work one cycle later. With ring reads in every slot an LS job takes
4M + 20 cycles from the handshake to ``job_done`` and a covariance job
4M + 14 at one lane (2M + 17 and 2M + 12 at two lanes). A covariance job also
waits while the holding register is full or a hop is still closing.

The residual path takes a job once it has issued every ring read of the
previous one, so consecutive symbols follow without a gap. For each RE it
waits for ``s_avail``, then issues the ring read of RE k and the transform
pull in the same cycle. ``res_meta`` is the job of the RE, ``res_last_of_hop``
marks the last group of a job with ``last_of_hop``, and ``job_done`` pulses
with the job's last residual. An assertion checks that the pulled symbol's tag
(slot and data index) belongs to the job.

Memory port
~~~~~~~~~~~

The memory has one port. Reads of the residual path are always granted and
return in ``ce_rdata`` two cycles later. The estimator's own accesses come
next, and the weight unit's reads take the remaining cycles (``ce_w_ready``).
Every access of the estimator sits at a fixed offset from its fetch slot, and
the residual path reads one cycle after its own slot. At one lane the four
kinds therefore fall on different phases of the slot count and never meet:

=========  ==============================================  ==========
phase      access                                          use
=========  ==============================================  ==========
0          LS write of the running sum                     estimator
1          estimate read of a covariance job               estimator
2          read of the running sum (not on the first job)  estimator
3          estimate read                                   residual
=========  ==============================================  ==========

So the weight unit gets at least one cycle in four while an LS job overlaps
the residual pass. At two lanes the estimator and the residual path never run
together, an LS job uses the port in every cycle (its write waits one cycle in
a holding register to leave the reads' parity), and the weight unit waits
for the end of the job. An assertion fires if one of the estimator's accesses
meets a residual read.

Return latency
~~~~~~~~~~~~~~

The residual path issues the ring read and the pull of RE k in cycle t. Cycle
0 of the return count is t + 2, when the rebuilt symbol is in ``u_dft``'s
output register and ``ret_start`` pulses. At one lane:

=====  =================================================================
cycle  step
=====  =================================================================
-1     estimate read of {half, k}
0      s in the transform's output register, ``ret_start``
1      s on the return bus after the bus station, ``ce_rdata`` and the
       first antenna sample y_0 arrive
2      s (negated), h, y_0 and the h of antenna 0 are held in
       ``u_resid``, stage 1 of y_0 - h_0 s
3      stage 2 of antenna 0: sum, rounding and saturation
4-7    e_0 to e_3 on the residual stream, one per cycle
5-8    e_a in the accumulator's input register, products stage 1
6-9    products of e_a added into the sums, and stage 1 of
       e_3 conj(e_2) in cycle 9
10     e_3 conj(e_2) added, the RE's last term
11     ``ret_end``
=====  =================================================================

So ``ret_end`` - ``ret_start`` is 11 cycles at one lane and 8 at two lanes,
against the bound of 12. Two assertions check it: the residual path keeps the
times of its ``ret_start`` pulses and checks each RE's last residual against
the bound less the accumulator's fixed tail, and the estimator checks that
tail (4 cycles at one lane, 3 at two) from the last residual to ``ret_end``.

Budget
~~~~~~

Synthesis at the slow corner with the register policy of the flow (a
register with an enable costs a flip-flop, an inverter and a multiplexer)
gives, at one lane:

===========================  ======  =========
part                         cells   registers
===========================  ======  =========
``chan_est`` in all          21,100  3,380
covariance accumulator       13,300  2,050
reference generator          1,500   200
``residual``                 3,600   430
===========================  ======  =========

The accumulator dominates: two complex multipliers and two squarers of 18
bits, and 1,408 register bits for the sums and the holding register. Most of
the other registers have enables (the smoothing window, the memory words), so
clock gating inferred by synthesis would remove about 2,000 multiplexers. The
synthesis estimate of the layout meets the clock with 3 to 9 ps to spare. The
worst paths are the first stages of the multipliers, whose operands fan out
to about 30 pins before buffering. At two lanes ``chan_est`` takes about 37,000
cells and ``residual`` 6,000.

Verification
~~~~~~~~~~~~

``tb/unit/chan_est_tb.sv`` drives both units together with a ring model
(fetch slots, three cycles to the first group), a transform and bus-station
model with the fixed pull latency, and a weight unit that reads at random
and stalls ``cov_ready``. ``model/gen_unit_estimator.py`` writes 34 hops to
``tests/cases/unit/estimator/``: every size with 1, 2 and 4 DMRS symbols, two
hops near full scale that saturate, and 20 random hops, with random groups,
cyclic shifts and phase codes, channel amplitudes from 2^6 to 2^13 and one to
three data symbols. For each hop the bench
checks every estimate word through the weight port, the 16 terms, the count
and the job of both covariances, and the timing of every memory read. It
runs the hops one after the other, then each residual pass beside the next
hop's LS jobs (at one lane), then a reset in the middle of both and a clean
hop after it. It reports the worst return latency and the job lengths, and it
checks that ``active`` is high whenever a unit works.
