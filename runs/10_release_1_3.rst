Release 1.3: clock gating of the memories and of the register banks
===================================================================

Release 1.2 (0d82af1) drew 89.87 mW at TT on the sustained workload, and
63.43 mW of it went into the memories. The macro views charge 1.345 pJ on
each edge of a macro clock pin whether or not the macro is accessed, and
every macro was clocked whenever its unit was: the ring's eight banks on the
free clock, the rest behind unit gates that are open 16% to 65% of the
cycles. The registers (13.25 mW) and the clock tree (6.24 mW) came next,
most of it on flops that held their value through a multiplexer. Release
1.3 changes the RTL for that reason and keeps its function and cycle
behaviour: the locked bench passes with every figure as before (interval
15,974, latency 18,410, return 11).

Changes
-------

**Memory gates.** Each of the 20 macro clock pins has its own clock gate in
its wrapper, enabled by that pin's access, with ``scan_en`` as test enable
(3f01919). The read data of a macro then holds between accesses, which hides
a late use from the models, so each consumer asserts that it takes read
data only in the cycle after a read.

**Bank gates.** Inside the units, 212 gates clock 13,525 of the 18,644
flops, each enabled by its bank's load condition or by exactly the reset
term of that bank's own next-state logic (design review G1). The banks were
chosen from the activity of the workload run. Several banks that were only
read under a valid flag now load only under it. Synthesis gives 93,193
cells against 108,723 for the same measure on release 1.2.

**Activity table.** ``make activity`` (flow/activity.py) reads the
workload's dump and gives each macro pin's and each bank's load share and
predicted clock power before and after gating, from the views' energies.
For this RTL it predicts 35.05 mW before and 6.03 mW after for the memory
clock pins, and 8.22 and 0.87 mW for the register banks. It runs in ``make
signoff`` and fails on a dump without a gated clock, on an empty dump and
on an unparsed line.

**Scan.** Both stitches follow each flop's whole gate path: a branch's own
flops first, then each gate below it with its subtree, so that a chain
enters each branch once, with a lockup latch at every change of branch or
tree (design review G3). The chain check now fails a chain that enters a
subtree twice. Release 1.2's stitch order gives 16 such faults on this RTL.

**Clock tree.** The memory gates are placed beside their macros' clock
pins before placement. The tree stage keeps those pins on the tree, and
adds a buffer behind a small gate only where its edge is over the tree's
slew aim. Each memory gate is then set to ICGx8DC and drives its macro's
pin itself, without the buffer the tree builder put behind it.

**Register-file check.** The model of ``fakeregfile_128x64`` checks that no
write repeats the previous cycle's address and data, on its write clock.
With that clock gated the model never sees an idle edge and the check never
starts, which let the mutant with the radix-3 write tap held valid survive.
The wrapper now asserts on the unit clock that no two writes in a row go to
one address (b7dbd4c).

**Combiner.** ``weight_limit`` is declared before its first use (b50c069).

Runs
----

Each run below started from the same synthesized netlist of the merged RTL
(93,193 cells) and ran at four threads. The first used release 1.2's layout
scripts unchanged.

=====================================  ==========  ==========  =============  ============
run                                    stage       setup (ps)  hold (ps)      hold buffers
=====================================  ==========  ==========  =============  ============
1.2 scripts on the gated RTL           global       +22.6       +10.1          6,591 [1]_
gate-subtree scan, memory gates on     final        +43.1 SS    +10.8 FF       3,067
the tree (2625784)
memory gate drives its pin, gate       global       +21.2       +10.7          3,418
left at ICGx1 (trial)
memory gate at ICGx8DC drives its      global       +30.5       +11.3          2,351
pin (1f18d3e)
the same, final                        final        +43.6 SS    +10.9 FF       2,399
record run, fresh clone of b7dbd4c     final        +43.6 SS    +10.9 FF       2,399
=====================================  ==========  ==========  =============  ============

.. [1] counted in a scratch copy on the RTL of 3a58663 (the same netlist);
   1,279 of the 3,067 of the next run, and 5,040 of these, sit on memory
   pins.

Global-route figures are the layout tool's estimates, final ones the
sign-off's extracted timing (``--only slack,clocks`` for the two layouts,
the whole run for the record). With release 1.2's scripts the tree builder
clocked an empty memory gate early and the buffer behind each small bank
gate made its branch 26 to 42 ps late. Once the memory pins stayed on the
tree, the macros came one buffer after their registers, which the macros'
50 ps of input hold turned into 1,279 hold buffers. Driving the pin from the
gate itself needs a strong gate: left at ICGx1 the pin's edge was 290 ps and
the tree stage put a buffer back.

