Reconstruction
--------------

The reconstruction (``rebuild``, ``u_rebuild``) turns the pass-1 result of an
occasion back into transmitted symbols for the residual pass. It takes one
job per data symbol from the sequencer, sends the symbol's N time-domain
samples to ``u_dft`` in order on a valid/ready bus, with ``out_last`` on the
N-th and the job's size and tag with every sample, and pulses ``job_done``
when the N-th sample has been accepted. The transform turns them into the
subcarrier values that the residual path subtracts.

Samples
~~~~~~~

For the job of data symbol d, Q_m is 2 for QPSK and 1 for pi/2-BPSK, and the
job covers coded bits i0 = d N Q_m up to i0 + N Q_m - 1. Every coded bit i
first gets a soft value x(i) in -64 to 64:

* Reed-Muller: the pass-1 decision (``dec_bits``, kept per occasion slot
  from ``dec_valid``) is encoded as the code word (w_0 .. w_31) with the
  basis of TS 38.212, Table 5.3.3.3-1, rate-matched as b(i) = w_(i mod 32)
  (TS 38.212, clause 5.4.3) and scrambled: x(i) = 64 if b(i) XOR c(i) = 0,
  else -64.
* Polar: the descrambled pass-1 LLR L(i) is read back from the LLR store and
  re-scrambled: x(i) = clamp((1 - 2 c(i)) L(i), -64, 64).

Here c(i) is the scrambling sequence of the demapper, restarted at d = 0.
The component value is v(i) = rnd(1448 x(i), 6), so a hard value gives
+-1448, which is 2048 / sqrt(2) rounded. Sample n (m = d N + n) is:

==========  =============================  ==================================
modulation  I                              Q
==========  =============================  ==================================
QPSK        v(2m)                          v(2m + 1)
pi/2-BPSK   v(m) for even m, -v(m) for     v(m)
            odd m
==========  =============================  ==================================

The pi/2-BPSK row is the modulation of TS 38.211, clause 5.1.1, at amplitude
1448 per component: an odd symbol is (v, v) turned by j. The unit forms -v(m)
as (-1448 x(m) + 31) >> 6, which equals -rnd(1448 x(m), 6), so one multiplier
serves both signs. For example, a stored LLR of 100 with c(i) = 1 gives
x = -64 and v = -1448, and an LLR of 4 with c(i) = 0 gives x = 4 and
v = rnd(5792, 6) = 91. An odd pi/2-BPSK sample built from it is (-91, 91).

Stored LLRs
~~~~~~~~~~~

A polar job reads the words floor(i0 / 8) to floor((i0 + N Q_m - 1) / 8) of
its occasion through ``lrd_*``, in order, with at most four words requested
or held. A word shared by two jobs (pi/2-BPSK at one PRB, where a symbol has
12 LLRs) is read twice. The LLR store answers in request order, and the unit
accepts any answer latency.

Timing
~~~~~~

A job is accepted when the previous one has generated its last sample. It
takes two setup cycles (job register, then the codeword, the scrambling
generator and the word requests), and then generates one sample per cycle
while the output queue has room. A polar job can also wait for its first
word. The output is a register with a two-entry skid behind it, so
``out_ready`` only selects between the queue's two next states, and samples
leave one per cycle while ``u_dft`` is ready. The jobs of a pass must arrive
in data-symbol order, because the scrambling sequence runs on from one job to
the next.

Return bus station
~~~~~~~~~~~~~~~~~~

The unit also holds the one station of the return bus: ``ret_valid`` and
``ret_data`` are ``ret_in_valid`` and ``ret_in_data`` (``u_dft``'s output
register) one cycle later. ``active`` includes ``ret_in_valid`` and
``ret_valid``, so the station is clocked whenever the residual path pulls
rebuilt symbols, and it also includes ``dec_valid``, so that no decision is
missed while the unit is idle.
