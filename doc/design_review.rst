Design review
=============

The plan was reviewed before any design work, by readers who had only the
requirements and the plan, and again later from the plan alone. Each row is a
case that failed on the plan as it then stood, what the plan does now, and the
test or run that shows it. Bench runs are named by their plusargs (see the
verification document).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two back-to-back full-size occasions with one ring read path: pass 2 of
       the first holds the only read route for 4,608 cycles, the second's DMRS
       estimation waits, and the interval grows to about 17,850 cycles (bound
       16,128) and the latency to about 20,950.
     - serious
     - One read register shared in fixed fetch slots by up to four readers,
       each with its own serializer; ring positions released as their last
       reader passes.
     - ``test=workload`` (interval and latency figures)
   * - R2
     - The gap before the residual pass (last inverse transform, decode, first
       reconstruction transform) was not budgeted.
     - moderate
     - The budget table carries these items.
     - budget table; ``test=workload``
   * - R3
     - The return bound was counted to the first antenna only; the fourth
       antenna's last covariance term landed at cycle 12 or 13.
     - serious
     - One bus station, four complex multipliers for the outer product, a
       one-stage 44-bit accumulate: the last term at cycle 11.
     - RTL assertion in every run; ``FIGURE return_latency_cycles``
   * - R4
     - 3, 5 or 6-PRB occasions need 36, 60 or 72-point transforms, which the
       requirements do not have.
     - none
     - Kept at 12, 24, 48 and 96 points; such descriptors are rejected with an
       error result and their REs discarded; the integration notes state it.
     - ``test=errors``
   * - R5
     - The return latency could not be read by the bench.
     - moderate
     - Monitor registers ``MON_RETURN``, ``MON_OCC_LAST``, ``MON_OCC_WORST``.
     - ``test=workload``, ``test=registers``
   * - R6
     - Clock gates with enables from unit logic keep flops out of the
       synchronous reset; four-state simulation shows X after reset.
     - serious
     - Every gate's enable is forced on while the core reset is asserted.
     - four-state check after reset; on the clock side, sign-off's clocks
       and crossings checks of the whole runs (``runs/03_first_full_pass.rst``
       to ``runs/05_signoff.rst``), which found the reset bypass merged into
       the enables' logic until the fix of ``runs/04_supply_drop.rst``
   * - R7
     - A bank conflict seen one cycle late at the registered ingest port loses
       an RE about once every 32 cycles.
     - serious
     - Skid buffer of four REs, ``re_ready`` from its free count, retry of a
       write that lost its bank.
     - ``test=ingest``
   * - R8
     - A core reset in mid LLR frame leaves the polar decoder without
       ``llr_last``, and it merges two frames.
     - serious
     - The east stages finish an open frame with zero LLRs and ``llr_last``,
       and keep an offered UCI word until it is taken.
     - ``test=core_reset``
   * - R9
     - A register read acknowledged in the core just before a core reset
       returns cleared data or repeats, depending on a race.
     - serious
     - The core side of the crossing is reset by ``reg_rst_n`` synchronized
       into ``clk``; ``rst_n`` only delays the start of an access.
     - ``test=core_reset``, ``test=reg_reset``
   * - R10
     - A 4-PRB occasion followed by a full one, or full, two 1-PRB and full,
       exceed the 20,000-cycle latency for the queued occasion.
     - serious
     - Admission holds ``re_ready`` before an occasion's last symbol until its
       worst-case time plus the work queued ahead fits.
     - ``test=queued``
   * - R11
     - The macros' clock pins sit 84 um from the channel mouth; the stub's slew
       misses the 60 ps limit.
     - serious
     - North row flipped (MX, R180 for mirrored partners), pins at the channel
       mouth.
     - floorplan check; sign-off's clocks check of the whole runs (clock
       slew at most 29 ps in ``runs/03_first_full_pass.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two polar 8-PRB occasions with the polar decoder stalled for 9,000
       cycles: the second's pass-1 LLRs fill the 512-word store and overwrite
       the first's unsent output.
     - serious
     - A polar occasion starts pass 1 only when the store has ceil(E/8) free
       words (since C1 the demapper holds that pass's first symbol instead);
       the interface document states the stall for which the latency bound
       holds.
     - ``test=backpressure``
   * - S2
     - After a core reset in mid-occasion the upstream still sends the old
       occasion's REs, and the treatment of tags was not defined.
     - serious
     - REs wait for a descriptor; before an occasion's first RE, REs with
       another tag are discarded; a wrong tag inside an occasion ends it with
       a tag error and zero fill.
     - ``test=errors``, ``test=core_reset``
   * - S3
     - At power-on the east stages treat a random ``uci_valid`` as a word
       already offered, or send a false frame of erasures.
     - serious
     - The east stages are cleared while both resets are asserted, and that
       overlap is required at power-on.
     - four-state check after reset; ``test=core_reset``
   * - S4
     - Without hopping, the next occasion's pass-1 weights wait for the whole
       of the current pass 2, and the interval reaches about 16,290 cycles.
     - serious
     - The two halves of the weight and channel-estimate memories are handed
       out in rotation, one per hop.
     - ``test=workload`` with and without hopping
   * - S5
     - LLR frames carry no occasion identity, so one missing frame shifts all
       later ones.
     - serious
     - Each frame begins with a header word holding the occasion id, a tag
       error flag and the LLR count.
     - ``test=errors``, ``test=backpressure``

Worst occasion mixes
--------------------

A search for the legal occasion mixes that are worst for the interval and
latency bounds, on the RTL of d650d6d, found two that break the interval
bound. Both were fixed in the RTL, and the closure run record gives the
figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Full-size polar QPSK occasions back to back with ``llr_ready`` high.
       Each occasion needs 288 of the 512 LLR words, so pass 1 of the next
       waited 901 cycles for the previous frame, and results came 16,340
       cycles apart against 16,128.
     - serious
     - The wait moves to the demapper's first pull of the pass, just before
       the store allocates. The combiner runs on, and the inverse transform
       holds the symbol (15,436 cycles).
     - ``test=workload``; ``test=backpressure`` for the hold
   * - C2
     - A polar result followed by a Reed-Muller one, full size, no hopping:
       16,358 cycles apart. Without hopping the hop's pass-2 weights (1,079
       cycles) lay between the residual pass and pass 2, which left
       Reed-Muller occasions 40 cycles inside the bound, and a Reed-Muller
       result leaves 538 cycles later in its schedule than a polar one.
     - serious
     - Pass 2 starts while the weight unit writes the hop's weights, and the
       combiner fetches an RE only once its weight is written (15,974 cycles;
       Reed-Muller back to back 15,704).
     - ``test=workload``

