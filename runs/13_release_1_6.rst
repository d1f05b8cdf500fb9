Release 1.6: five RTL defects mended, and a new layout
=======================================================

Release 1.5 (78a2b3f) broke five rules of the interface document and the
specification in its RTL. A register-port reset cleared ``PHI12`` and
``PHI24`` under 1- and 2-PRB occasions in flight. The core reset, which
asserts between clock edges, was taken as data by logic that outlives it.
``re_ready`` fell a gate delay after ``rst_n``. A UCI word first offered in
the reset's first cycle was not counted, and a rejected descriptor at the
ingest head stopped the admission clock. Release 1.6 mends all five in the
RTL, adds a test for each that fails on release 1.5's RTL, and lays the
design out again. The outline, floorplan, flow and locked limits are release
1.5's.

Mends and tests
---------------

**PHI under a register-port reset** (9f6d60d). The estimator's reference
generator read ``cfg_phi12`` and ``cfg_phi24`` live from the register file,
which a register-port reset clears. The sequencer now copies the base
sequence of the descriptor's size (``PHI12`` for 1 PRB, ``PHI24`` for 2 PRBs,
48 bits) into its input register at acceptance and into the occasion's table
entry, like ``CELL``, and the estimator reads it from the job's entry. The
test is at the end of ``reg_reset`` (7f142c1): ``PHI12``, ``PHI24`` and
``CELL`` written while idle, a full-size occasion, then a 2-PRB occasion (8
symbols, hopping, K = 5) and a 1-PRB occasion (10 symbols, additional DMRS,
K = 7) whose descriptors are accepted before a register-port reset of four
``reg_clk`` cycles, with their REs after it. On release 1.5's RTL:

.. code-block:: text

   BENCH ERROR at cycle 68465: UCI word 6 is 0017069f00175007, expected 00035ae700035007 (occ_id 7 status 0 payload 017/017 metric 1695)
   BENCH ERROR at cycle 70303: UCI word 7 is 006e052a00057008, expected 003c326b003c7008 (occ_id 8 status 0 payload 005/06e metric 1322)

**The core reset taken as data** (9f6d60d, c91b4e4). ``reset_sync`` clears
its stage flops on the pin, so ``core_rst`` rises at any point of a cycle,
and every flop that takes it resets synchronously. Logic that keeps its
state through a core reset must then see it at one edge, on a timed path.
``pucch_rx`` now takes ``core_rst`` through two plain flops on ``clk``
(``core_rst_stage``), and ``core_rst_late`` feeds that logic: the LLR port's
frame bookkeeping and queue, the UCI port's queue and the reject handshake
into it, the register bridge's core side and its access gate, and the
decoder's clock gate, which clocks the east ports (its enable is now the
decoder's ``active``, its ``unit_active_last`` register and
``core_rst_late``). The east ports see the reset two cycles after the flops
that it clears, when the decoder can no longer push. An assertion in the
decoder checks that nothing is pushed while ``rst_late`` drops it, in every
bench run.

A simulation of the RTL cannot show a spread of the reset's arrival, so the
test is a check of the elaborated RTL, ``make check-reset-data`` (61113ab,
``flow/reset_data.py``): every register, clock gate, macro input and output
port in the forward cone of ``core_rst`` must be reached only through its
own reset, have a constant next state while the reset is high, or be a gate
forced open by it; the one exemption is ``core_rst_stage[0]``, the flop that
samples it. On release 1.5's RTL it lists 25 elements, among them:

.. code-block:: text

   reset data: the cone of core_rst holds 2809 bits, 541 registers that it resets, 39 clock gates that it opens, 0 exempt
     re_ready  (output port)
     u_dec.u_llr_port.flushing  (data)
     u_dec.u_llr_port.frame_open  (enable)
     u_dec.u_llr_port.remaining[8:0]  (enable)
     u_dec.u_llr_port.u_queue.entry_valid[2:0]  (data)
     u_dec.u_uci_port.u_queue.entry_valid[2:0]  (data)
     u_regs.core_state[1:0]  (enable)
     u_regs.u_cg_access  (clock gate whose enable is not 1 in reset)
   reset data: 25 elements take core_rst as data
   reset data: FAIL

After 9f6d60d it still listed eleven elements of the core whose value is
dead after a reset but whose enables took ``rst``: the ring's read grants
and the LLR store's reconstruction grant were gated by ``rst``, so the
readers' address registers, the transforms' register-file read gates and
the rebuild unit's word counters took it, as did the Hadamard engine's
best-candidate gate and the ingest's ``ring_full`` reset value. c91b4e4
mends these too, and the check passes:

