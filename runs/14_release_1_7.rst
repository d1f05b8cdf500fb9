Release 1.7: resets high at a single edge, and every offered word measured
==========================================================================

Release 1.6 (3188a47) broke two rules of the interface document in its RTL.
In capture mode, where each reset acts straight from its pin, a core reset
high at one ``clk`` edge missed an idle decoder: the decoder's clock gate
took the reset only through ``unit_active_last`` and ``core_rst_late``, one
and two edges too late, so the decoder kept its state while the rest of the
core started again. And ``MON_OCC_LAST`` missed a UCI word that the UCI
stage first offered after the core reset's first edge, because the
monitor's ``armed`` flags and age counters took the reset two edges before
the UCI stage. Looking for other logic that relied on a reset lasting more
than one edge found a third case of the same cause: with a one-edge reset
the sequencer runs again before the UCI stage takes the reset, and a word
held from before the reset then retired its cost from the fresh admission
and marked a slot of the fresh table done. Release 1.7 mends all three in
the RTL, with tests that fail on release 1.6's RTL, and lays the design out
again with release 1.6's outline, floorplan, flow and locked limits.

Mends and tests
---------------

``e28462e`` changes three lines of logic. The decoder's gate is enabled by
``dec_active | unit_active_last[7] | core_rst | core_rst_late``. The
monitors' ``armed`` and ``age`` take ``rst_late`` (``core_rst_stage[1]``),
and so does the enable of each age counter's gate. The sequencer takes a
result offer into its slot table and the admission only while both of
``core_rst_stage`` are 0, and the monitors and ``RESULTS`` still see every
offer.

``560505f`` adds a clock rule to ``make check-reset-data``: a register that
a reset clears must have every clock gate on its clock path open while the
reset is high. On release 1.6's RTL it lists 39 elements (registers and
register groups) of the decoder and the east stages, all behind ``u_cg_dec``:

.. code-block:: text

   reset data: the cone of core_rst holds 551 bits, 509 registers that it resets, 37 clock gates that it opens, 1 exempt
     u_dec.next_slot[1:0]  (clock gate u_cg_dec not open in reset)
     u_dec.u_llr_port.frame_open  (clock gate u_cg_dec not open in reset)
     u_dec.u_uci_port.u_queue.entry_valid[2:0]  (clock gate u_cg_dec not open in reset)
     ...
   reset data: 39 elements take core_rst as data
   reset data: FAIL

It passes after the mend, and also on ``regc_rst`` and ``reg_side_rst``,
which it now checks as well. No other gate in the design is shut while a
reset that clears a flop behind it is high. ``make check-reset-data-fails``
gained a register behind a gate that the reset leaves shut.

The bench (``33db3dd``) adds the run ``capture`` (scan mode with
``scan_en`` low throughout) and two timings to ``core_reset``. Each was run
on release 1.6's RTL with the present bench, and the sequencer's timings
also on the present RTL with only the sequencer's part of the mend undone:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - test
     - release 1.6's RTL
     - sequencer's part undone
   * - ``capture``, ``rst_n`` high at one edge, decoder idle
     - no UCI word within 5,566 cycles of its last RE
     - passes
   * - the same with ``reg_rst_n``
     - no UCI word within 5,566 cycles of its last RE
     - passes
   * - the same, then a polar occasion
     - all 30 LLR words wrong (``LLR word 1 (frame 0) is xxxxxxxxxxxxxxxx``
       in the four-state simulator), no UCI word within 5,028 cycles
     - passes
   * - ``core_reset``, word handed to the UCI stage at the reset's first edge
     - ``MON_OCC_LAST 2859 against 1602 measured at the ports``
     - passes
   * - ``core_reset``, second word moving up at that edge
     - ``MON_OCC_LAST 1601 against 4047 measured at the ports``
     - passes
   * - ``capture``, the same two timings at one edge, then a 2-PRB and an
       8-PRB reference occasion
     - stops at the first one-edge reset (watchdog), and ``MON_OCC_LAST
       1599 against 4047``
     - ``result 13: last RE not taken within 5566 cycles`` (the admission
       holds ``re_ready``)

Every test passes on ``e28462e``. The two bounds (5,028 and 5,566 cycles)
come from the interface document's reference latencies, as the
verification plan derives them.

Why no ECO
----------

The decoder's gate and the sequencer's offer mask are a few gates, which the
spare cells could carry. The monitors' mend moves the reset of 68 flops (4
``armed`` and 64 age bits) and the enables of four gates from ``core_rst``
to ``core_rst_late``. That changes the next-state logic of every one of
those flops and adds them to the load of ``core_rst_late``, far beyond the few
gates that the metal-only stage was built and tried for, so the mends went
into a new layout run from synthesis. ``make eco-metal``, ``make
eco-trial``, ``make eco-scan-flush`` and ``signoff/pucch_rx_eco.toml`` stay
in the tree, outside ``make signoff`` and CI, and ran again on this layout
(below).

Runs
----

