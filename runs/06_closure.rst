Closure: the pending list at its causes
=======================================

Starting point: commit 22b79cf, signed off with SIGNOFF PASS on the layout
of 2243853 (``runs/05_signoff.rst``), with three rows in ``signoff/pending``
(``cells_estimate``, ``cells_limit``, ``weights_per_hop``). The locked limits
then changed to ``cells = 110000`` and a goal on the die area of the frozen
outline (62,551 to 62,552 um2). ``signoff lock`` passes on the new copy.

This record covers the work on those rows, on the worst occasion mixes, the
surviving mutants, the clock skew and the hold margin. Its layout figures
come from a sign-off run of the groups logic, layout, decks and timing
(``signoff run signoff/pucch_rx.toml --only logic,layout,decks,timing``) on
a build of commit 1c0d5f7 (RTL of 040b335), and its bench and mutation
figures from ``signoff run --only design,bench`` and ``--only mutants`` on
commit e556ffe. The whole release run is ``runs/07_release.rst``.

Size
----

The size rows closed with the new lock. The specification's Size section
restates the planned size from the first synthesis of the frozen RTL
(108,727 cells and 16 macros) and splits it by unit with ``make unit-cells``,
which gives each gate the unit of the nearest register or memory it feeds.
The weight unit (30,780 cells) and the estimator (23,290) hold half of the
netlist. The RTL changes below add about 0.1% to the synthesized area, and
the floorplan now holds the frozen outline by its row count, so the die is
the goal's 353.70 x 176.85 um.

Worst occasion mixes
--------------------

A search of the legal mixes (1 to 8 PRBs, 4 to 14 symbols, hopping,
additional DMRS, polar and Reed-Muller, queues behind the admission hold,
``llr_ready`` high) in scratch runs of the bench on the RTL of d650d6d found
two mixes that break the interval bound of 16,128 cycles:

* Full-size polar QPSK occasions back to back: 16,340. A full-size polar
  occasion needs 288 of the 512 LLR words, so pass 1 of the next one waited
  901 cycles for the previous frame to leave, with the combiner idle.
* A polar result followed by a Reed-Muller one: 16,358. Without hopping the
  pass-2 weights (1,079 cycles) lay between the residual pass and pass 2, so
  Reed-Muller occasions back to back came within 40 cycles of the bound, and
  a Reed-Muller result leaves about 270 cycles later in its schedule than a
  polar one.

Commit 4020d29 fixed both in the RTL. The wait for LLR space moved from the
start of pass 1 to the demapper's first pull of the pass, right before the
store allocates, and pass 2 of a hop now starts while the weight unit writes
its weights, with the combiner fetching an RE only once its weight is
written. A review of that commit worked cases through the RTL and showed one
fault in simulation: the demapper's registered room bits could be left from
a table slot's previous occasion while its clock was gated, so a polar
occasion sent after a pause allocated 288 words with 226 free and overwrote
a waiting frame. Commit 040b335 starts a first polar symbol only in the
second cycle of ``in_avail`` and adds an assertion that no allocation
exceeds the free words. Both findings are C1 and C2 of the design review.

===========================================  ===========  ===========
mix (``test=workload`` unless named)         d650d6d      040b335
===========================================  ===========  ===========
Reed-Muller K = 11, no hopping, interval     16,088       15,952
the same, with hopping                       15,004       14,996
polar QPSK back to back                      16,340       15,436
polar, then Reed-Muller                      16,358       15,974
idle latency, 8 PRBs, 14 symbols, K = 11     18,794       18,410
worst latency found (``test=polar``)         not run      18,413
===========================================  ===========  ===========

The d650d6d column comes from the scratch runs; the old bench did not hold
these mixes. The workload run now carries them, checks every interval pair
and every latency, and the bench checks the exact latency of six reference
occasions on an idle block. The budget table in the specification is
restated from the design at 1,079 cycles a hop with the pass-2 overlap, so
``weights_per_hop`` left the pending list.

Surviving mutants
-----------------

``signoff run --only mutants`` gave 28 of 30 and 17 of 20 before, and
29 of 30 and 20 of 20 now:

* ``order_count`` (a result one cycle late) and ``est_index`` (a needless LS
  job of hop 1) are caught by the exact reference latencies in
  ``test=queued``.
* ``job_start`` with reset value 1 turned out to be more than a power loss:
  in one start cycle of four the first job after reset fetched its first RE
  twice and gave a wrong result. ``test=core_reset`` now ends with four
  resets at successive start cycles and catches it.
* ``wr_token_valid`` (a register-file word written twice) is caught by a
  usage check in the register file's simulation model, which stops a bench
  run on a write that repeats the previous cycle's address, data and mask.