.. code-block:: text

   reset data: the cone of core_rst holds 551 bits, 548 registers that it resets, 37 clock gates that it opens, 1 exempt
   reset data: PASS

``make check-reset-data-fails`` runs it on a small module with five kinds of
fault and on four inputs it cannot read, and each must fail. Both run in
``make signoff`` and in CI.

**``re_ready`` inside the cycle** (9f6d60d). ``re_ingest`` drove
``re_ready = ready_q & !rst``. It is now ``ready_q``, which falls at the first
``clk`` edge after ``rst_n`` falls, as ``desc_ready`` does. The bench now
fails any change of ``re_ready`` or ``desc_ready`` away from a rising edge of
``clk``, and ``core_reset`` lets ``rst_n`` fall 60, 250 and 440 ps after an
edge while an 8-PRB occasion streams. On release 1.5's RTL:

.. code-block:: text

   BENCH ERROR at cycle 67232: re_ready 0 desc_ready 1 changed 60 ps after the rising edge of clk
   BENCH ERROR at cycle 67903: re_ready 0 desc_ready 1 changed 250 ps after the rising edge of clk
   BENCH ERROR at cycle 68764: re_ready 0 desc_ready 1 changed 440 ps after the rising edge of clk

**A result first offered as the reset asserts** (9f6d60d). ``ev_result`` in
the sequencer and ``occ_valid`` and ``occ_value`` in ``seq_monitors`` were
cleared by the core reset in the cycle in which the UCI port, which keeps an
offered word, first offered it. They now take no core reset; ``occ_valid``
is cleared through ``armed``, which the reset clears. The test in
``core_reset`` lets ``rst_n`` fall 60 ps after the edge that starts the
first cycle of a lone 1-PRB, 4-symbol, K = 3 occasion's word, for eight
cycles, then reads ``RESULTS`` and ``MON_OCC_LAST``; a case with the reset
one cycle later runs before it. On release 1.5's RTL:

.. code-block:: text

   BENCH ERROR at cycle 74019: RESULTS reads 14, 15 results sent
   BENCH ERROR at cycle 74059: MON_OCC_LAST 2856 against 1599 measured at the ports

**The admission clock behind a rejected descriptor** (9f6d60d). A rejected
descriptor's slot is marked admitted at acceptance without being counted by
``seq_admission``, and at the ingest head it made the one admitted occasion
look as if it were still arriving. ``head_ingesting`` now leaves out
rejected slots. The test in ``queued`` sends a full-size Reed-Muller
occasion (cost 19,712), a rejected 6-PRB descriptor whose REs start 1,006 or
4,006 cycles after its last RE, and a 1-PRB, 14-symbol occasion with hopping
and additional DMRS (cost 6,320): its last symbol's first RE must be taken
6,032 to 6,048 cycles after the full-size occasion's last RE. On release
1.5's RTL it was taken 7,059 and 10,059 cycles after. With the mend:

.. code-block:: text

   BENCH: REs 14111 and 14280 taken 6041 cycles apart, 6032 to 6048 allowed
   BENCH: REs 15635 and 15804 taken 6041 cycles apart, 6032 to 6048 allowed

The twelve bench runs keep their figures (interval 15,974, latency 18,410,
return 11 cycles) and the reference latencies of the interface document.
The mutation draw of the new RTL catches 26 of 30 and 18 of 20 in control
logic. The one new survivor, the LLR port's ``!flushing`` term stuck at 1,
cannot be reached by any stimulus, since the store pushes only with the
port's credit (verification plan, Mutation check).

Why no ECO
----------

The PHI copy alone adds 48 flops to the input register and 192 to the four
table entries, against 172 spare flops whose clock pins are tied, and the
timed reset needs two more flops on the free clock. A metal-only change
cannot carry that, so the mends went into a new layout run from synthesis,
with release 1.5's flow unchanged. ``make eco-metal``, ``make eco-trial`` and
``signoff/pucch_rx_eco.toml`` stay in the tree, outside ``make signoff`` and
CI. They ran on release 1.5's layout at 78a2b3f and again on release 1.6's
at 3a4dee7 (below).

Runs
----

All layout runs ran at four threads from synthesis to GDS, about 26 minutes
each on this machine (the tree stage 15 of them).

