Verification
============

The top-level testbench ``tb/pucch_rx_tb.sv`` (module ``pucch_rx_tb``) drives
``pucch_rx`` only through its ports and checks every output word against the
reference model. It holds no DSP of its own: the stimulus and every expected
word come from case files that ``model/gen_cases.py`` writes into
``tests/cases/<run>/`` through the transmitter and the bit-exact receiver
chain. A run is selected with ``+test=NAME``, and the clock period with
``+period_ns`` (1.01725 by default). The bench runs in Verilator
(``--binary --timing``) and in the four-state simulator named in
``tools/README.rst``.

Reference model
---------------

``model/transmitter.py`` is the UE and the radio channel. It encodes the
payload with the (32,K) Reed-Muller code of TS 38.212, clause 5.3.3.3, and
repeats it to E bits (TS 38.212, clause 5.4.3). A polar payload is replaced
by random coded bits, since the block only returns LLRs for it. The bits are
scrambled (TS 38.211, clause 6.3.2.6.1), modulated as QPSK or pi/2-BPSK
(TS 38.211, clause 5.1) and transform-precoded (TS 38.211, clause 6.3.2.6.4).
The DMRS follows TS 38.211, clause 6.4.1.3.3, with the base sequences of
clause 5.2.2: Zadoff-Chu for 48 and 96 subcarriers, and for 12 and 24 the
phase codes that each run draws at random and writes into ``PHI12`` and
``PHI24``.

The channel gives each hop its own gain per antenna, either flat or with a
weak echo that tilts the phase across the band. A rank-one interferer with
its own spatial signature and white noise are added, and the result is
rounded to 16-bit I and Q. The wanted signal sits near 2^10 per component.
Typical occasions use an SNR of 0 to 15 dB and an interferer between 8 dB
above and 6 dB below the signal. Hard occasions use -5 dB SNR with the
interferer 10 dB above the signal, where pass 1 of a 1-PRB, 4-symbol
occasion fails about half the time.

``model/pucch_model.py`` composes the receiver from the unit models in the
order of the plan. For each hop it forms the DMRS references, the LS estimate
and the DMRS covariance (``estimator``), the weights (``weights``), and for
each data symbol the combined symbol and its inverse transform
(``transform``), then the LLRs of the pass and the Reed-Muller decision
(``decoder``). The decisions (or, for a polar payload, the pass-1 LLRs) are
rebuilt and transformed, the residual covariance of each hop is taken over
its data REs, and pass 2 repeats weights, combining, transform and decoding.
``receive()`` returns the UCI word and the LLR frame. The same file holds a
floating-point receiver that is used only to check the chain: at 15 dB SNR
both decode every payload, their pass-2 LLRs agree in sign everywhere, and
their metrics agree within a few units until the 16-bit metric saturates.

Case files
----------

Each run has six files of hex words, one a line, read with ``$readmemh``.
The fields not named are 0.

============  =====  ================================================================
file          bits   fields
============  =====  ================================================================
``meta.hex``  32     entry counts of ops, descriptors, REs, results and LLR words
``ops.hex``   128    127:120 operation, 119:96 a, 95:64 b, 63:32 c, 31:0 d
``desc.hex``  128    127:120 phase, 119:112 gate counter, 95:64 gate value, 63:0 word
``re.hex``    240    239:232 phase, 231:224 gate counter, 216 last RE of an occasion,
                     217 mismatching RE of a tag error, 218 RE that completes the
                     count of an occasion that a tag error ended, 207:176 gate
                     value, 175:160 idle cycles before it, 159:144 index of its
                     result, 143:128 ``re_tag``, 127:0 ``re_data``
``uci.hex``   128    127:120 phase, 112 latency checked, 114:113 interval group,
                     111:96 index of its frame's header in ``llr.hex``, 95:80 exact
                     latency of a reference occasion, 79:64 index, 63:0 word
``llr.hex``   128    127:120 phase, 113 header, 112 ``llr_last``, 95:64 frame, 63:0 word
============  =====  ================================================================

A descriptor or RE is offered once its gate counter has reached the gate
value. The counters are descriptors offered (0) and taken (1), REs taken
(2), UCI words (3), LLR words (4), LLR frames (5), the script's token (6),
the cycle (7), and UCI words (8), LLR words (9) and REs taken (10) of the
current phase. The
first RE of an occasion normally waits until its descriptor is offered, so
descriptor and RE meet in one cycle at the port in every run.