All layout runs ran at four threads from synthesis to GDS, about 22 minutes
each on this machine.

=====================================  ==========  ==========  ==========  ============  ==========
run                                    stage       setup (ps)  hold (ps)   hold buffers  power (mW)
=====================================  ==========  ==========  ==========  ============  ==========
record run of release 1.6 (3188a47)    sign-off    +44.0 SS    +12.4 FF    2,293         48.54
layout of e28462e in the working       sign-off    +33.0 SS    +12.3 FF    2,367         48.78 [1]_
  tree
first record run, fresh clone of       sign-off    +33.0 SS    +12.3 FF    2,367         48.78
  eb3cb27 (SIGNOFF FAIL, design)
record run, fresh clone of 3bbd2e9     sign-off    +33.0 SS    +12.3 FF    2,367         48.78
=====================================  ==========  ==========  ==========  ============  ==========

.. [1] ``signoff run --only slack,electrical,power,clocks``.

The layout of the working tree and both record runs have the same final DEF
(md5 68f51a0a...), as the flow repeats exactly at a fixed thread count. The
first record run, of eb3cb27, passed every check but one: the design check
failed it on 13 bench runs, where the sign-off allows twelve (``fail
bench/runs: 13 runs (at most 12)``), because the tests had first gone into a
run of their own, ``capture``. 3bbd2e9 puts them at the end of
``core_reset`` instead, with a counter of the REs taken in the current reset
phase for their first wait, since earlier parts of that run drop REs. The
merged run fails on release 1.6's RTL (``MON_OCC_LAST 2859 against 1602``,
``MON_OCC_LAST 1601 against 4047``, then ``result 31: no UCI word within
5566 cycles of its last RE`` at the first one-edge reset) and with the
sequencer's part undone (``result 41: last RE not taken within 5566
cycles``), and passes on the present RTL. A run ends at its first hang, so
the later single-edge tests were seen failing on release 1.6's RTL only in
the separate run of eb3cb27, as in the table above. The second record run
started from an empty build folder in a new clone.

Record run
----------

``make signoff RECORD=1`` in a fresh clone of 3bbd2e9 with an empty build
folder and a bare environment rebuilt every stage, ran every own check (each
passed, each also seen to fail on its bad inputs; the final netlist proved
equal) and the whole sign-off, in about 60 minutes in all, 31 of them the
sign-off:

.. code-block:: text

   reset data: the cone of core_rst holds 541 bits, 540 registers that it resets, 34 clock gates that it opens, 1 exempt
   reset data: the cone of regc_rst holds 38 bits, 29 registers that it resets, 10 clock gates that it opens, 0 exempt
   reset data: the cone of reg_side_rst holds 25 bits, 13 registers that it resets, 0 clock gates that it opens, 0 exempt
   [eqcheck] Verdict: EQUIVALENT (exit 0) ...
   PASS  bench        16 of 16 items passed, 94 s
   PASS  design       14 of 14 items passed, 250 s
   PASS  mutants      2 of 2 items passed, 666 s
   PASS  slack        45 of 45 items passed, 810 s
   PASS  equiv        6 of 6 items passed, 1196 s
   PASS  gatesim      24 of 24 items passed, 1305 s
   PASS  power        4 of 4 items passed, 1535 s
   PASS  clocks       13 of 13 items passed, 1739 s
   PASS  routing      5 of 5 items passed, 1888 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals, from the report:

.. code-block:: text

   goals hold_slack_func_FF_ns 0.012297 (at least 0.01)
   goals hold_slack_shift_FF_ns 0.012297 (at least 0.01)
   goals setup_slack_func_SS_ns 0.032959 (at least 0.03)
   goals power_mw 48.779 (at most 50)
   goals power_reserve_mw 48.779 (at most 48.8)
   goals macro_view_power_mw 8.2441 (at most 8.5)
   goals register_clock_power_mw 8.7852 (at most 17.54)
   goals synth_cells 95054 (at most 1.0471e+05)
   goals bench_occasion_interval_cycles 15974 (at most 16128)
   goals bench_occasion_latency_cycles 18410 (at most 20000)
   goals bench_return_latency_cycles 11 (at most 12)
   clocks slew/func/TT 46.424 ps (at most 60), u_seq.u_est_former.job[6]$_DFF_P_/CLK; 0 of 19145 pins over

