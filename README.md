# Isar-PUCCH

Isar-PUCCH is the PUCCH format 3 receiver of one 100 MHz NR carrier with four
receive antennas, built as one flat block, `pucch_rx`, in ASAP7 at 983.04 MHz.
It decodes every occasion twice. Pass 1 works from the DMRS covariance with
MMSE-IRC weights, and the residual pass subtracts the rebuilt pass-1 decisions
from the received data to give a second covariance, with which pass 2 combines
and decodes again. Reed-Muller payloads of 3 to 11 bits are decoded in the
block, and polar payloads leave as LLRs for the chip's shared polar decoder.

![final layout, cells coloured by unit](runs/units.png)

The picture shows the routed layout of release 1.7 with the chip's grid left
out: the north row of ring, channel-estimate and weight memories, the
register files and LLR memories in the south-east, the cells coloured by
unit, the 174 spare-cell clusters as white squares, and the RE read bus
(black) and return bus (magenta) on top (`make unit-picture`; full size in
`runs/units_large.png`).

**Release 1.0 is commit `515e645`** (RTL of `040b335`), described in
`doc/release.rst`. `make signoff RELEASE=1` in a fresh clone of that commit
rebuilt every stage, passed every own check, and the whole sign-off with the
release bars gave **SIGNOFF PASS** (29 checks, `runs/07_release.rst`).