The script in ``ops.hex`` runs alongside the drivers. Its operations are
register writes and checked reads (also started and finished separately, to
span a reset), waits for a count of cycles or for a counter, raising the
token, core and register-port resets, ready patterns of ``llr_ready`` and
``uci_ready`` (high, low, random or one cycle in N), reads of the monitors,
``scan_mode``, a wait for one result that fails once a bound from its last RE
has passed, a comparison of two measured latencies, a read of
``MON_OCC_LAST`` after an occasion that a tag error ended, and the end of the
run.
A core reset starts a new phase: the drivers skip to the stimulus of that
phase, and the checkers accept any prefix of the outputs expected in the
phase that the reset ended. A word of that phase that was offered before the
reset ended may still be taken, and its latency then counts as the last one
measured.

A core reset can fall a given number of ps after an edge of ``clk`` and, as
a short reset, rise the same time after its last edge, so that in scan mode
it is high at exactly that many edges. It can pull ``reg_rst_n`` low with
it, raise ``uci_ready`` for its first edge, and fall at the edge after a new
UCI word's first offer, or at the edge before the one at which a word will
first be offered (below).

Runs
----

The last column names the findings of the design review that a run covers.
The sign-off allows twelve runs at most. Together they take about 1,410,000
cycles, under half a minute in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12

   * - run
     - content
     - review
   * - ``sizes``
     - 17 occasions: every PRB count 1, 2, 4, 8, every DMRS layout of 4 to 14
       symbols with and without additional DMRS, with and without hopping, both
       payload kinds, both modulations, a new sequence group for each occasion
     -
   * - ``workload``
     - 19 back-to-back full-size occasions (8 PRBs, 14 symbols) at full RE rate:
       seven Reed-Muller ones without hopping, the first with K = 11 on the idle
       block, seven with hopping, then two polar QPSK ones and a polar and
       Reed-Muller (K = 11) alternation; prints the interval, latency and
       return-latency figures; the sustained workload for power
     - R1, R2, R3, R5, S4
   * - ``queued``
     - a 4-PRB, 14-symbol occasion, then full ones, then two 1-PRB ones and a full
       one; after 25,000 idle cycles a full one with an 8-PRB, 7-symbol one right
       behind it; every latency checked against 20,000; then six occasions
       alone in the block, five of them reference occasions; then twice a
       full-size Reed-Muller occasion, a rejected descriptor whose REs start
       1,006 or 4,006 cycles after its last RE, and a 1-PRB occasion right
       behind them, whose last symbol must be taken within 16 cycles of what
       the admission rule allows
     - R10
   * - ``ingest``
     - six occasions of mixed size, mostly polar, REs at full rate while DMRS
       estimation, pass 1, the residual pass and pass 2 run; every data RE reaches the
       LLR frames; then 32 Reed-Muller occasions of 1 to 4 PRBs sent one at a time,
       whose DMRS symbols arrive at one RE in seven cycles and the other symbols at
       full rate
     - R7
   * - ``backpressure``
     - three full-size polar occasions with ``llr_ready`` and ``uci_ready`` low for
       40,000 cycles, then random stalls, then three more occasions
     - S1, S5
   * - ``errors``
     - unsupported PRB counts 3, 5, 6, 7, ten malformed descriptors (one of them
       also of an unsupported PRB count), tag errors at the start of a symbol, in mid
       symbol, with another id, at the occasion's last RE, and two REs before
       its end with the rest of the occasion behind it, each followed by a read
       of ``MON_OCC_LAST``; REs of another occasion before the head's first
       RE, REs before any descriptor, then occasions that must decode right
     - R4, S2, S5
   * - ``core_reset``
     - core reset in mid-traffic, after which the upstream still sends the rest of
       the interrupted occasion's REs, which must be discarded; a core reset in mid
       LLR frame with random ``llr_ready``; four more during register reads at
       different offsets; one while a UCI word waits for ``uci_ready``, which must
       stay offered; a core reset while pass 1 of a full-size Reed-Muller occasion is
       combined, followed by a weak 1-PRB occasion; a register read and a descriptor in
       the first cycle after each reset, and occasions after each; four more
       resets, each followed by a 1-PRB occasion one cycle later than the last;
       three with ``rst_n`` falling 60, 250 and 440 ps into a cycle while an
       8-PRB occasion streams its REs; two with ``rst_n`` falling just after
       the edge that starts a UCI word's first cycle, or one cycle later, after
       which ``RESULTS`` and ``MON_OCC_LAST`` must count that word; one whose
       first edge is the one at which the decoder hands a 1-PRB word to the
       UCI stage, and one whose first edge takes a word held by ``uci_ready``
       while a second word waits behind it, after which ``RESULTS`` and
       ``MON_OCC_LAST`` must count the handed-over and the second word; then,
       with ``scan_mode`` at 1 and ``scan_en`` at 0 to the end of the run,
       core resets high at a single edge of ``clk``: three times with three
       Reed-Muller occasions in flight and the decoder idle (``rst_n`` alone,
       with ``reg_rst_n``, and followed by a polar occasion), after which
       ``STATUS`` must read idle and the next occasion must decode right
       within its bound, and the same two timings of the UCI stage, each
       followed by a 2-PRB occasion and an 8-PRB reference occasion that must
       have their ordinary latency
     - R8, R9, S2
   * - ``reg_reset``
     - register-port reset in mid-traffic and during a read, a read in the first cycle
       after it, reset values, occasions before and after with different cell
       registers; a register-port reset between the acceptance of a 2-PRB and
       a 1-PRB occasion and their REs, after which both must decode with the
       PHI written before it; at the end, ``scan_mode`` at 1 with ``scan_en`` at 0: the
       block must answer and take descriptors with both resets high, and each
       reset alone must act from its pin
     - R9
   * - ``registers``
     - reset values, read and write with field masks, read-only and unused addresses,
       byte address bits, W1C of ``ERRORS`` and of the monitors, a full descriptor
       queue, ``CELL`` and ``LLR_CFG`` taking effect from the next descriptor, sticky
       bits checked against their values during traffic
     -
   * - ``polar``
     - four back-to-back full-size polar occasions, QPSK and pi/2-BPSK, with and
       without hopping, the first a reference occasion; then a full-size
       Reed-Muller one (K = 11) that arrives as the last polar one finishes
     -
   * - ``random``
     - 14 random occasions with random ``llr_ready`` and ``uci_ready``, gaps
       between REs and a new sequence group for each, among them hard ones, two of
       which pass 1 decodes wrong and pass 2 right
     -
   * - ``extremes``
     - eight occasions at the edges of the number formats: a signal of 2^6, one of
       2^13 without noise, one clipped at 16 bits, all-zero REs, a noise-free one with
       ``DIAG_LOAD`` 0, ``DIAG_LOAD`` 65,535 with LLR shift 0, LLR shift 7 with
       pi/2-BPSK, and -10 dB SNR where both passes fail
     -