* The combiner's queued-word term of ``active`` still survives. No legal
  input we found stalls the transform with words left in the combiner's
  queue and no job waiting, also under the new weight wait. The verification
  document gives the argument, which rests on runs and reading, not a proof.

Clock skew
----------

Sign-off's ``clock_skew_ns`` figure (0.280 ns in run 05, 0.289 ns now) is
the spread of the tester's clock in mode ``shift``, where both clock ports
carry it. It spans the two trees, not registers on one tree: from the
``reg_clk`` tree's 129 sinks (the register port's bridge flops, its reset
synchronizer and the lockup latch) at 73 to 76 ps, to the ``clk`` tree's
18,516 sinks at 340 to 363 ps, at SS. Lines from the sign-off's timing
tables of this build::

    func/SS  reg_clk     129 sinks  73.4 .. 76.1 ps   spread  2.6 ps
    func/SS  clk       18516 sinks 339.8 .. 362.8 ps  spread 23.0 ps
    shift/SS tester_clk 18645 sinks 73.4 .. 362.8 ps  spread 289.4 ps

In ``func`` the two clocks are asynchronous and every path between them is
a listed crossing. In ``shift`` the only path from the ``reg_clk`` tree to
the ``clk`` tree is the scan chain, and chain 0 crosses there through
``scan_lockup_0``. In shift at FF the latch's input has +29 ps of hold slack
and its output +4.8 ns. Within each tree
the skew is 2.6 and 23.0 ps, so the trees were left as they are. Capture
cycles that pulse both clocks at once would see the 0.27 ns between the
trees on the functional crossing paths; capture is no signed-off mode, and
the integration notes state the rule for it.

Hold
----

Hold stays positive at every corner. In run 05 the worst was +7.9 ps at FF
on a scan input. On the new layout it is +5.2 ps at FF, from
``u_est.word_out[27]`` to the channel-estimate memory's write data pin, a
path that rests on the memory's typical-only timing view. No ECO was needed.

Figures before and after
------------------------

=====================================  ===================  ===================
item                                   run 05 (2243853)     this build (1c0d5f7)
=====================================  ===================  ===================
synthesized cells                      108,727              108,710
placed cells                           119,499              120,400
cell area                              17,488.5 um2         17,595.6 um2
die                                    353.70 x 176.85 um   353.70 x 176.85 um
setup slack, func, SS / TT / FF        +28.6 / +190.5 /     +43.7 / +175.5 /
                                       +242.7 ps            +246.1 ps
hold slack, func, SS / TT / FF         +26.4 / +14.7 /      +22.9 / +12.9 /
                                       +7.9 ps              +5.2 ps
setup slack, shift, SS                 +3.322 ns            +3.466 ns
clock latency (clk, SS), skew          0.341, 0.280 ns      0.347, 0.289 ns
static drop, VDD / VSS                 1.844% / 1.611%      1.867% / 1.626%
power on the workload (TT)             89.19 mW             90.25 mW
wire length                            900,768 um           917,090 um
DRC, kit deck                          0                    0
=====================================  ===================  ===================

Verdict lines of the partial run::

    PASS  equiv        6 of 6 items passed, 642 s
    PASS  lvs          7 of 7 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1950 s
    PASS  slack        45 of 45 items passed, 2108 s
    PASS  ir           2 of 2 items passed, 2576 s
    PASS  clocks       13 of 13 items passed, 3682 s
    PASS  routing      5 of 5 items passed, 4257 s
    SIGNOFF PARTIAL pucch_rx (not signed off): 21 passed; not applicable:
    frozen, antenna; not run: lock, design, bench, coverage, mutants,
    gatesim, rebuilt, levels, goals, faults, record

What failed or went unchecked
-----------------------------

* The new views check (``make check-views``) fails on one row of this
  layout: the ``re_`` inputs read 8.5 ps tighter through the SS timing model
  than flat (134.1 against 142.6 ps, limit 5 ps). The layout tool that
  writes the models times ``OA332x1_ASAP7_75t_SL`` from A to Y at 54.0 ps
  where the sign-off's timer gives 46.5 ps for the same input slew and load.
  The open timer's own model writer was tried in its place and leaves out
  the early clock-to-output tables and the supply pins. The row stands in
  ``signoff/pending`` as ``views_port_slack``.
* At two lanes, a review run of 4-symbol hopping occasions mixed with
  full-size ones gave 21,060 cycles of latency (21,880 before 4020d29). The
  bound is stated at one lane, so this is only a note.
* The unit times in the budget table (1,083, 338 and 272 cycles) were read
  from traces of the RTL of d650d6d and not measured again.