Hold buffers by cause (``make hold-causes``, final layout):

===========================  ============  =============  ==============
cause                        release 1.2   2625784        release 1.3
===========================  ============  =============  ==============
memory pins                  870           1,279          626
input ports                  825           959            976
other                        363           720            686
tree-to-tree skew in shift   119           94             96
reset paths                  10            10             9
scan stitch                  0             5              6
total                        2,187         3,067          2,399
===========================  ============  =============  ==============

The "other" buffers sit mostly between units (``u_est`` to ``u_wgt`` 223,
``u_wgt`` to ``u_comb`` 135 in the layout of 2625784) on paths whose
multiplexer the bank gates removed, so that a flop's output reaches the
next flop with almost no delay.

Record run
----------

``make signoff RECORD=1`` in a fresh clone of b7dbd4c with an empty build
folder and a bare environment built every stage and passed every own check,
then ran the whole sign-off (98 minutes in all):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2008 s
   PASS  clocks       13 of 13 items passed, 3198 s
   PASS  power        4 of 4 items passed, 2595 s
   PASS  ir           2 of 2 items passed, 3133 s
   FAIL  goals        10 of 12 items passed, 0 s
           fail power_mw: 50.358 (at most 50)
           fail macro_power_mw: 34.255 (at most 20)
   SIGNOFF FAIL pucch_rx (not signed off): 27 passed; failed: goals

The sign-off's power adds the fixed macro power of the locked limits
(2.0 mW per 256x128 macro, 1.0 mW per other macro, 26.0 mW in all, given
there for the static drop) to what the macro views give. Release 1.2's
63.43 mW of memory power held the same 26.0 mW, so its views gave 37.43 mW,
and the release's targets of 50 mW in all and 20 mW for the memories were
set as if the whole figure were workload power. No gating reaches 20 mW
while 26.0 mW of it is fixed. Both goals stand in ``signoff/pending``, and
the goals are unchanged.

==============================  ==============  ==============
figure                          release 1.2     release 1.3
==============================  ==============  ==============
power at TT, sign-off figure    89.87 mW        50.36 mW
of it from views and activity   63.87 mW        24.36 mW
memories, sign-off figure       63.43 mW        34.25 mW
memories from their views       37.43 mW        8.25 mW
registers                       13.25 mW        5.79 mW
clock tree                      6.24 mW         4.11 mW
combinational                   6.95 mW         6.20 mW
leakage                         2.13 mW         2.16 mW
synthesized cells               108,707         93,177
placed cells                    117,844         103,249
cell area                       17,369 um2      16,146 um2
setup at SS                     +44.9 ps        +43.6 ps
hold at FF, func / shift        +12.6 / +13.1   +10.9 / +10.9
hold buffers                    2,187           2,399
lockup latches                  14              222
SLVT share                      1.7%            3.7%
static drop VDD / VSS           1.87 / 1.63%    1.18 / 1.02%
shift port skew at SS           20 ps           22 ps
wire length                     852,483 um      793,880 um
line / branch coverage          98.64 / 96.70   98.63 / 96.40
mutants all / control           29/30, 20/20    27/30, 18/20
==============================  ==============  ==============

The activity table predicted 6.03 mW on the memory clock pins after gating
(35.05 mW before), against the 8.25 mW the views give in the sign-off; the
rest is the macros' leakage (1.55 mW) and data pins. Registers and clock
tree are 9.90 mW against 19.49, 49% lower.

What stays open or was not checked
----------------------------------

* The goals ``power_mw`` and ``macro_power_mw`` fail on the fixed macro
  power, as above, and the floorplan's utilization is 49.52% of the frozen
  core against the planned 52% (the locked die-area goal keeps the outline
  of the frozen RTL). All three stand in ``signoff/pending``; release 1.3 is
  not signed off, and no run with the release bars was made.
* The size check counts 92,708 cells, buffers and ties aside, 16% under
  the planned 110,000.
* Five mutants survive; the verification document gives each reason. The
  radix-3 write-tap mutant is caught by the register-file wrapper's
  assertion in simulation, but the sign-off builds its mutants without
  assertions.
* No run accesses a gated memory in the first cycle after a reset, and no
  early enable exists (design review G2).
* The power figures rest on typical-only memory views, which charge an idle
  clock edge like an access.
* The DRC deck ran on 130 of the die's 648 windows, and its 92,538 markers
  lie in the 16 rules that stock blocks break too, which it does not judge
  (91,177 in release 1.2).