A Reed-Muller metric saturates at 65,535, which at 8 PRBs would hide any
error of pass 2 that leaves the decision unchanged. The ``workload`` run
therefore sets the LLR shift to 7, which keeps its metrics below 26,000, and
the polar occasions of the other runs carry the pass-2 arithmetic into the
LLR frames.

The slow DMRS symbols at the end of ``ingest`` make the estimator wait for
each DMRS symbol and then read it faster than it arrives. A symbol that the
ingest reports complete too early is therefore read before it is written, and
the result changes. The ring delays the write of a symbol's last RE only when
a reader takes the same bank in that cycle, which is rare, so the run sends
32 such occasions to meet it several times.

The last two occasions of ``queued`` follow 25,000 idle cycles. The 7-symbol
one fits into the ring behind the full-size one, so only admission keeps its
latency within the bound, and admission must count the full-size occasion's
work from that occasion's own admission.

The core reset in the middle of a Reed-Muller pass in ``core_reset`` leaves
partial soft-bit sums in the decoder. The 1-PRB, 4-symbol occasion after it
has small sums of its own, so any sum left over from before the reset changes
its pass-1 decision.

The interface document gives the exact latency of six occasion shapes alone
in the block, and the bench checks each such result to the cycle: the first
occasion of ``workload`` and of ``polar``, and five at the end of
``queued``. These checks see a result or an LLR frame start that leaves a
cycle late, and work added to the schedule that changes no output word. A
needless estimator job, for example, makes the hopping reference occasions
488 cycles slower.

The four resets at the end of ``core_reset`` put the first estimator job
after a reset into each of the four cycles of the ring's read round. A job
that started with state left over from the reset would fetch its first RE
twice in one of them, and the estimate, and with it the result word, would
change.

In every run the bench fails when ``re_ready`` or ``desc_ready`` changes
anywhere but at a rising edge of ``clk``, because both come from flops.

The return-latency assertion in the RTL (R3) is active in every run, and the
four-state check after reset (R6) is the separate bench ``tb/reset_x_tb.sv``.

Resets at a single edge
-----------------------

In scan mode with ``scan_en`` low each reset acts straight from its pin, so
a core reset can be high at one edge of ``clk`` only. The flops that it
clears must all see that edge, also those behind a closed clock gate, and
the east stages, which take the reset two edges later, must still send the
words they hold. The end of ``core_reset`` tests both, in scan mode.