Release 1.3: clock gating
-------------------------

The memory and bank gates of release 1.3 were reviewed against the
requirements and the whole plan before the RTL change, over ordinary
operation, limits and mode changes, and the budgets. The review recomputed
the macro clock power (2.644 mW a pin at TT, at most 52.89 mW for twenty),
the ring's access share (5,184 accesses an occasion, about 4.1% a bank) and
the release's power target.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A bank gate enabled by "load or unit reset". A UCI result is offered at
       cycle 0 with ``uci_ready`` low and ``rst_n`` falls at cycle 20: the
       gated output word, which has lost its hold multiplexer, takes the reset
       decoder's bus, and the east side accepts a wrong word at cycle 60. An
       LLR beat held by ``llr_ready`` and the crossing's read data during a
       core reset fail the same way, and a register-port reset alone would
       open the configuration registers' gates.
     - serious
     - Each bank gate's enable is its load condition or exactly the reset
       term of its own next-state logic. Banks that keep their value through
       a reset get no reset term.
     - ``test=core_reset`` (a UCI word held through a core reset, a core
       reset in mid LLR frame with random ``llr_ready``, core resets during
       register reads), ``test=reg_reset`` (register-port reset alone in
       mid-traffic and during a read)
   * - G2
     - An enable registered a cycle early for cycle k needs the reset of
       cycle k in cycle k-1. With the registered reset of cycle r-1 the gate
       is open in the first cycle after reset, and a bank without its
       multiplexer takes unknown data; ORing the reset in late loses a load
       allowed only once reset has ended. An early-enable register behind a
       closed unit gate goes stale.
     - moderate
     - An early enable takes the next cycle's reset from the reset
       synchronizer one stage ahead of its output (one stage added), and its
       register runs on the clock ahead of the unit gate.
     - No early enable was needed in release 1.3: every gate's enable meets
       its setup at SS in the sign-off slack check, so the rule waits for a
       later change. Accesses to gated banks in the first cycle after each
       reset: ``test=core_reset`` and ``test=reg_reset`` (a register read
       and a descriptor in that cycle), and the four-state reset check.
       Open: no run accesses a gated memory in that cycle, because no bench
       run issues an access then and the bench is locked.
   * - G3
     - The chains are first stitched after placement, before a tree exists,
       so a lockup latch chosen from arrivals would be a guess (an estimator
       bank flop two gate levels deep followed by a ring-mux flop on the free
       clock).
     - moderate
     - Chains are ordered by clock gate, then location, and enter each branch
       once, with a latch at every change of gate branch or tree. The stitch
       along the built tree keeps the rule.
     - chain check and both flushes of the placed and the final netlist
       (``make scan-flush``), shift hold at FF in sign-off, latch and hold
       buffer counts in the run record