=====================================  ==========  ==========  ==========  ============  ==========
run                                    stage       setup (ps)  hold (ps)   hold buffers  power (mW)
=====================================  ==========  ==========  ==========  ============  ==========
record run of release 1.5 (78a2b3f)    sign-off    +41.2 SS    +11.9 FF    1,986         48.60
first layout of 9f6d60d, stopped in    placement   +61.1 [1]_  -           -             -
  the tree stage for c91b4e4
layout of c91b4e4 in the working       sign-off    +44.0 SS    +12.4 FF    2,293         48.54 [2]_
  tree
record run, fresh clone of 3188a47     sign-off    +44.0 SS    +12.4 FF    2,293         48.54
=====================================  ==========  ==========  ==========  ============  ==========

.. [1] the placement stage's own timing, ideal clocks.
.. [2] ``signoff run --only slack,electrical,power,clocks,goals``; its goals
   failed only for the figures of checks it did not run.

The first layout was stopped once ``make check-reset-data`` showed the
eleven elements that c91b4e4 mends, since they change the netlist. The
layout of c91b4e4's RTL in the working tree and the record run's layout
have the same final DEF (md5 43205bf0...), as the flow repeats exactly at a
fixed thread count. The CI command (``.ci/run`` in a fresh clone with an
empty home) passed on e2e0eeb, which has the RTL and checks of the record.

Record run
----------

``make signoff RECORD=1`` in a fresh clone of 3188a47 with an empty build
folder and a bare environment rebuilt every stage, ran every own check (each
passed, each also seen to fail on its bad inputs; the final netlist proved
equal, with no twin gate in this layout) and the whole sign-off, in about
55 minutes in all, 30 of them the sign-off:

.. code-block:: text

   reset data: the cone of core_rst holds 551 bits, 548 registers that it resets, 37 clock gates that it opens, 1 exempt
   reset data: PASS
   [eqcheck] Verdict: EQUIVALENT (exit 0) ...
   PASS  bench        16 of 16 items passed, 69 s
   PASS  crossings    6 of 6 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 557 s
   PASS  slack        45 of 45 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  power        4 of 4 items passed, 1278 s
   PASS  clocks       13 of 13 items passed, 1654 s
   PASS  rtl          7 of 7 items passed, 1744 s
   PASS  routing      5 of 5 items passed, 1778 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals, from the report:

.. code-block:: text

   goals hold_slack_func_FF_ns 0.01238 (at least 0.01)
   goals hold_slack_shift_FF_ns 0.01238 (at least 0.01)
   goals setup_slack_func_SS_ns 0.044024 (at least 0.03)
   goals power_mw 48.543 (at most 50)
   goals power_reserve_mw 48.543 (at most 48.8)
   goals macro_view_power_mw 8.2469 (at most 8.5)
   goals register_clock_power_mw 8.5736 (at most 17.54)
   goals synth_cells 94810 (at most 1.0471e+05)
   goals bench_occasion_interval_cycles 15974 (at most 16128)
   goals bench_occasion_latency_cycles 18410 (at most 20000)
   goals bench_return_latency_cycles 11 (at most 12)
   clocks slew/func/TT 44.031 ps (at most 60), u_seq.u_comb_former.job[28]$_DFF_P_/CLK; 0 of 19145 pins over