The run with the release bars, ``signoff run signoff/pucch_rx.toml
--release``, in the same clone after pulling 3910e72 (which commits this
run's ``runs/signoff.csv``; the layout is unchanged), took 36 minutes:

.. code-block:: text

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The CI command (``.ci/run`` in a fresh clone with an empty home) passed on
3910e72 in about 19 minutes.

``make macro-power`` on it (the input-bus row of ``signoff/pending`` tried
again, with the same result):

.. code-block:: text

   type                macros predicted less buses   views    diff   fixed sign-off  result
   fakeram_256x128         10     3.651      3.024   3.018   +0.2%  20.000   23.018  PASS
   fakeram_256x64           2     0.295      0.290   0.290   +0.1%   2.000    2.290  PASS
   fakeregfile_128x64       4     5.439      4.968   4.936   +0.6%   4.000    8.936  PASS
   total                   16     9.385      8.282   8.244   +0.5%  26.000   34.244  PASS
   input buses by the views: 1.103 mW
   power_mw with the input buses: 49.882 mW (at most 49.9, the goal 50 less a reserve of 0.1)  PASS

``make hold-causes``:

.. code-block:: text

   cause                           buffers  chains  BUFx2  BUFx4  mean skew ps  hold kept ps: least, median
   scan stitch, same branch              6       5      5      1          4.1            22.1    27.5
   memory pins                          59      58     57      2        -11.4            24.5    31.6
   tree-to-tree skew in shift          156      78     79     77          1.8            17.6    59.1
   reset paths                          13       3     12      1          3.8            22.8    30.3
   input ports                         957     266    361    596            -            24.0    35.7
   other                              1176    1044    953    223          1.6            21.6    32.3
   total                              2367    1454   1467    900

``runs/signoff.csv`` is this run's record, and ``runs/units.png`` its
routed layout by unit with the spare clusters as white squares
(``make unit-picture``).

Trial ECO on this layout
------------------------

``make eco-trial ECO_SPEF_DIR=build/signoff/s18/parasitics`` at eb3cb27, in
the working tree whose layout equals the record run's, with the parasitics
of the ``--only`` sign-off above, took 46 s at four threads. From
``build/eco/eco.rpt``:

.. code-block:: text

   trial: net _029692_ (_112303_/Y to rebuffer16595/A), 53258 nets with a spare in reach
   trial: spare spare_29_bufx4_9, 0.3 um from the sink
   trial: slack through the net before, setup 275.3 ps, hold 185.0 ps
   spare cells put to use 1
   nets rerouted 3 (worst setup and hold through each after, ps)
   nets without access point (DRT-1231) 0
   antenna 0, wiring faults 0, design rule violations 0
   worst slack (ps)        start, SPEF      start      after     change
   setup func SS                  34.3       31.2       31.2       +0.0
   hold func FF                   12.3       12.6       12.6       +0.0
   hold shift FF                  12.3       12.6       12.6       +0.0

``signoff run signoff/pucch_rx_eco.toml -D start=build/layout -D
layout=build/eco --only function,logic,layout,decks,timing`` passed every
check it ran (30 minutes), with ``frozen`` reporting 0 changes in
``base_layers``, ``placement``, ``pins`` and ``outline`` and ``routing`` 0
opens and 0 shorts in 114,883 signal nets:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 398 s
   PASS  slack        45 of 45 items passed, 661 s
   PASS  equiv        6 of 6 items passed, 841 s
   PASS  gatesim      24 of 24 items passed, 1171 s
   PASS  routing      5 of 5 items passed, 1737 s
   figures: ... power_mw=48.779 ... setup_slack_ns=0.032959 hold_slack_ns=0.012297 ...
   SIGNOFF PARTIAL pucch_rx_eco (not signed off): 27 passed; not applicable: antenna;
     not run: lock, rebuilt, levels, goals, faults, record

``make eco-scan-flush`` flushed every chain of the ECO's netlist. The trial is not the release: its database stays in the build folder.

Before and after
----------------

================================  ===================  ===================
figure                            release 1.6          release 1.7
================================  ===================  ===================
setup SS / TT / FF (ps)           +44.0 +181.2 +248.1  +33.0 +168.0 +242.4
hold FF, func and shift (ps)      +12.4                +12.3
power (mW)                        48.54                48.78
clock power (mW)                  3.83                 4.06
with the input buses (mW)         49.65                49.88
hold buffers                      2,293                2,367
clock slew at TT (ps)             44.0                 46.4
``clk`` insertion SS (ps)         351                  343
synthesized cells                 94,810               95,054
placed cells                      107,084              107,761
spare clusters, cells             175, 2,275           174, 2,262
bank branches within 2 ps SS/FF   102 / 112            120 / 154
coverage, lines and branches      98.65 96.51          98.65 96.51
mutants, all and control          26/30 18/20          26/30 18/20
bench interval, latency, return   15,974 18,410 11     15,974 18,410 11
================================  ===================  ===================

What failed or was not checked
------------------------------

* The first record run failed the design check on the bench's run count;
  the tests then moved into ``core_reset`` (above).
* The new layout's lower setup margin, higher clock power and extra hold
  buffers come from a new placement and clock tree of a netlist with 244
  more synthesized cells; their cause was not isolated.
* The single-edge tests were seen failing on release 1.6's RTL one by one in
  the separate run of eb3cb27 and in scratch copies of it; in the merged run
  the first hang ends the run.
* The sequencer's part of the mend has tests at a one-edge reset only; with
  a reset of two edges or more the sequencer is still in reset when such an
  offer comes, which no test distinguishes.