**Release 1.1 is commit `8a2ad4d`**, the same RTL with the layout reworked
for hold (`runs/08_release_1_1.rst`): scan chains stitched along the clock
tree, the `reg_clk` tree delayed to the `clk` tree's arrival for scan shift,
and hold closed with a 10 ps reserve at FF in both modes. The hold buffers
fell from 5,270 to 2,387. Its record run and its run with the release bars
gave **SIGNOFF PASS** (28 and 29 checks). It left the SLVT share (9.1%
against 1.0's 5.5%) and 37 to 85 ps between the two trees open.

**Release 1.2 is commit `0d82af1`**, the same RTL, which closes both
(`runs/09_release_1_2.rst`): SLVT cells whose paths keep 30 ps of setup go
back to LVT after the global-route repair (SLVT share 1.7%), the `reg_clk`
chain is fitted to arrivals from the extraction rules (the trees meet within
7 ps at FF and 10 ps at SS), and an ECO pads the hold ends that extraction
reads under the reserve. `make signoff RECORD=1` in a fresh clone of that
commit rebuilt every stage, passed every own check, and the whole sign-off
gave **SIGNOFF PASS** (28 checks, with the release's hold and setup goals).
The separate run with the release bars in the same clone gave **SIGNOFF
PASS** too (29 checks, the record check among them).

**Release 1.3 is commit `b7dbd4c`**, which changes the RTL for power and
keeps its function and cycle behaviour (`runs/10_release_1_3.rst`): every
macro clock pin has its own clock gate, enabled by its access, and 212 bank
gates clock 13,525 of the 18,644 flops only when their bank loads.
`make signoff RECORD=1` in a fresh clone of that commit rebuilt every stage
and passed every own check; the whole sign-off passed 27 checks and gave
**SIGNOFF FAIL** on two of the release's goals, power at most 50 mW
(50.36) and memories at most 20 mW (34.25). Both figures hold 26.0 mW of
fixed macro power that the locked limits give for the static drop; the
workload's own power fell from 63.87 to 24.36 mW. **Release 1.3 is not
signed off**: those two goals and the floorplan's utilization stand in
`signoff/pending`. Release 1.2 stays the last signed-off release.

**Release 1.4 is commit `9a1deb8`**, release 1.3's design in its own
outline (`runs/11_release_1_4.rst`): die 345.06 x 172.53 um sized by the
freeze rule from the clock-gated netlist (52.34% at the floorplan), and 38
more bank gates (250, clocking 16,254 of 18,644 flops) on the registers
that release 1.3's power report named. `make signoff RECORD=1` in a fresh
clone of that commit rebuilt every stage, passed every own check, and the
whole sign-off gave **SIGNOFF PASS** (28 checks, with every goal of the
release: power 48.89 mW at most 50, memories by their views 8.27 mW at most
8.5). No run with the release bars was made: one `tool:` row stays in
`signoff/pending`, because the sign-off's power leaves out the internal
power that the macro views give on their input buses (1.10 mW), and the own
stand-in, `make macro-power`, holds the power with them to 49.996 mW. The
locked limits now hold release 1.4's outline; releases 1.0 to 1.2 were
signed off against the outline of 353.70 x 176.85 um, which release 1.3
keeps, each buildable from its own commit.

**Release 1.5 is commit `78a2b3f`**, release 1.4's RTL and outline with
spare cells, a metal-only ECO stage and the margins an ECO needs
(`runs/12_release_1_5.rst`): 172 spare clusters of ten gates, a scan
flop and two ties (2,236 cells, 2.35% of the synthesized cells, every
standard cell within 17.15 um of one); `make eco-metal`, tried once with a
spare buffer in series, whose sign-off passed 27 checks, frozen, routing,
lvs, drc, slack and the function checks among them; clock slew 43.5 ps at
TT (59.3); 1,986 hold buffers (2,536); power 48.60 mW (48.89) and 49.70 mW
with the macro views' input buses, under the new 48.8 and 49.9 mW bounds.
`make signoff RECORD=1` in a fresh clone of that commit rebuilt every stage
and the whole sign-off gave **SIGNOFF PASS** (28 checks, every goal of the
release met). One own check failed in that run, the final netlist's
equivalence, which the checker left undecided on the registers behind the
two twin clock gates; later commits fold the twins into their gates for
that check (`75c6b46`), after which it passes on the same netlist, and
change documents. The branch-balance target (each bank gate's branch
within 2 ps of its launching flops) was missed after three attempts and
stays in `signoff/pending` with the tool row. The run with the release bars
in the same clone (at `46b5a65`, the same layout) gave **SIGNOFF PASS** too
(29 checks, the record check among them); the sign-off does not count the
two rows of `signoff/pending` as open items, so they stay the project's
own.

**Release 1.6 is commit `3188a47`**, release 1.5's outline, floorplan and
flow with five RTL defects mended (`runs/13_release_1_6.rst`): an occasion
copies the base sequence of its size at acceptance, so a register-port reset
no longer changes it in flight; the core reset, which asserts between clock
edges, reaches only flops that it clears, and logic that outlives it (the
east ports, the register bridge's core side, the decoder's clock gate)
takes it through two flops on `clk`; `re_ready` comes from its flop alone; a
UCI word first offered as the reset asserts is counted in `RESULTS` and
`MON_OCC_LAST`; and a rejected descriptor at the ingest head no longer stops
the admission clock. Each mend has a test that fails on release 1.5's RTL:
four in the bench (`reg_reset`, `core_reset`, `queued`) and
`make check-reset-data`, a check of the elaborated RTL for storage that
takes the core reset as data. The PHI copy needs 240 flops, more than spare
cells can give, so the mends went into a new layout run, not an ECO.
`make eco-metal`, `make eco-trial` and `signoff/pucch_rx_eco.toml` ran on
release 1.5's layout (`78a2b3f`) and again at `3a4dee7` on release 1.6's,
where the trial's sign-off passed 27 checks; they are part of neither
`make signoff` nor CI. `make signoff RECORD=1` in a fresh clone of `3188a47` rebuilt every
stage, passed every own check, and the whole sign-off gave **SIGNOFF PASS**
(28 checks, every goal of the release met), with the bench's interval,
latency and return figures and the reference latencies unchanged. The run
with the release bars in the same clone (at `95d99f2`, the same layout) gave
**SIGNOFF PASS** too (29 checks, the record check among them).

**Release 1.7 is commit `3bbd2e9`**, release 1.6's outline, floorplan and
flow with two RTL defects of release 1.6 mended and a third of the same
cause (`runs/14_release_1_7.rst`). In capture mode, where a reset may be
high at a single `clk` edge, the decoder's clock gate now opens for the core
reset itself, so the reset reaches an idle decoder. `MON_OCC_LAST` measures
every UCI word that leaves, also one first offered after the reset's first
edge, because the monitor's counters take the reset with the UCI stage. And
a word held in the UCI stage from before a one-edge reset no longer retires
a cost from the sequencer's fresh admission. Each mend has a test at the end
of the bench run `core_reset` that fails on release 1.6's RTL, and
`make check-reset-data` now also requires every clock gate in front of a
flop that a reset clears to be open while that reset is high (it lists 39
elements behind the decoder's gate on release 1.6's RTL). The monitors'
mend changes the reset of 68 flops, beyond the few gates the metal-only
stage was built for, so the mends went into a new layout run.
`make signoff RECORD=1` in a fresh clone of `3bbd2e9` rebuilt every stage,
passed every own check, and the whole sign-off gave **SIGNOFF PASS** (28
checks, every goal of the release met), with the bench's interval, latency
and return figures and the reference latencies unchanged. The run
with the release bars in the same clone (at `3910e72`, the same layout)
gave **SIGNOFF PASS** too (29 checks, the record check among them). The new
layout keeps every goal but with less margin than release 1.6's on setup
(+33.0 against +44.0 ps at SS, goal +30) and power (48.78 against 48.54 mW,
goal 48.8), and has 2,367 hold buffers (2,293; limit 2,400).

After the release, `e940612` adds a check to the bench and changes no RTL
(`runs/15_tag_error_checks.rst`): the run `errors` reads `MON_OCC_LAST`
after each of five tag errors and requires its count to start where the
interface document puts it, at the earlier of the cycle the error is found
and the cycle the port takes the RE that completes the occasion's count.
It fails on a copy of the RTL in which the ingest never starts that count.
`make signoff RECORD=1` in a fresh clone of `10cc916` rebuilt release 1.7's
layout with every figure unchanged and gave **SIGNOFF PASS** (28 checks), and
its run with the release bars in the same clone gave **SIGNOFF PASS** (29
checks).

## Targets and results

Figures come from the build of `make signoff RECORD=1` in a fresh clone
of commit `3bbd2e9` (release 1.7) and its whole sign-off run
(`runs/14_release_1_7.rst`), unless a row names another source; the record
run of `10cc916` (`runs/15_tag_error_checks.rst`) gave the same figures and
the same layout; release
1.6's figure follows in parentheses where it changed. Release 1.0's to
1.6's figures are in `runs/07_release.rst` to `runs/13_release_1_6.rst`.

| target | specification | measured | from |
|---|---|---|---|
| clock | 983.04 MHz (1.01725 ns) | met at 1.01725 ns in every mode and corner | sign-off slack check |
| setup slack, `func`, SS / TT / FF | at least 0 with 5% OCV and 30 ps uncertainty; release goal at SS at least +0.030 ns | +0.033 / +0.168 / +0.242 ns (+0.044 / +0.181 / +0.248) | sign-off slack check and goals |
| hold slack, `func`, SS / TT / FF | at least 0 with 8 ps uncertainty; release goal at FF at least +0.010 ns | +0.038 / +0.022 / +0.012 ns (+0.035 / +0.022 / +0.012) | sign-off slack check and goals |
| hold slack, `shift`, FF | release goal at least +0.010 ns | +0.012 ns (+0.012) | sign-off slack check and goals |
| setup slack, `shift`, SS | at least 0 | +4.588 ns (+4.553) | sign-off slack check |
| power on the sustained workload, TT | release goal at most 50 mW, and from release 1.5 at most 48.8 mW (a reserve for a later change) | 48.78 mW (48.54): 26.0 mW fixed macro power of the locked limits, 22.78 from the views and the activity; 49.88 mW with the macro views' input buses, which the sign-off leaves out, against 49.9 | sign-off power check and goals; `make macro-power`; `signoff/pending` (tool row) |
| memory power by the views | release goal at most 8.5 mW on the macro figure less its fixed 26.0 mW | 8.24 mW (8.25) | sign-off goals; `make macro-power` |
| registers and clock tree | release goal at least 10% below 19.49 mW (17.54) | 8.79 mW (8.57) | sign-off power check and goals |
| synthesized cells | release goal at least 4,000 below 108,707 | 95,054 (94,810) | sign-off figures and goals |
| spare cells | at least 1% of the synthesized cells, every standard cell within 20 um of a cluster | 174 clusters, 2,262 cells (2.38% of 95,070 instances), 253.7 um2; farthest cell 17.23 um from `spare_11` (175, 2,275, 17.16 um) | `make check-spares` |
| metal-only ECO | trial's sign-off passes frozen, routing, lvs, drc, slack and the function checks | on release 1.7's layout (at `eb3cb27`, the same layout): `spare_29_bufx4_9` in series, 3 nets rerouted, none without access, worst slack unchanged; 27 checks passed, frozen with 0 changes (on release 1.6's layout at `3a4dee7` and release 1.5's at `78a2b3f`: 27 checks passed, frozen with 0 changes) | `make eco-trial`, `signoff/pucch_rx_eco.toml` |
| hold buffers | release goal at most 2,400 | 2,367 (2,293): memory pins 59, input ports 957, other 1,176, between the trees in shift 156 (which keep 17.6 ps of hold at least, 59.1 ps at the median), reset paths 13, scan stitch 6 | `make hold-causes` |
| cells | about 110,000 at the chosen `LANES` (first estimate 50,000) | 94,682 counted by the size check, 14% under the plan, because the bank gates removed the hold multiplexers; 95,054 synthesized at `LANES` = 1; 107,761 placed with the spares | sign-off size check, `make unit-cells` |
| outline | rectangle, west-east span twice north-south, 52% starting utilization; die area goal 59,533 to 59,534 um2 | die 345.06 x 172.53 um (59,533.2 um2); 52.43% from the synthesized netlist; 57.4% final | sign-off goals and placement checks, floorplan check |
| static IR drop | at most 3% per rail | 1.32% worst rail (1.34%) | sign-off ir check |
| SLVT share | at most 25% of cells; release goal at most 5.5% | 2.3% (3.2%) | `make layout-figures` |
| routing layers | signals on M1 to M7 | M2 to M7, M8 and M9 grid only | sign-off routing check |
| DRC, LVS, routing | no error beyond a stock block's | DRC 0 in the deck's windows; 0 opens, 0 shorts, 0 router violations | sign-off drc, lvs and routing checks |
| clock tree | slew at most 60 ps, port skew in budget; release goal at TT at most 54 ps | 46.4 ps at TT (44.0), at `u_seq.u_est_former.job[6]`; `clk` port skew within budget at every corner; shift port skew 33 ps at SS (28) | sign-off clocks check |
| bank-gate branches | release 1.5 target: each within 2 ps of its launching flops at SS and FF | missed: 120 of 248 at SS and 154 at FF, mean +1.1 / +0.6 ps, worst 39.7 ps (102 and 112, worst 52.3) | `make clock-report`; `signoff/pending` |
| clock gates | every test enable on `scan_en` | 279: 9 unit, 20 memory and 250 bank gates; the tree stage split no gate for slew | specification, clocking |
| scan | eight chains | 2,359 or 2,360 flops each, 259 lockup latches, one at every change of gate branch or tree; spare flops outside the chains; every chain flushed in the placed and the final netlist | `make scan-flush` |
| reset | the core reset reaches only flops that it clears; logic that outlives it sees it on a timed path; every gate in front of a flop that a reset clears is open while that reset is high | `core_rst_late` through two flops on `clk`; 540 registers and 34 gates in the core reset's cone, one exemption (the flop that samples it); the register-port reset's 29 and 13 registers in its two domains | `make check-reset-data` |
| interval between results, back-to-back full-size occasions | at most 16,128 cycles | 15,974 worst pair (Reed-Muller 15,952, with hopping 14,996, polar 15,436) | bench `test=workload` |
| last RE to result, every occasion | at most 20,000 cycles | 18,410 in `test=workload`, 18,413 worst in any run | bench, checked on every occasion |
| rebuilt symbol to covariance accumulator | at most 12 cycles | 11 | `MON_RETURN`, RTL assertion |
| line and branch coverage | at least 90% | 98.65% and 96.51% | sign-off coverage check |
| mutants caught, all / control | at least 85% / 70% | 26 of 30 / 18 of 20, the same six survivors | sign-off mutation check |
| timing views against flat timing | within a few ps | SS setup within 1.5 ps, FF hold within 0.3 ps of the flat timing in every port group (1.0 and 0.6) | `make check-views` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; `pucch_pkg.sv` holds the sizes and formats |
| `model/` | the bit-exact reference model, the transmitter and channel, and the case generators |
| `tb/` | the top-level testbench, unit benches (`tb/unit/`) and macro and cell models for simulation |
| `tests/cases/` | generated test cases (by `model/gen_cases.py` and the `model/gen_unit_*.py` scripts) |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, ECO, fill and GDS scripts, and the own layout checks |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | the sign-off configuration, the specification's limits and, while an item is open, the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It regenerates the test cases and checks that they equal the committed ones,
runs the four-state reset check and the check that a reset reaches only
flops that it clears, with every clock gate in front of them open while it
is high, and shows each failing on bad inputs, runs
the installed `signoff` command on the lock, the design description, every
bench run, coverage and mutants, synthesizes and places the design, checks the
placed floorplan against the plan, proves the placed netlist equal to the RTL,
flushes every scan chain, and runs the early sign-off on the placed DEF.

    make signoff RECORD=1

rebuilds every stage from the committed files to the GDS, runs the own
checks (cases, lint, four-state reset check, reset-as-data check, floorplan, equivalence of the
placed and the final netlist, scan flush of the placed and the final
netlist, bump feed points, cell and Vt figures, clock report, hold buffers
by cause, hand-off views, bus plan, pin order, picture by unit, views
check, spare cells, activity table of the workload), each also run on a bad input where it must fail, and then the
whole `signoff run signoff/pucch_rx.toml`. `RECORD=1` renews
`runs/signoff.csv`, and `RELEASE=1` applies the release bars, under which
nothing may be open (the sign-off command takes the two switches only in
separate runs). An own check that fails does not stop the sign-off run, but
`make` fails at the end. A stage is redone when
the content of its inputs changes. The build with the own checks and the
sign-off run took about 60 minutes on 15 cores in release 1.7's record run
(31 of them the sign-off); layout runs are pinned at four threads, at which
they repeat exactly.

Other targets: `make sim TEST=sizes` (one bench run), `make bench` (all runs),
`make synth`, `make place`, `make gds`, `make picture`, `make routed-picture`,
`make check-floorplan`, `make equivalence`, `make scan-flush`,
`make layout-figures`, `make clock-report`, `make unit-cells`,
`make unit-picture`, `make bus-plan`, `make pin-order`, `make check-views`,
`make hold-causes`, `make equivalence-final`, `make activity`,
`make check-spares`, `make check-reset-data`, `make eco-metal
ECO_CHANGE=file` (the metal-only ECO stage), `make eco-trial` and
`make eco-scan-flush` (run at `78a2b3f`, `3a4dee7` and `eb3cb27` on the
layouts of releases 1.5, 1.6 and 1.7),
`make handoff` (the hand-off views, see the integration notes), and after
a whole sign-off `make macro-power`, `make power-split` and `make ir-worst`.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD for
pictures and the flat timing of the views check, OpenSTA to time through the
timing models, Yosys with its built-in SystemVerilog reader for the
reset-as-data check, KLayout for the GDS merge and the picture by unit, Python 3
with numpy for the case generator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow` when unset).

## Closed and open

Figures here are from the record run of release 1.7 (commit `3bbd2e9`),
which the record run of `10cc916`, with the bench's tag-error check, repeated.

Closed: the specification, interface, integration notes and design review;
the bit-exact model; release 1.7's RTL with the mends of release 1.6's
single-edge reset and monitor defects, each with a test that fails on
release 1.6's RTL; the bench's check of `MON_OCC_LAST` after tag errors,
seen failing on copies of the RTL with the ingest's start of that count
removed or either of its two guards removed; all twelve bench runs passing with the same interval,
latency and return figures; coverage; the mutation check (26 of 30 and 18 of
20); the outline (52.43% at the floorplan); synthesis, scan, clock trees,
routing, fill and GDS at 983.04 MHz; the spare cells (174 clusters, 2.38%,
every cell within 17.23 um); clock slew 46.4 ps at TT; 2,367 hold buffers
under the 2,400 limit; every goal of the release (power 48.78 mW against
48.8, memories by their views 8.24 mW, registers and clock tree 8.79 mW,
95,054 synthesized cells, hold +12.3 ps at FF in both modes, setup +33.0 ps
at SS); and the own
checks: floorplan, equivalence of the placed and of the final netlist, scan
flush of the placed and the final netlist, the reset-as-data check, spare
cells, bump feed points, SLVT share, outline, the four-state reset check,
hold buffers by cause, activity table, bus plan, pin order, twin folding, the
picture by unit and the views check, each seen to fail on a bad input; after
a whole sign-off also `make macro-power` (49.88 mW with the input buses, at
most 49.9). Release 1.7's record run and its run with the release bars gave
SIGNOFF PASS, as did the record run of `10cc916` and its run with the
release bars,
release 1.6's record run and its run with the release bars, release 1.5's
record run and its run with the release bars, release 1.4's record run and
releases 1.0 to 1.2 (with the release bars); release 1.3 was not signed off.

The metal-only ECO stage (`make eco-metal`, `make eco-trial`,
`make eco-scan-flush`, `signoff/pucch_rx_eco.toml`) is outside `make
signoff` and CI. It was tried on release 1.5's layout at `78a2b3f` and on
release 1.6's at `3a4dee7`, where the trial's sign-off passed 27 checks and
every chain of the ECO's netlist flushed, and on release 1.7's at
`eb3cb27`, where the trial's sign-off passed 27 checks and every chain
flushed.

Open, in `signoff/pending`:

* `power_macro_input_buses` (tool): the sign-off's power check charges no
  internal power on the macros' input buses, which the views define
  (1.103 mW on the workload; tried again in release 1.7, with the same
  result). `make macro-power` stands in: it compares the activity table
  with the sign-off per macro type without the buses and holds the
  sign-off's power plus the buses to the 50 mW goal less a reserve of
  0.1 mW (49.88 mW).
* `clock_branch_balance`: release 1.5's target of every bank gate's branch
  within 2 ps of its launching flops at SS and FF, missed after three ways
  were tried; in release 1.7, 120 of 248 at SS and 154 at FF (worst
  39.7 ps), with setup and hold goals met.

Weaknesses that stay listed:

* Release 1.7's layout, from a netlist with 244 more synthesized cells, keeps every
  goal with less margin than release 1.6's: setup +33.0 ps at SS (+44.0,
  goal +30), power 48.78 mW (48.54, goal 48.8) and 49.88 mW with the input
  buses (49.65, bound 49.9), clock power 4.06 mW (3.83) with a clock slew of
  46.4 ps at TT (44.0), and 2,367 hold buffers (2,293, limit 2,400). The
  same flow gave a new placement and clock tree; the cause of each change
  was not isolated. The ECO reserve of 0.1 mW is down to 0.02 mW on the
  sign-off's power and on the power with the buses.
* The 156 hold buffers between the two trees keep 59.1 ps of hold at the
  median at sign-off, so most of them pad paths that needed none.
* After a tag error the bench checks where the count of `MON_OCC_LAST`
  starts only within the interface document's window of two to six cycles
  after the mismatching RE (the RTL takes three), and no run compares
  `MON_OCC_WORST` after a tag error.
* Six mutants survive; the verification document gives each reason. The
  one new survivor (the LLR port's `!flushing` term) cannot be reached by
  any stimulus by an argument from the RTL, not a proof. The radix-3
  write-tap mutant is caught by the register-file wrapper's assertion in
  simulation, but not in the sign-off's mutants, which are built without
  assertions.
* The reset-as-data check works on the elaborated RTL with three-valued
  constants, so it can list a false alarm where logic reconverges, and it
  does not see registers that elaboration removes. Its clock rule follows
  the clock path through clock gates and buffers only, and judges a gate's
  enable under the reset and what the reset's own gates imply, not the
  state of the registers before it; the east ports' claim
  that nothing is pushed while `rst_late` drops it rests on an RTL
  assertion in the bench runs.
* No bench run accesses a gated memory in the first cycle after a reset
  (design review G2).
* DRC is judged by the kit's deck on the windows that the sign-off draws,
  and memory timing and power rest on typical-only views, so those figures
  are estimates; the memory saving is an upper bound of a real macro's.
* The other items in `doc/release.rst`.
