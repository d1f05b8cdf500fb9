Tag errors in the occasion monitors: the bench's missing check
==============================================================

A one-line fault in ``re_ingest.sv`` passed every test: with the assignment
of ``late_last`` removed, an occasion that a tag error ended never starts its
count in the occasion monitors, so ``MON_OCC_LAST`` and ``MON_OCC_WORST``
keep the figures of the occasion before. No run read ``MON_OCC_LAST`` after
a tag error; the verification document listed it as not checked. The RTL is
unchanged; the bench gained the check (``e940612``) and the verification
document describes it (``10cc916``).

The check
---------

The interface document starts the count of an occasion that a tag error
ended at the earlier of two cycles: the one in which the port takes the RE
that completes the occasion's count, and the one in which the error is
found, two to six cycles after the mismatching RE was taken. The case
generator flags the mismatching RE and the RE that completes the count, the
bench records the cycle each is taken, and the new script operation
``OP_CHECK_CUT`` reads ``MON_OCC_LAST`` after the occasion's UCI word. It
fails if a later word was offered before the read, and otherwise unless the
count started in that window. ``errors`` runs it after its three tag errors
and after two new ones: one at the occasion's last RE (1 PRB, 4 symbols),
where the count must start at that RE, and one two REs before the end of a
1-PRB, 6-symbol occasion with the rest of the occasion behind it, where the
RE that completes the count is taken in the cycle in which the error is
found. Only the ``errors`` case files change.

On the present RTL (``make sim TEST=errors``):

.. code-block:: text

   BENCH: MON_OCC_LAST 9844 after result 17: its count started 3 cycles after the mismatching RE was taken (the RE completing its count: -1)
   BENCH: MON_OCC_LAST 11001 after result 18: its count started 3 cycles after the mismatching RE was taken (the RE completing its count: 122)
   BENCH: MON_OCC_LAST 13397 after result 19: its count started 3 cycles after the mismatching RE was taken (the RE completing its count: -1)
   BENCH: MON_OCC_LAST 8120 after result 20: its count started 0 cycles after the mismatching RE was taken (the RE completing its count: 0)
   BENCH: MON_OCC_LAST 6627 after result 21: its count started 3 cycles after the mismatching RE was taken (the RE completing its count: 3)
   BENCH PASS

The same run on scratch copies of ``re_ingest.sv`` outside the repository,
with line 473 (``late_last <= tag_fault & !last_sent & !last_now;``)
changed:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line 473
     - ``errors``
   * - ``;`` (the fault as found)
     - ``MON_OCC_LAST 3879 after result 17, whose count should start 2 to 6
       cycles after its mismatching RE was taken``, and the same after
       results 18 and 19 (3879 is the latency of result 16)
   * - ``late_last <= tag_fault & !last_now;``
     - ``MON_OCC_LAST 8117 after result 20, whose count should start 0 to 0
       cycles after its mismatching RE was taken``
   * - ``late_last <= tag_fault & !last_sent;``
     - ``MON_OCC_LAST 6626 after result 21, whose count should start 2 to 3
       cycles after its mismatching RE was taken``
   * - ``late_last <= tag_fault;``
     - both of the two above

With the five reads moved behind the run's last result, in a generated case
that was not committed, each read failed with ``another UCI word was offered
before MON_OCC_LAST was read``.

Runs
----

``signoff run signoff/pucch_rx.toml --only lock,design,bench,coverage,mutants``
on the working tree before the commit passed all five checks, with coverage
98.65 % of lines and 96.51 % of branches and 26 of 30 mutants caught (18 of
20 in control logic), the same six survivors as in release 1.7.

``make signoff RECORD=1`` in a fresh clone of ``10cc916`` with an empty build
folder and a bare environment rebuilt every stage, passed every own check
(the final netlist proved equal), and the whole sign-off gave SIGNOFF PASS
in about 45 minutes, 31 of them the sign-off:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 65 s
   PASS  design       14 of 14 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  slack        45 of 45 items passed, 639 s
   PASS  equiv        6 of 6 items passed, 719 s
   PASS  gatesim      24 of 24 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  power        4 of 4 items passed, 1251 s
   PASS  clocks       13 of 13 items passed, 1626 s
   PASS  routing      5 of 5 items passed, 1699 s
   PASS  goals        13 of 13 items passed, 0 s
   figures: bench_occasion_interval_cycles=15974 bench_occasion_latency_cycles=18410
     bench_return_latency_cycles=11 synth_cells=95054 ... power_mw=48.779
     setup_slack_ns=0.032959 hold_slack_ns=0.012297 ...
   SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The design and the flow are release 1.7's, and so is the layout: the run
wrote a ``runs/signoff.csv`` equal to release 1.7's, and its picture by
unit (``make unit-picture``) is byte for byte ``runs/units.png``. Every
figure of the README's table stands as release 1.7's record run gave it.

The run with the release bars, ``signoff run signoff/pucch_rx.toml
--release``, in the same clone at ``10cc916`` took 34 minutes:

.. code-block:: text

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed or was not checked
------------------------------

* The bench checks the found error's cycle against the interface document's
  window of two to six cycles, not to the cycle; in the four cases where
  the found error decides, the count starts three cycles after the
  mismatching RE. A fault that moved it within the window would pass.
* The window holds, by the interface document, when the ingest has no
  backlog; the run's tag errors come with REs at full rate and the check
  uses the same window.
* ``MON_OCC_WORST`` is not compared after a tag error: ``errors`` reads the
  monitors at its end without comparing them with the ports, and no other
  run has a tag error. The same fault also leaves ``MON_OCC_WORST`` without
  the tag errors' counts (13,397 cycles for result 19 against 7,179 for the
  worst measured occasion in ``errors``); the new check sees it through
  ``MON_OCC_LAST`` only.