Its first three single-edge resets come 1,700 cycles after the last RE of a 4-PRB,
4-symbol occasion, with an 8-PRB, 5-symbol occasion and the descriptor of an
8-PRB, 10-symbol one behind it. The decoder is then idle between the two data
symbols of the first occasion's pass 1, with its LLR count part way through
the pass, and its result order stands past slot 0 from the occasion
before. A decoder that the reset missed waits for a slot that the fresh
table never sends, and fills the LLR store of the next polar occasion from
the stale count. ``STATUS`` must read idle 200 cycles after the reset, and
the next occasion, a 2-PRB, 6-symbol Reed-Muller one (K = 5) or a 1-PRB,
14-symbol polar one with hopping and additional DMRS, must decode right. The
bench waits for its word only up to a bound from its last RE. Alone in the
block, latency grows with the PRB count, so the 2-PRB, 14-symbol polar
reference (5,028 cycles) bounds the polar occasion. The Reed-Muller one may
take the 538 cycles more that a Reed-Muller decode adds to the 8-PRB
references, 5,566 cycles in all. Both come in under 2,900 cycles.

A word that the decoder hands to the UCI stage at the reset's first edge
must leave, and ``MON_OCC_LAST`` must then hold its latency. The ports do
not show that hand-over in advance, so the bench times it from an earlier
occasion of the same shape (1 PRB, 4 symbols, K = 3), started the same number
of cycles after a reset of the same kind. ``rst_n`` falls 60 ps after the
edge before the one at which the word would first be offered with the
earlier latency, and the two latencies must then be equal. A 2-PRB occasion between them leaves another latency in
``MON_OCC_LAST``. The second timing holds two such words with ``uci_ready``
low. ``uci_ready`` rises for the reset's first edge, which takes the first
word, and the second moves up and is first offered at that edge. ``core_reset``
runs both timings with eight edges of reset, and again with one in scan
mode. With
one edge the sequencer's table and admission are fresh at the next edge,
while such a word is still offered, and that word must neither mark a slot of
the new table nor retire a cost from the admission. The one-edge timings are
therefore followed each with a 2-PRB, 6-symbol occasion within 5,566 cycles and an
8-PRB, 14-symbol reference occasion (K = 11) alone in the block, which must
give exactly 18,410 cycles.

Tag errors in the monitors
--------------------------

An occasion that a tag error ended has no last RE, so the ingest starts its
count in the occasion monitors itself, when it finds the error or, if that
comes first, when the port takes the RE that completes the occasion's count.
``errors`` reads ``MON_OCC_LAST`` after each of its five tag errors and
places the start from the ports (see Checks). The fourth error is at the
occasion's last RE, so the count starts at that RE and not when the error is
found; the fifth is two REs before the end with the rest of the occasion
behind it, so the RE that completes the count is taken in the cycle in which
the error is found, and the count must not start again one cycle later.
On scratch copies of ``re_ingest.sv`` outside the repository the run fails
with the start at the found error removed (``MON_OCC_LAST`` 3879, the
latency of the occasion before, after each of the first three errors), with
its guard against a count already started removed (8117 after the fourth,
against 8120) and with its guard against the same cycle removed (6626 after
the fifth, against 6627 to 6628). With the reads moved after the last
result, every read fails because a later word was offered first.

Worst mixes
-----------

The mixes that come closest to the two bounds were found with scratch cases
outside the repository: random sequences of 1, 2, 4 and 8 PRBs, 4 to 14
symbols, with and without additional DMRS and hopping, Reed-Muller and polar
payloads, back to back, with gaps and queued behind the admission hold, all
with ``llr_ready`` high, several hundred in all. The worst ones are in the
runs, and the figures below come from these runs on the RTL of commit
040b335. Each interval is counted from the previous result.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - mix
     - run, results
     - intervals
     - latencies
   * - Reed-Muller without hopping, the first with K = 11 on the idle block
     - ``workload``, 0 to 6
     - 15,704, 15,256, 15,432, 15,504, 15,432, 15,952
     - 18,410 (alone), then 15,143 to 15,839
   * - Reed-Muller with hopping
     - ``workload``, 7 to 13
     - 14,748, 14,636, 14,756, 14,868, 14,700, 14,756, 14,996
     - 14,523 to 14,883
   * - polar QPSK back to back
     - ``workload``, 14 and 15
     - 15,294, 15,436
     - 15,181, 15,324
   * - polar and Reed-Muller (K = 11) alternating
     - ``workload``, 16 to 18
     - 15,974, 15,166, 15,974
     - 15,865, 15,056, 15,865
   * - polar back to back, then Reed-Muller (K = 11) arriving as they finish
     - ``polar``, 0 to 4
     - 15,436, 14,736, 14,736, not back to back
     - 17,872 (alone), 15,327, 14,627, 14,627, 18,413