The run with the release bars, ``signoff run signoff/pucch_rx.toml
--release``, in the same clone after pulling 95d99f2 (which commits this
run's ``runs/signoff.csv``; the layout is unchanged), took 33 minutes:

.. code-block:: text

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

As in release 1.5, the sign-off did not count the two rows of
``signoff/pending`` as open items, so both stay open as the project's own.

``make macro-power`` on it (the input-bus row of ``signoff/pending`` tried
again, with the same result):

.. code-block:: text

   type                macros predicted less buses   views    diff   fixed sign-off  result
   fakeram_256x128         10     3.651      3.024   3.020   +0.1%  20.000   23.020  PASS
   fakeram_256x64           2     0.295      0.290   0.290   +0.2%   2.000    2.290  PASS
   fakeregfile_128x64       4     5.439      4.968   4.937   +0.6%   4.000    8.937  PASS
   total                   16     9.385      8.282   8.247   +0.4%  26.000   34.247  PASS
   input buses by the views: 1.103 mW
   power_mw with the input buses: 49.646 mW (at most 49.9, the goal 50 less a reserve of 0.1)  PASS

``make hold-causes``:

.. code-block:: text

   cause                           buffers  chains  BUFx2  BUFx4  mean skew ps  hold kept ps: least, median
   scan stitch, same branch              7       7      7      0          6.1            19.1    24.4
   memory pins                         291     248    260     31        -16.7            19.4    29.9
   tree-to-tree skew in shift          165      79    112     53         -1.5            20.0    64.7
   reset paths                          11       2      6      5            -            20.9    95.2
   input ports                         879     239    467    412            -            15.4    22.5
   other                               940     745    708    232          0.2            20.4    37.3
   total                              2293    1320   1560    733

``runs/signoff.csv`` is this run's record, and ``runs/units.png`` its
routed layout by unit with the spare clusters as white squares
(``make unit-picture``).

Trial ECO on this layout
------------------------

``make eco-trial ECO_SPEF_DIR=build/signoff/probe/parasitics`` at 3a4dee7,
in the working tree whose layout equals the record run's, took 66 s at four
threads. From ``build/eco/eco.rpt``:

.. code-block:: text

   trial: net _046917_ (_128565_/Y to rebuffer4674/A), 53739 nets with a spare in reach
   trial: spare spare_45_bufx4_9, 0.1 um from the sink
   trial: slack through the net before, setup 354.4 ps, hold 80.4 ps
   cells added 0
   spare cells put to use 1
   nets rerouted 3 (worst setup and hold through each after, ps)
   nets without access point (DRT-1231) 0
   worst slack (ps)        start, SPEF      start      after     change
   setup func SS                  43.0       33.8       33.8       +0.0
   hold func FF                   12.4       12.6       12.6       +0.0

``signoff run signoff/pucch_rx_eco.toml -D start=build/layout -D
layout=build/eco --only function,logic,layout,decks,timing`` passed every
check it ran (35 minutes), with ``frozen`` reporting 0 changes in
``base_layers``, ``placement``, ``pins`` and ``outline`` and ``routing`` 0
opens and 0 shorts in 114,570 signal nets:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 554 s
   PASS  slack        45 of 45 items passed, 894 s
   PASS  equiv        6 of 6 items passed, 1398 s
   PASS  gatesim      24 of 24 items passed, 1486 s
   PASS  routing      5 of 5 items passed, 2009 s
   figures: ... power_mw=48.544 ... setup_slack_ns=0.044024 hold_slack_ns=0.01238 ...
   SIGNOFF PARTIAL pucch_rx_eco (not signed off): 27 passed; not applicable: antenna;
     not run: lock, rebuilt, levels, goals, faults, record

``make eco-scan-flush`` flushed every chain of the ECO's netlist. The trial
is not the release: its database stays in the build folder.

Before and after
----------------

================================  ===================  ===================
figure                            release 1.5          release 1.6
================================  ===================  ===================
synthesized cells                 95,075               94,810
placed cells                      106,887              107,084
cell area (um2)                   16,444               16,568
wire (um)                         836,388              814,536
setup at SS (ps)                  +41.2                +44.0
hold at FF, both modes (ps)       +11.9                +12.4
hold buffers                      1,986                2,293
power (mW)                        48.60                48.54
power with the input buses (mW)   49.705               49.646
registers and clock tree (mW)     8.42                 8.57
memories by their views (mW)      8.27                 8.25
clock slew at TT (ps)             43.5                 44.0
``clk`` insertion at SS (ps)      331                  351
shift port skew at SS (ps)        21                   28
SLVT share                        2.4%                 3.2%
spare clusters, cells             172, 2,236           175, 2,275
lockup latches                    261                  259
branches within 2 ps, SS / FF     102 / 143 of 249     102 / 112 of 248
coverage, lines / branches        98.65 / 96.46        98.65 / 96.51
mutants, all / control            27 of 30 / 18 of 20  26 of 30 / 18 of 20
bench interval, latency, return   15,974 18,410 11     15,974 18,410 11
================================  ===================  ===================

What failed or was not checked
------------------------------

* The hold buffers rose by 307 and the ``clk`` tree arrives about 20 ps
  later at SS. Both runs use the same flow; the netlist has 240 more flops
  in the sequencer and the placement differs. We did not isolate the cause,
  and the limit of 2,400 holds.
* The branch balance of release 1.5 stays missed (``signoff/pending``),
  worse at FF than in release 1.5 (112 against 143 of the branches).
* The new mutant survivor is argued from the RTL, not proved.
* ``make check-reset-data`` reads the elaborated RTL, not the netlist; the
  sign-off's equiv check and the own equivalence checks tie the netlists to
  that RTL.