Release 1.4: the gated design in its own outline
------------------------------------------------

The new outline and the power closure of release 1.4 were reviewed against
the requirements and the whole plan before layout, over ordinary operation,
limits and mode changes, and the budgets. The review recomputed the outline
(631 rows, core 340.74 x 170.37 um, die 345.06 x 172.53 um, 59,533.2 um2,
52.06%), the north row of ten 256x128 macros (225.84 um of 340.74 um), the
south-east corner's clearance from it, the pin pitch on the west and east
edges and the standard-cell density outside the macros (32.9% against 34.2%
in release 1.2). It noted that the feed points of the grid fall from 32 to
24 on VSS on the smaller die, none east of x = 296 um over the LLR memories,
so the run record reports the drop of each rail and where it lies. It also
found that release 1.3's review had taken the whole macro figure for
clock-pin power and missed the 26.0 mW of fixed macro power that sign-off
adds for the static drop, which is why the 20 mW memory goal of release 1.3
could not be met.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The plan's band for RTL changes (29,730 to 30,310 um2 of instances)
       did not match the floorplan check, which passes 51.5% to 52.5% of the
       58,051.9 um2 core at 631 rows (29,897 to 30,477 um2). Gating another
       3,500 flops at the 0.113 um2 each saved in release 1.3 would give
       29,829 um2, inside the plan's band, and fail the check at 51.38%.
     - serious
     - The plan states the check's band and the 327 um2 left below the
       release 1.3 netlist. A bank-gate change is sized against it before it
       lands.
     - floorplan check in CI and in the record run
   * - H2
     - A memory goal of 12 mW on the views (release 1.3's fraction applied
       to release 1.2's 37.43 mW) leaves 3.75 mW over release 1.3's
       8.25 mW, so one ring bank back on the free clock (about 2.6 mW) would
       still pass it.
     - moderate
     - The goal is 8.5 mW on the macro figure less its fixed 26.0 mW.
     - goal ``macro_view_power_mw`` in every whole sign-off run
   * - H3
     - The activity table predicts clock-pin power only (6.03 mW in release
       1.3), while the views' 8.25 mW holds the macros' leakage (128.9 uW
       each, 2.06 mW for the sixteen in the sign-off's power report; the
       finding gave 1.55 mW, the figure for twelve) and their data pins, so a comparison is 27% apart on
       unchanged RTL, and a rarely used macro fails on its leakage alone.
     - moderate
     - The table adds each macro's leakage and data-pin terms from the views
       and is compared per macro type with the sign-off's macro figure less
       the fixed part.
     - ``make macro-power`` after a whole sign-off, run on release 1.3 and
       on the record run of release 1.4 (run record)

Release 1.5: spare cells, and the margins an ECO needs
------------------------------------------------------

The plan for release 1.5 was reviewed against the requirements and the
whole plan by one independent reading over ordinary operation, limits and
mode changes, and the budgets, with the run records of releases 1.2 and 1.4,
the integration notes and the landed tree, ECO and scan scripts. It checked
the plan's figures (49.996 mW with the input buses, 59.3 ps of clock slew,
the floorplan check's band, about 1.1 um2 a cluster and about 100 clusters
on a 20 um grid). It also found that release 1.4's run record read the
``reg_clk`` chain the wrong way round: on a ``reg_clk`` to ``clk`` path an
earlier ``reg_clk`` launches earlier and loses hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A power goal of 48.4 mW on the sign-off's figure with release 1.4's
       RTL had no lever that reaches it: all hold buffers draw 0.07 mW, the
       SLVT cells 0.03 mW, and the plan's own changes (a lower slew aim,
       balance delay, spare flops on the free clock) add clock power.
     - serious
     - The reserve is set from what a later change draws: at most 49.9 mW
       with the macro views' input buses and 48.8 mW on the sign-off's
       ``power_mw``. Spare flops draw no clock power (clock pin tied). The
       tree above and between the unit gates is the next lever, its buffers
       sized for the slew they must meet.
     - goal ``power_mw`` in every whole sign-off run, ``make macro-power``
       and ``make power-split`` after it (run record of release 1.5)
   * - J2
     - The plan moved ``reg_clk`` ahead of the ``clk`` tree's mean at FF to
       remove the hold buffers between the trees. Those buffers sit on
       ``reg_clk`` to ``clk`` paths, which an earlier ``reg_clk`` makes
       worse, and they come from the tree stage's hold repair on the
       platform's wire values (release 1.2: 119 of them on paths that keep
       57 to 65 ps of hold at sign-off).
     - serious
     - The tree stage's hold repair works to the extraction rules. The
       ``reg_clk`` chain ends no earlier than the ``clk`` tree's mean at FF.
       The hold buffer count is a measured target (at most 2,400) with each
       cause group counted.
     - ``make hold-causes`` and the hold of the paths between the trees at
       sign-off, in the run record of release 1.5
   * - J3
     - The 59.3 ps clock pin of release 1.4 hangs on a bank gate that the
       tree stage left unbuffered because its estimated edge met the 40 ps
       aim; a lower aim met by buffers behind bank gates makes their
       registers 26 to 42 ps late (release 1.3) and undoes the balance.
     - serious
     - The tree stage judges slew at TT on the extraction rules' parasitics.
       A driver that misses the aim is made stronger, and a bank gate at its
       strongest shares its load with a twin gate. No buffer goes behind a
       gate. Each bank gate's branch is then balanced against its launching
       flops at SS and FF by the gate's size and threshold.
     - clock slew at TT in the sign-off's clocks check and the branch means
       per corner in ``make clock-report``
   * - J4
     - The landed ECO script destroyed a net's wires only when its pin count
       changed, so a spare buffer put in series on a two-pin net left the old
       wire on the sink (a short and an open). Nets the router stops on with
       DRT-1231 were not handled, and legalization ran with the unchanged
       cells free to move, against ``[frozen]`` placement.
     - moderate
     - Nets are recorded by name with their pin sets, and every net whose
       set changes is destroyed and routed again. DRT-1231 nets are
       destroyed and routed again too, and listed. Unchanged cells are
       locked around legalization, and the stage stops if one moved.
     - the trial ECO's sign-off run (frozen, routing, lvs, drc, slack and
       the function checks), run record of release 1.5
   * - J5
     - After the scan swap every design flop is a scan flop, so a scan-flop
       spare outside the chains fails the floorplan check and the chain
       check; a plain-flop spare adds an unscanned state bit once used; a
       spare on a live clock is stitched into a chain and draws clock power.
     - moderate
     - Spare flops are the design's scan flop (SDFHx1) with the clock pin
       tied, named ``spare_``, and both chain checks exempt them by name and
       count them apart, while still failing a design flop left off a
       chain. An ECO that uses a spare flop wires its clock and scan input
       in the same edit and flushes the chains again (specification, Spare
       cells).
     - floorplan check and chain check with their fail cases
       (``make check-floorplan-fails``, ``make scan-flush-fails``), and
       ``make scan-flush`` on the placed and final netlists
