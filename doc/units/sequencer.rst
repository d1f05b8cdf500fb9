Sequencer and register port
---------------------------

``u_seq`` decides what every unit works on. It takes the descriptors, keeps
one entry of the occasion table per queued occasion and hands out symbol
jobs. The table has four slots, filled in descriptor order. Seven pointers
walk the slots in the same order, each for one kind of progress: allocation,
the ingest head, the estimator's jobs, the pass jobs, the ring release, the
result order and the free pointer. A slot is freed when every pointer has
passed it, so a unit that looks up ``occ_table[slot]`` always finds the
occasion of its job.

Only one occasion at a time, the pass occasion, uses the combiner and the
residual path. It runs pass 1, the residual pass and pass 2, and once its
last pass-2 job has been accepted the next occasion becomes the pass
occasion. The estimator and the weight unit work ahead on the next
occasions, limited by the memory halves and by the accumulator.

Descriptors
~~~~~~~~~~~

The descriptor port has an input register, and ``desc_ready`` comes from a
flop. The input register also takes a copy of ``CELL``, ``LLR_CFG``,
``DIAG_LOAD`` and the base sequence of the descriptor's size. The checks run on it, and the table entry is written at the
next clock edge, so the ingest sees the new occasion one cycle after the
transfer. E, the LLR words and the admission cost follow in a small pipeline
two cycles later, so a descriptor can be taken in every cycle. ``desc_ready``
is low while the four slots, counted with a descriptor still in the input
register, are taken, and during reset. Because the configuration is copied
in the same clock edge as the descriptor, a register write in the cycle of
the transfer is not seen by that descriptor.

The checks follow the interface document. A descriptor that is both
malformed and has an unsupported PRB count is reported as malformed. From the
fields we derive what the other units need and keep it in the slot:

================  =======================================================
item              value
================  =======================================================
``size``          0, 1, 2, 3 for 1, 2, 4, 8 PRBs, M = 12 << ``size``
``add_dmrs``      the descriptor bit, cleared below ten symbols
``rm_bits``       the descriptor field, 0 for a rejected descriptor
``status``        0 or 1 by payload, 2 or 3 for a rejected descriptor, 4
                  after a tag error
``n_llr``         E = M N_data, doubled for QPSK
DMRS positions    the list of TS 38.211, Table 6.4.1.3.3.2-1, by hop
cost              the admission cost below
``phi``           ``PHI12`` for 1 PRB or ``PHI24`` for 2 PRBs, as at acceptance
``base``          ring address of the first RE, taken at ``ing_start``
================  =======================================================

Schedule
~~~~~~~~

The estimator gets, per hop, one LS job for each DMRS symbol of the hop, then
one covariance job for each (``est_job_cov`` = 1). The combiner gets one job
per data symbol in pass 1 and in pass 2, and the reconstruction and the
residual path get one job each per data symbol in the residual pass. Every
job carries the ring address base + symbol M (mod 2048), the transform size,
the symbol, its index among the data or the DMRS symbols, its hop and memory
half, and the flags ``first_of_hop``, ``last_of_hop`` and ``last_of_pass``
among the jobs of its kind in the occasion. The rules are:

* An LS job waits until the ingest has written its symbol. At two lanes the
  first LS job of a hop waits until every DMRS symbol of the hop is written.
* The first LS job of a hop waits until its channel-estimate half is free,
  that is until the occasion that used the half before has its pass-2
  weights for it, because the weight computation is the last reader of the
  estimates.
* The first covariance job of a hop waits until its weight half is free,
  that is until the previous occasion's last pass-2 combiner job of that
  half is done, because the weight unit writes the hop's weights as soon as
  the covariance arrives.
* A covariance hop of an occasion other than the pass occasion starts only
  after the pass occasion has all its pass-2 weights, so the residual pass
  and a DMRS covariance never share the accumulator.
* At two lanes no new estimator hop starts from the end of pass 1 until the
  residual pass is over, and the residual pass starts only with no estimator
  job in flight or half done, because both share one fetch slot.
* A pass-1 job waits for its symbol and for the pass-1 weights of its hop.
  The wait for room in the LLR store is the demapper's, not the
  sequencer's.
* The residual pass starts when every pass-1 job is issued, ``pass_done``
  has reported pass 1 of the occasion and no covariance hop is open. Its
  reconstruction jobs run ahead of its residual jobs, so the forward
  transform has the next symbol ready when the residual path needs it.