The longest interval is a Reed-Muller result after a polar one, 154 cycles
below the bound of 16,128, and the longest latency the Reed-Muller occasion
at the end of ``polar``, 1,587 cycles below 20,000. No sequence with
occasions queued behind each other came closer to the latency bound, because
admission holds the last symbol of a full-size occasion until the one ahead
has nearly finished. The cycle budgets of the specification derive these
figures.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 70

   * - check
     - rule
   * - UCI words
     - every word equals the model's, in order, none missing, none extra (3,000 quiet
       cycles are watched after the last)
   * - LLR frames
     - every word and ``llr_last`` equal the model's, in order; after a core reset the
       open frame may end in zero words
   * - frame order
     - a polar occasion's header is offered no later than its UCI word
   * - held outputs
     - ``llr_valid`` and ``uci_valid`` stay high with stable data until accepted, also
       through a core reset
   * - power-on
     - after both resets end, no output for 64 cycles, ``desc_ready`` high and
       ``re_ready`` low while no descriptor waits
   * - resets
     - ``re_ready`` and ``desc_ready`` low from the third edge of a core reset,
       ``reg_ack`` low in a register-port reset, ``llr_valid`` and ``uci_valid`` low
       while both resets are asserted
   * - unknown values
     - no X on ``re_ready``, ``desc_ready``, ``llr_valid``, ``uci_valid`` and
       ``reg_ack`` after power-on reset, nor on data that is valid
   * - register port
     - ``reg_ack`` rises only after a request, ``reg_rdata`` stays stable while
       ``reg_ack`` is high, and reads return what the interface document gives
   * - latency
     - from the cycle the last RE is accepted to the first cycle of ``uci_valid`` of
       its word, at most 20,000 where the run checks it
   * - reference latency
     - the latency of a reference occasion alone in the block equals the
       interface document's figure to the cycle
   * - interval
     - the gap between the first offers of two consecutive results, at most 16,128
       for every pair of back-to-back full-size occasions (every result of
       ``workload`` after the first, the polar ones of ``polar`` and the second
       full-size one of ``queued``), each pair checked as its second result
       arrives
   * - memory interface
     - no transform register file is written in two consecutive cycles with the
       same address, data and mask (in the macro model, see below); from
       release 1.3, with the same address (in the wrapper's assertion)
   * - return latency
     - ``MON_RETURN`` at most 12 with its sticky bit clear, read at the end of every
       run
   * - monitors
     - ``MON_OCC_WORST`` equals the worst latency measured at the ports, and
       ``MON_OCC_LAST`` the latency of the last result when the run measured it,
       also of a word taken after the core reset that ended its phase, both to
       the cycle; sticky bits consistent with the values. After each occasion
       that a tag error ended (``errors``), ``MON_OCC_LAST``, read before the
       next UCI word is offered, counts from the earlier of two cycles: the one
       in which the port took the RE that completes the occasion's count, and
       the one in which the error is found, which the interface document puts
       two to six cycles after the mismatching RE was taken. The check allows
       that range; in ``errors`` the count starts three cycles after the
       mismatching RE in four cases and at that RE where it completes the
       count. A word offered before the read makes the check fail
   * - ``RESULTS``
     - equals the number of UCI words, read once every word has been accepted
   * - watchdogs
     - 2,000,000 cycles per run, and 100,000 cycles without any transfer on a data
       port

The bench ends with ``BENCH PASS`` only when no check failed, and otherwise
with ``BENCH FAIL`` after a line for each failure (at most 20, unless
``+max_errors`` asks for more).

The memory interface check sits in the model of ``fakeregfile_128x64`` in
``tb/models/``, because the bench may not look inside the design and the
sign-off compiles these models beside its gate-level and mutated netlists.
A transform writes each word once per stage and every stage starts after the
last write of the one before, so a second write of the same word to the same
address in the next cycle is always a fault. The model prints ``BENCH
FAIL`` and stops the simulation on it. Scan shift drives the macro pins from the
chains and could repeat a write by chance, so the model checks only in runs
that carry a ``+test=`` argument, as every run of the top-level testbench
does and the scan flush and the four-state check do not. It also starts
only once it has seen its write enable low, so that no cycle before a reset
has acted is judged. The twelve runs, the transform's unit bench in
all six of its runs, and the scan flush of the placed and of the final
netlist (also with ``+test=`` added) pass with the check.

From release 1.3 the register file's write clock runs only on a write, so
the model never sees its write enable low at a clock edge and its check
never starts. The wrapper ``rf_128x64`` therefore makes the check on its
own clock, the unit clock in front of the memory gate, as an assertion
(``a_write_repeat``). It judges the address alone: no two writes in a row
go to one address, whatever their data. The twelve runs never break it, and
in simulation of the RTL it catches the radix-3 write tap held valid, which
the model's check caught in release 1.2. The sign-off's mutation check
builds its mutants through synthesis, which leaves assertions out, so that
mutant still survives there (see Mutation check).
The same stop of the macro clock ends the models' second check, that read
data is unknown after a clocked cycle without an access, so every
consumer of read data asserts on the unit clock that it takes the data
only in the cycle after a read of its memory (``a_ring_read_data``,
``a_ce_rdata_read``, ``a_est_word_read``, ``a_w_read_data``,
``a_pull_read_data``, ``a_compute_read_data``, ``a_frame_read_data`` and
``a_lrd_read_data``).

Release 1.4 gates the admission's ``cost`` and ``limit`` registers, which
used to load in every cycle, by the settle count of the admission
comparison rather than by a load condition, because the head's cost can
only change in the cycle after a head change, which restarts that count.
The assertion ``a_cost_settled`` checks that invariant: whenever the gate is
closed, both registers already hold what they would load. The twelve runs
never break it, and it fires on a copy whose gate opens for one settle
cycle instead of two (55,000 times in ``sizes``). Before the first reset the
registers hold no value, so unknown contents are left out of the check.

Pass 2 recovering pass 1
------------------------

The ``random`` run holds hard 1-PRB, 4-symbol occasions where the DMRS
covariance rests on 12 REs and the interferer is 10 dB above the signal.
The occasion with id 8 (K = 10) carries payload ``0x31c``. Pass 1 decides ``0x14b``.
After the residual pass the covariance rests on 36 data REs, and pass 2
decides ``0x31c`` with metric 344. The expected word
``0x014b_0158_031c_a008`` holds both decisions, so the bench checks that the
design follows the model also where pass 1 fails. The occasion with id 15
(K = 8) is the same case with payload ``0x05b``. In three more occasions both passes fail,
and the expected words carry the wrong decisions that the model makes.

Requests that meet
------------------

Some of the races in the interface document cannot be forced from the
ports, because the register port crosses into ``clk`` asynchronously.

* A clearing write that meets a new measurement is checked through its
  outcome: during traffic the monitors are cleared and read repeatedly, and
  every read must show a sticky bit that agrees with the value beside it.
* A clearing write that meets an error event is not checked.
* A write to ``CELL`` or ``LLR_CFG`` is checked on either side of a
  descriptor's acceptance: four descriptors wait in the queue with the old
  values, the registers change, and the fifth descriptor decodes with the new
  ones. The same cycle is not forced.
* A descriptor and the first RE of its occasion meet at the port in every
  run.
* A ring read and the ingest write on one bank meet in every run with REs at
  full rate. No RE may be lost, and the ``ingest`` run shows every RE in the
  outputs.

Not checked
-----------

* ``STATUS`` is checked exactly at idle and with four descriptors queued.
  While occasions are in flight only its consistency is checked (never idle
  with descriptors queued, never more than four).
* The exact cycle of the admission hold on ``re_ready``. Its effect is
  checked through the latency bound.
* ``scan_en``, ``scan_in`` and ``scan_out``, which the scan shift simulation
  of the netlist covers. ``scan_mode`` is set only at the end of
  ``reg_reset`` and at the end of ``core_reset``.
* The latency bound in ``backpressure``, where the stalls break the
  condition under which the interface document promises it.
* Which of a clearing write and an error event wins, and a register write
  in the very cycle of a descriptor's acceptance.
* The value of ``MON_RETURN`` beyond its bound of 12, because the interface
  document gives no exact figure.
* The exact latency of occasions outside the reference table, or not alone
  in the block, which the interface document only bounds.
* ``MON_OCC_LAST`` after a rejected descriptor, which the interface document
  says leaves it unchanged.

Mutation check
--------------

The sign-off's mutation check, run as ``signoff run signoff/pucch_rx.toml
--only mutants --out build/signoff/mut`` on the RTL of commit 040b335,
catches 29 of 30 mutants drawn over all modules and 20 of 20 in control
logic (the limits are 26 and 14). Before the reference occasions, the four
resets at the end of ``core_reset`` and the memory interface check were
added, the same draw gave 28 of 30 and 17 of 20 on the RTL of commit
4020d29. These runs now catch the four mutants that had survived:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - place
     - fault
     - caught by
   * - ``uci_decoder.sv``, ``order_count``
     - the push term inverted, so the count runs freely
     - ``queued``: a reference result one cycle late (9,295 cycles against
       9,294). The result or frame start is late only when the count passes
       through zero in the cycle it is due, so only one of the reference
       results of the present runs shows it.
   * - ``sequencer.sv``, ``est_index``
     - after the last covariance job of hop 0, hop 1 starts at DMRS symbol 0
     - ``queued``: the hopping reference occasions with additional DMRS come
       488 cycles late, because the needless LS jobs delay the weights of hop 1.
   * - ``chan_est.sv``, ``job_start``
     - reset value 1
     - ``core_reset``: the estimator leaves reset with a job started, so when
       the first real job is taken in the cycle before its fetch slot, it
       fetches its first RE twice and the result word is wrong.
   * - ``dft_control.sv``, ``wr_token_valid``
     - the write tap of the radix-3 stage always valid
     - every run: the memory interface check sees the last word of each
       transform written again to its address in the next cycle.

Each new check was also seen failing on the RTL before commit 4020d29, built
in a scratch folder with the present bench: ``workload`` fails with the
reference result at 18,794 cycles against 18,410, and with four pairs above
the interval bound (16,336, 16,340, 16,358 and 16,358 cycles).

The RTL of release 1.3 gives the check a new draw. It catches 27 of 30 and
18 of 20 in control logic (limits 85% and 70%), in the record run of release
1.3 and in an earlier run on the merged bank gates. The RTL of release 1.4 gives
the same result with the same five survivors in its record run (9a1deb8). The bench is locked for
this release, so the five survivors stay, each with the reason no run sees
it:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - place
     - fault
     - why no run sees it
   * - ``reg_file.sv``, ``ret_sticky``
     - the monitor's valid stuck at 1 in the test against the return bound
     - the held ``MON_RETURN`` value is compared every cycle, and no legal
       run ever exceeds the bound (11 against 12), so the sticky bit never
       sets either way
   * - ``combiner.sv``, ``active``
     - the queued-word term of the clock enable stuck at 0
     - the survivor of release 1.2 under a new number, with the same argument
       (see Known weaknesses)
   * - ``seq_monitors.sv``, ``ret_age``
     - the age counter's saturation test stuck at 0, so the age never counts
     - ``MON_RETURN`` then reads too small a latency, which the bench
       accepts because it only bounds the figure from above; the return bound itself is also an RTL
       assertion, which is independent of the monitor
   * - ``irc_weights.sv``, ``lane_enable``
     - the lane bank's clock-gate enable stuck at 1
     - the gate only saves power: the lane registers are read only in the
       weights state, which loads them before use, so no port differs
   * - ``dft_control.sv``, ``wr_token_valid``
     - the radix-3 write tap always valid
     - the macro model's repeated-write check runs on the gated write clock
       and never arms; the wrapper's assertion catches it in simulation
       (360 times in ``sizes``), but the mutants are built through synthesis,
       which drops assertions. Catching it in the sign-off needs the locked
       model to check on a free clock.

The RTL with the timed core reset gives a new draw, run with ``--only
lock,design,bench,coverage,mutants``. It catches 26 of 30 and 18 of 20 in
control logic. The five survivors above survive again, and one more:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - place
     - fault
     - why no run sees it
   * - ``dec_llr_port.sv``, ``core_push``
     - the ``!flushing`` term stuck at 1, so a push from the decoder is taken
       during a zero fill
     - no stimulus can make the decoder push during a zero fill. The LLR
       store pushes a header or a frame word only with credit, which needs
       the port's ``accepting`` (``!flushing``), and a zero fill starts only
       under ``core_rst_late``, two cycles after the store's read pipeline
       was cleared by the core reset, so no word is in flight. This is an
       argument from the RTL, not a proof

The RTL of release 1.7 gives the same result in its record run, 26 of 30
and 18 of 20, with the same six survivors, and so does the record run of
commit 10cc916, whose bench has the tag-error check.

Known weaknesses
----------------

One mutant of the draw survives. It leaves the result words and LLRs of
every run unchanged, and we found no stimulus that makes it differ from the
design.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - place
     - fault
     - why no run fails
   * - ``combiner.sv``, ``active``
     - the queued-word term removed, so the clock may stop with words in the
       output queue
     - With the combiner's other terms low, words are queued only in the
       cycle after the last word of a symbol is pushed, and the gate is still
       open in that cycle because it stays open one cycle after the unit goes
       idle. The word leaves in that cycle unless the transform refuses it.
       The transform refuses input only at the first or second word of a
       symbol. Its register file is taken by a computation of slot s while
       slot s+2 loads, and that computation can start only when slot s+2 is
       freed, in the cycle in which its first word is taken, because the
       computation of slot s-1 always ends before slot s+1 has been loaded.
       A symbol has at least 12 words and the combiner pushes at most one
       word in four cycles (its fetch slot), so at the end of a symbol the
       queue holds only the last word, and the transform takes it.

The figures behind this argument come from scratch copies of the RTL outside
the repository, which are not part of any check. A probe counted, in the
twelve runs and in 300 random mixes of 1 to 8-PRB, 4 to 14-symbol occasions,
Reed-Muller and polar, with random and periodic stalls of both output ports
(10.4 million cycles, 5,873 ends of combiner work), no cycle with the
combiner idle and a word queued past the gate's one-cycle hold. The
transform refused input in 49,642 cycles at the first word of a symbol and
in 4,284 at the second, and never later. A property check of the transform
alone, with a stand-in control that may compute for any length of time and
with free inputs, pulls and resets, proves the rule of the first or second
word, and the same check with the first word alone fails with a trace of the
second-word refusal. With the real control the check did not finish in
25 minutes. A second check, of the combiner with a model of its ring reader
and that rule in place of the transform, proves for 1-PRB symbols that no
word stays queued once the gate's hold has passed, and fails when the hold
is left out of the property. For larger symbols it did not finish in
28 minutes, so the general case rests on the argument above and the
simulations. With the one-cycle hold of the combiner's gate also removed,
``sizes`` fails at cycle 1,995 with a wrong result word, so the bench does
see a word left in the queue.

The scan-mode leg of ``reset_sync`` with its pin inverted also survived while
no run set ``scan_mode``. The scan-mode phase at the end of ``reg_reset`` now
fails on it: the register port gives no acknowledge and ``desc_ready`` stays
low with both resets high.

Scan flush
----------

``tb/scan_flush_tb.sv`` shifts a 16-bit pattern through all eight chains of a
gate-level netlist, from unknown flop states, with the kit's cell models and
no timing. Both clock ports take the tester's clock, ``scan_mode`` and
``scan_en`` are held at 1, and every bit that leaves ``scan_out`` after the
chain has filled is compared with the pattern, inverted for the chains that
invert. A chain table written by ``flow/scan_chains.py`` gives each chain's
length and parity, and that script also checks that every scan flop lies on
exactly one chain from ``scan_in`` to ``scan_out``.

CI flushes the placed netlist after stitching (``make scan-flush``), and
``make signoff`` also flushes the final routed netlist, in which the clock
trees, hold buffers and the ECO stage have been added. ``make
scan-flush-fails`` cuts chain 3 halfway in one copy of the netlist and adds an
inverter there in another, and requires the flush to fail on both and the
chain check to reject the cut.

Reset taken as data
-------------------

The core reset asserts between clock edges, so only flops that it clears may
take it, and logic that outlives it must take ``core_rst_late``. A
simulation of the RTL cannot show a spread of the reset's arrival, so ``make
check-reset-data`` checks the structure instead. Yosys elaborates the RTL
with the scan ports at 0, and ``flow/reset_data.py`` follows the forward cone
of ``core_rst`` bit by bit. Every register that the cone reaches must be
reached only through its own reset, or have a constant next state while the
reset is 1 (three-valued), and every clock gate in it must be forced open by
the reset. In capture mode a reset may be high at a single edge, so a
register that the reset clears must also have every clock gate on its clock
path open while the reset is 1. The reset's own sources are forced with it
where its gates imply them, so a register cleared by ``east_rst`` is judged
with both resets high. Anything else in the cone (a register, a gate, a
macro input or an output port) is listed and fails the check, except the
names in ``flow/reset_data.exempt``, which holds only ``core_rst_stage[0]``.
An exemption that matches nothing, a missing net, an empty cone, a netlist
that cannot be read or a clock path that cannot be followed fails too. The
same check runs on ``regc_rst`` and ``reg_side_rst``, the register-port
reset in the two clock domains, with no exemption. ``make
check-reset-data-fails`` runs it on ``tests/cases/reset_data/reset_case.sv``,
whose six faulty elements (one a register behind a gate that the reset
leaves shut) must be listed exactly and whose good ones must pass, and on
four inputs it cannot read.

The east ports take the reset two cycles after the decoder. An assertion in
``uci_decoder`` fails any push into them while ``rst_late`` drops it, in
every bench run.

Regenerating the cases
----------------------

``python3 model/gen_cases.py`` writes every run, and
``python3 model/gen_cases.py NAME ...`` only those named. The output is the
same on every call, because every run draws from its own seeded generator.

Running a run
-------------

The bench is built from the RTL files listed in ``design.json``, the macro
models in ``tb/models/`` and ``tb/pucch_rx_tb.sv``, and runs from the
project's root, where it finds ``tests/cases/``::

    verilator --binary --timing --top-module pucch_rx_tb -Irtl \
        rtl/pucch_pkg.sv <other RTL files> tb/models/*.v tb/pucch_rx_tb.sv
    obj_dir/Vpucch_rx_tb +test=workload

``+max_errors=N`` raises the number of failures printed before a run stops
(20 by default).

