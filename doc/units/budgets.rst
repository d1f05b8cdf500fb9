Cycle budgets
~~~~~~~~~~~~~

The budgets are worked out for one lane and a full-size occasion: 8 PRBs
(M = 96), 14 symbols, DMRS on symbols 3 and 10, so 1,152 data REs and 192
DMRS REs. Every ring reader takes four cycles per RE. The weight unit was
planned at 700 cycles per hop and takes about 1,079 in the design, which is
what the derivations below use. The decode takes at most 300 cycles, and a
transform returns a symbol about one symbol time (4 M) after its last input.

======================================  ======  ======  ======  =================================
item                                    plan    design  bench   derivation
======================================  ======  ======  ======  =================================
ingest                                  1,344   1,344           one RE per cycle
DMRS estimation                         1,536   1,536           192 REs read twice
each ring pass over the data            4,608   4,608           1,152 REs
weights of one hop                      700     1,079   1,083   weight unit
transform latency                       384     384     338     one symbol
Reed-Muller decode, K = 11              300     300     272     decoder
gap, pass 1 to residual pass            1,164   1,164           384 + 300 + 96 + 384
gap, residual pass to pass 2            700     695             pass-2 weights less one symbol
gap, with hopping                       0       0               written during the residual pass
pass 2 to result                        684     684             384 + 300
last RE to result, idle                 17,936  18,310  18,410  see below
the same, with hopping                          16,559  16,587  see below
interval, back-to-back                  15,688  15,683  15,952  bound 16,128, margin 176
interval, back-to-back with hopping     14,988  14,988  14,996  margin 1,132
interval, polar to Reed-Muller                          15,974  margin 154
rebuilt symbol to last covariance term  11      11      11      bound 12
======================================  ======  ======  ======  =================================

The bench column gives the figures of the top-level testbench on the RTL of
commit 040b335. The intervals and the idle latency without hopping come from
``test=workload``, the idle latency with hopping from the full-size occasion
alone in ``test=queued``. The unit times were read from its traces on the
frozen RTL (commit d650d6d). All figures rest on typical-only SRAM models
and are estimates until they come from a run on the final netlist.

Idle latency. The last DMRS symbol (10) is written 288 cycles before the
last RE. Its LS job (384), the two covariance jobs (768) and the weights
(1,079) end 1,943 cycles after the last RE. Pass 1 (4,608), the gap (1,164),
the residual pass (4,608), the rest of the pass-2 weights (695), pass 2
(4,608) and its end (684) follow, 18,310 cycles in all. The bench gives
18,410 with K = 11, so the margin to the bound of 20,000 is 1,590. With
hopping, hop 0's weights are ready 887 cycles after the last RE, and its
pass-2 weights are written during the residual pass of hop 1, which saves
1,056 and 695 cycles (16,559, bench 16,587, margin 3,413).

Pass-2 weights. Pass 2 of a hop starts while the weight unit writes the
hop's pass-2 weights, and the combiner fetches an RE only once the weight of
its subcarrier is written. The first symbol of pass 2 then ends with the
last weight, so of the 1,079 cycles only 1,079 - 384 = 695 lie between the
residual pass and pass 2. Before this overlap the full 1,079 did, and the
interval without hopping came to about 16,070, above the bound (the present
``test=workload`` gives 16,336 between two Reed-Muller results on the RTL
before commit 4020d29).

Interval. With occasions back to back, the next occasion's estimation and
pass-1 weights run during the current one's pass 2, and its pass 1 follows
the current pass 2 on the combiner without a gap. An occasion then holds the
combiner and residual path for pass 1, the gap, the residual pass, the
pass-2 weights and pass 2: 4,608 + 1,164 + 4,608 + 695 + 4,608 = 15,683
cycles. With hopping the pass-2 weights of each hop are written while the
combiner works on the other hop, which removes the 695. The sequencer and
the pipeline fill add some tens of cycles per occasion, so the margin
without hopping lies with the weight unit: each cycle of its hop time above
1,079 adds one cycle to the interval.

Worst mixes. The polar residual pass does not wait for a decode, so
back-to-back polar occasions give 15,436. A polar result also leaves about
270 cycles sooner after its pass 2 than a Reed-Muller result, which waits
for its decode. In a polar and Reed-Muller alternation the Reed-Muller result
therefore comes 15,974 cycles after the polar one (the longest interval
found), and the next polar one 15,166 after that. The longest latency found
is 18,413 in ``test=polar``: a full-size Reed-Muller occasion with K = 11
whose REs arrive while the polar occasions ahead of it finish. That is three
cycles more than the same occasion alone. The verification document lists
every pair and occasion of these mixes.

Queued latency. Admission keeps every occasion within 20,000 cycles as long
as each unit stays within the figures of the cost formula and ``llr_ready``
is not held low for long. In ``test=queued`` the design review's sequences
give 15,567 cycles for a full-size occasion behind a 4-PRB one, and 17,068
for a full-size occasion behind a full-size and two 1-PRB ones.

At two lanes the ring passes, the estimation and the transform latencies
halve (2,304, 768 and 192 cycles), while the weights and the decode stay the
same. The sequencer's unit bench gave an interval of 8,670 cycles and an
idle latency of 10,380 there, before the pass-2 weights overlapped pass 2.