* The residual pass is over when every reconstruction and residual job is
  done. A pass-2 job waits for that and until the weight unit writes or has
  written the pass-2 weights of its hop (``wgt_progress_valid`` with the
  hop's slot and hop in ``wgt_progress_job``, or ``wgt_done`` before).
* Ring positions are released in ring order, symbol by symbol. A DMRS symbol
  is released once its covariance job is done, and a data symbol once its
  pass-2 job is done. ``ring_tail`` is the count of released positions with a
  wrap bit, like the ingest's write pointer.
* Results leave in descriptor order. A rejected descriptor's result is
  raised on ``rej_valid`` once every earlier result has been offered.

Unit jobs of one kind are issued in occasion order, and each job is formed
in two cycles (the ring address needs an adder) while the previous one is
still in the unit, so a unit that takes its next job on finishing the last
sees no gap. At most four jobs per unit are in flight. The slot of each job
is kept in a small FIFO so that a ``job_done`` can be counted against its
occasion.

Memory halves rotate as the plan describes. The sequencer keeps a next-half
bit: an occasion's hop 0 takes it, hop 1 the other half, and the bit flips
after an occasion without hopping. After a hopping occasion it stays, because
that occasion's hop 0 half is freed first.

Example
~~~~~~~

Take an occasion of 4 PRBs (M = 48) and 10 symbols with hopping and additional
DMRS, queued in slot 1 with base 1,000 and next half 0. The DMRS symbols are
1, 3, 6 and 8. Hop 0 holds symbols 0 to 4, hop 1 symbols 5 to 9. The jobs,
in the order in which each unit receives them, are:

==========  ======  =======  =====  ===  ====  =====  ============  ====================
unit        pass    symbol   index  hop  half  ring   flags         waits for
==========  ======  =======  =====  ===  ====  =====  ============  ====================
estimator   LS      1        0      0    0     1048   first         symbol 1, half 0
estimator   LS      3        1      0    0     1144   last          symbol 3
estimator   cov     1        0      0    0     1048   first         weight half 0
estimator   cov     3        1      0    0     1144   last
estimator   LS      6        2      1    1     1288   first         symbol 6, half 1
estimator   LS      8        3      1    1     1384   last          symbol 8
estimator   cov     6        2      1    1     1288   first         weight half 1
estimator   cov     8        3      1    1     1384   last, pass
combiner    1       0        0      0    0     1000   first         hop 0 weights
combiner    1       2        1      0    0     1096
combiner    1       4        2      0    0     1192   last
combiner    1       5        3      1    1     1240   first         hop 1 weights
combiner    1       7        4      1    1     1336
combiner    1       9        5      1    1     1432   last, pass
rebuild     resid   0        0      0    0     1000   first         pass 1 decoded
residual    resid   0        0      0    0     1000   first         pass 1 decoded
combiner    2       0        0      0    0     1000   first         residual over, hop 0
                                                                    pass-2 weights
==========  ======  =======  =====  ===  ====  =====  ============  ====================

The residual pass and pass 2 continue through symbols 2, 4, 5, 7 and 9 with
the fields of pass 1. The index is the DMRS index for estimator jobs and the
data index for the others. In the flags, first and last stand for
``first_of_hop`` and ``last_of_hop``, and pass for ``last_of_pass``.

The covariance jobs are done with the DMRS symbols 1, 3, 6 and 8 early, but
the tail stays at 1,000 until the pass-2 job of symbol 0 is done, because
release is in ring order. It then moves over symbols 0 and 1 at once.

Admission
~~~~~~~~~

The ingest takes the first RE of an occasion's last symbol only while
``ing_hold`` is low. We drop it for the head occasion when its cost fits:

  remaining + cost <= 20,000

Here remaining is the sum of the costs of every admitted occasion without a
result, less the cycles that the oldest of them has worked. That clock starts
at the later of the previous result and the oldest occasion's last RE, and
it stands still while the only admitted occasion is still arriving. An
occasion is admitted at once when nothing is admitted or when its ingest ends
early through a tag error. A rejected descriptor passes at once, and it is
neither counted as admitted nor stops the clock while it waits at the ingest
head.
An occasion ended by a tag error counts as arriving until its zero fill is
written. The previous result is the first offer of the UCI word of the last
occasion that was not rejected, and a rejected descriptor's result does not
restart the clock. Remaining stops at 0, where the head is let in whatever
its cost.

The cost is a conservative time from that start to the result, with
N_dmrs and N_data symbols, H hops and S = 4 / ``LANES`` cycles per RE:

  cost = S M (2 N_dmrs + 3 N_data + 3) + (H + 1) 1,152 + 2 x 320 + 256

The first term reads the DMRS REs twice, the data REs three times, and covers
three transforms of one symbol: the last inverse transform of pass 1, the
first forward transform of the residual pass and the last inverse transform
of pass 2. Then come the weights of each hop for pass 1 and of the last hop
for pass 2, two decodes at 320 and 256 cycles of pipeline fill. The weights
figure of 1,152 cycles is the weight unit's present hop time at 96
subcarriers (about 1,080) with some margin, rather than its budget of 700,
so that the cost stays an upper bound. A full-size occasion costs 19,712
cycles without hopping and 20,864 with it. A cost at or above the bound lets
the occasion in only when nothing is ahead of it or remaining is 0, which
happens only while ``llr_ready`` or ``uci_ready`` holds results back beyond
what the latency bound assumes. An occasion alone is always admitted. The
comparison is pipelined over three cycles and is held off for three cycles
after each change of the figures.

For back-to-back full-size occasions the hold releases at the latest with the
previous occasion's result. The next occasion's pass 1 has then run for a few
hundred cycles and needs its last symbol only about 4,000 cycles later, so the
throughput does not drop. The sequences of the design review's finding R10
are held back by several thousand cycles instead.

Monitors
~~~~~~~~

The occasion latency counts from ``ing_last_accept`` to ``result_offer`` of
the same slot, in a saturating 16-bit counter per slot. The return latency
counts from ``ret_start`` to the matching ``ret_end``. The starts are queued
in a FIFO of 4 ``LANES`` saturating 8-bit ages, matched in order, enough for
every RE in flight within the bound. A start that finds the FIFO full is
reported as 65,535 cycles. Each measurement is one ``mon_*_valid`` pulse for
the register file. ``ev_result`` pulses when a result is first offered, so
``RESULTS`` counts offered results. The UCI port takes the core reset two
cycles after the sequencer, and a word that it held from before the reset can
be first offered up to then. So ``ev_result``, ``mon_occ_valid`` and
``mon_occ_value`` take no core reset, and the per-slot counters and their
``armed`` flags take ``rst_late``, the reset two cycles later. For the same
reason the slot table and the admission take a result offer only while
``rst_stage``, the reset's two retiming flops, is zero, since with a reset
high at one edge the sequencer runs again before the UCI port's reset.

``st_queue`` (``STATUS`` bits 3:1) counts the occasions whose result has not
been offered yet, and ``st_idle`` is set when that count is zero. A rejected
descriptor keeps its slot after its result until the first RE with another
id has ended it at the ingest, but it no longer counts, so ``STATUS`` reads
idle once every result is out.

Register port
~~~~~~~~~~~~~

``u_regs`` (``reg_bridge``) has its own boundary registers on ``reg_clk`` for
``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``, and drives ``reg_ack``
and ``reg_rdata`` from flops. An access crosses into ``clk`` by a four-phase
handshake of two levels, each through a ``sync_cell``:

=====  ======================  ==================================================
step   domain                  action
=====  ======================  ==================================================
1      ``reg_clk``             the registered request is seen with the crossing
                               acknowledge low, the access is copied into hold
                               registers and the request level rises
2      ``clk``                 the synchronized request copies the hold
                               registers, unless ``core_rst_late`` is high
3      ``clk``                 ``reg_file`` performs the access, the read data
                               is registered and the acknowledge level rises
4      ``reg_clk``             the synchronized acknowledge loads ``reg_rdata``
                               and raises ``reg_ack``
5      ``reg_clk``             ``reg_req`` low drops ``reg_ack`` and the request
                               level
6      ``clk``                 the acknowledge level drops
=====  ======================  ==================================================

The hold registers and the core's read data register change only while the
level that guards them is low, so no bus is sampled while it changes.
``reg_ack`` rises five ``reg_clk`` cycles after ``reg_req``, and a whole
access with its return to zero takes about eight. ``reg_file`` sits in the
core domain as ``u_file`` and implements the map of the interface document.

The core side and ``reg_file`` are reset by ``regc_rst``, the register-port
reset synchronized into ``clk``. A core reset therefore does not cut an access
that has passed step 2, and it delays step 2 only while ``core_rst_late`` is
high, from the reset's third ``clk`` edge. A
register-port reset alone clears the port side at once. The core side then
sees the request level fall and drops its acknowledge, and the port side
starts no new access until that acknowledge is low.

In the map, a clearing write to ``MON_RETURN`` or ``MON_OCC_WORST`` in the
same cycle as a measurement leaves that measurement and its own bound flag,
and an error event in the same cycle as a clearing write to its ``ERRORS``
bit leaves the bit set.

Verification
~~~~~~~~~~~~

``tb/unit/sequencer_tb.sv`` drives the sequencer with models of every other
unit at fixed latencies and checks each job against the expected order and
fields, the half, accumulator, ring-release and two-lane rules, the
order of covariance hops behind the pass occasion, the monitors, that every
occasion's result comes within its cost of its start, and in four-state
simulation that no control output is unknown after reset. Its runs are
``types`` (every kind of descriptor, rejected ones and a tag error),
``workload``, ``queued`` (the R10 sequences), ``idle``, ``llr_space`` (now
a plain mix of polar occasions, since the LLR-space wait is the demapper's)
and ``random`` (30 random occasions with random unit latencies and stalls,
seeded by ``+seed``). The unit bench finishes each weight job at once, so the
early start of pass 2 and the demapper's hold are covered only by the
top-level testbench. ``tb/unit/reg_bridge_tb.sv`` runs the register
port with both clocks and checks reset values, the map, the three races above,
a core reset during a read and a request during a core reset, a register-port
reset during an access, and an access right after each reset. Both benches
pass in Verilator and in the simulator, and the sequencer bench also with the
package set to two lanes.
