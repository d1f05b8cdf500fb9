Cycle budgets
~~~~~~~~~~~~~

The budgets are worked out for one lane and a full-size occasion: 8 PRBs
(M = 96), 14 symbols, DMRS on symbols 3 and 10, so 1,152 data REs and 192
DMRS REs. Every ring reader takes four cycles per RE. The weights (about 700
cycles per hop) and the decode (at most 300) are the budgets of those units,
and a transform returns a symbol about one symbol time (4 M) after its last
input.

======================================  ======  =======  ======  ==============================
item                                    budget  unit     top     derivation
                                                bench    bench
======================================  ======  =======  ======  ==============================
ingest                                  1,344                    one RE per cycle
DMRS estimation                         1,536                    192 REs read twice
each ring pass over the data            4,608                    1,152 REs
weights of one hop                      700     700      1,083   weight unit
transform latency                       384              338     one symbol
Reed-Muller decode, K = 11              300              272     decoder
gap, pass 1 to residual pass            1,164                    384 + 300 + 96 + 384
gap, residual pass to pass 2            700                      last hop's pass-2 weights
gap, with hopping                       0                        hop 0 weights ready in time
pass 2 to result                        684                      384 + 300
last RE to result, idle                 17,936  18,245   18,346  see below
the same, with hopping                          16,482
last RE to result, queued               20,000  17,001   17,406  bound, held by admission
interval, back-to-back                  15,688  15,966   15,960  bound 16,128
interval, back-to-back with hopping     14,988  15,266   14,804
rebuilt symbol to last covariance term  11      11       11      bound 12
======================================  ======  =======  ======  ==============================

The unit bench column gives what the sequencer's unit bench measures with
fixed latencies of the other units at their budgets, which add a few cycles
of pipeline fill per job. The top bench column gives the figures of the
top-level testbench on the whole design at the time of writing (runs
``workload`` and ``queued``) and the unit times seen in its traces. All
figures rest on typical-only SRAM models and are estimates until they come
from a run on the final netlist.

Idle latency. The last DMRS symbol (10) is written 1,056 cycles after the
first RE, 288 cycles before the last. Its LS job (384), the two covariance
jobs (768) and the weights (700) end 1,564 cycles after the last RE. Pass 1
(4,608), the gap (1,164), the residual pass (4,608), the pass-2 weights (700),
pass 2 (4,608) and its end (684) follow, 17,936 cycles in all. With hopping,
pass 1 of hop 0 starts before the last RE, and the weights of hop 1 are ready
before pass 1 needs them.

Interval. With occasions back to back, the next occasion's estimation and
pass-1 weights run during the current one's pass 2, and its pass 1 follows
the current pass 2 on the combiner without a gap. An occasion then holds the
combiner and residual path for pass 1, the gap, the residual pass, the
pass-2 weights and pass 2: 4,608 + 1,164 + 4,608 + 700 + 4,608 = 15,688
cycles. With hopping, hop 0's pass-2 weights are written during the residual
pass of hop 1, and hop 1's during pass 2 of hop 0, which saves the 700. The
sequencer itself adds about ten cycles per occasion, so the margin to the
bound lies with the weight unit: each cycle of its hop time above 700 adds
one cycle to the interval without hopping.

Queued latency. Admission keeps every occasion within 20,000 cycles as long
as each unit stays within the figures of the cost formula and ``llr_ready``
is not held low for long. In the unit bench the R10 sequences give 16,052
cycles for a full-size occasion behind a 4-PRB one, and 17,001 for a
full-size occasion behind a full-size and two 1-PRB ones. Without admission
the same runs give 25,090.

At two lanes the ring passes, the estimation and the transform latencies
halve (2,304, 768 and 192 cycles), while the weights and the decode stay the
same. The unit bench gives an interval of 8,670 cycles and an idle latency of
10,380 there.
