# Isar-PUCCH

Isar-PUCCH is the PUCCH format 3 receiver of one 100 MHz NR carrier with four
receive antennas, built as one flat block, `pucch_rx`, in ASAP7 at 983.04 MHz.
It decodes every occasion twice. Pass 1 works from the DMRS covariance with
MMSE-IRC weights, and the residual pass subtracts the rebuilt pass-1 decisions
from the received data to give a second covariance, with which pass 2 combines
and decodes again. Reed-Muller payloads of 3 to 11 bits are decoded in the
block, and polar payloads leave as LLRs for the chip's shared polar decoder.

![final layout, cells coloured by unit](runs/units.png)

The picture shows the routed layout of release 1.3 with the chip's grid left
out: the north row of ring, channel-estimate and weight memories, the
register files and LLR memories in the south-east, the cells coloured by
unit, and the RE read bus (black) and return bus (magenta) on top
(`make unit-picture`; full size in `runs/units_large.png`).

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

## Targets and results

Figures come from the build of `make signoff RECORD=1` in a fresh clone
of commit `b7dbd4c` (release 1.3) and its whole sign-off run
(`runs/10_release_1_3.rst`), unless a row names another source; release
1.2's figure follows in parentheses where it changed. Release 1.0's to
1.2's figures are in `runs/07_release.rst` to `runs/09_release_1_2.rst`.

| target | specification | measured | from |
|---|---|---|---|
| clock | 983.04 MHz (1.01725 ns) | met at 1.01725 ns in every mode and corner | sign-off slack check |
| setup slack, `func`, SS / TT / FF | at least 0 with 5% OCV and 30 ps uncertainty; release goal at SS at least +0.030 ns | +0.044 / +0.186 / +0.257 ns (+0.045 at SS) | sign-off slack check and goals |
| hold slack, `func`, SS / TT / FF | at least 0 with 8 ps uncertainty; release goal at FF at least +0.010 ns | +0.033 / +0.019 / +0.011 ns (+0.013 at FF) | sign-off slack check and goals |
| hold slack, `shift`, FF | release goal at least +0.010 ns | +0.011 ns (+0.013) | sign-off slack check and goals |
| setup slack, `shift`, SS | at least 0 | +3.414 ns | sign-off slack check |
| power on the sustained workload, TT | release goal at most 50 mW | **50.36 mW, goal missed** (89.87): 26.0 mW fixed macro power of the locked limits, 24.36 mW from the views and the activity (63.87) | sign-off power check and goals; `signoff/pending` |
| memory power | release goal at most 20 mW | **34.25 mW, goal missed** (63.43): 26.0 fixed, 8.25 from the views (37.43) | sign-off power check and goals; `signoff/pending` |
| registers and clock tree | release goal at least 10% below 19.49 mW (17.54) | 9.90 mW: registers 5.79, clock tree 4.11 | sign-off power check and goals |
| synthesized cells | release goal at least 4,000 below 108,707 | 93,177 | sign-off figures and goals |
| hold buffers | release goal at most 2,600 | 2,399, 6 on scan stitches (2,187) | `make hold-causes` |
| cells | about 110,000 at the chosen `LANES` (first estimate 50,000) | 92,708 counted by the size check, 16% under the plan, because the bank gates removed the hold multiplexers; 93,177 synthesized at `LANES` = 1; 103,249 placed | sign-off size check, `make unit-cells` |
| outline | rectangle, west-east span twice north-south, 52% starting utilization; die area goal 62,551 to 62,552 um2 | die 353.70 x 176.85 um (62,551.8 um2); **49.52% from the synthesized netlist, utilization open** (52.03% in releases 1.0 to 1.2); 53.8% final | sign-off goals and placement checks, floorplan check; `signoff/pending` |
| static IR drop | at most 3% per rail | 1.18% VDD, 1.02% VSS (1.87%, 1.63%) | sign-off ir check |
| SLVT share | at most 25% of cells; release goal at most 5.5% | 3.7% (RVT 63.5%, LVT 32.8%) (1.7%) | `make layout-figures` |
| routing layers | signals on M1 to M7 | M2 to M7, M8 and M9 grid only | sign-off routing check |
| DRC, LVS, routing | no error beyond a stock block's | DRC 0 in the deck's windows; 0 opens, 0 shorts, 0 router violations | sign-off drc, lvs and routing checks |
| clock tree | slew at most 60 ps, port skew in budget | 29.5 ps; `clk` port skew within budget at every corner; shift port skew 22 ps at SS (20) | sign-off clocks check |
| clock gates | every test enable on `scan_en` | 241: 9 unit, 20 memory, 212 bank gates | specification, clocking |
| scan | eight chains | 2,329 or 2,330 flops each, 222 lockup latches (14), one at every change of gate branch or tree; every chain flushed in the placed and the final netlist | `make scan-flush` |
| interval between results, back-to-back full-size occasions | at most 16,128 cycles | 15,974 worst pair (Reed-Muller 15,952, with hopping 14,996, polar 15,436) | bench `test=workload` |
| last RE to result, every occasion | at most 20,000 cycles | 18,410 in `test=workload`, 18,413 worst in any run | bench, checked on every occasion |
| rebuilt symbol to covariance accumulator | at most 12 cycles | 11 | `MON_RETURN`, RTL assertion |
| line and branch coverage | at least 90% | 98.63% and 96.40% | sign-off coverage check |
| mutants caught, all / control | at least 85% / 70% | 27 of 30 / 18 of 20 (29/30, 20/20 on the RTL of 1.2) | sign-off mutation check |
| timing views against flat timing | within a few ps | SS setup within 1.0 ps, FF hold within 0.3 ps of the flat timing in every port group | `make check-views` |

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
runs the four-state reset check and shows it failing on a faulty copy, runs
the installed `signoff` command on the lock, the design description, every
bench run, coverage and mutants, synthesizes and places the design, checks the
placed floorplan against the plan, proves the placed netlist equal to the RTL,
flushes every scan chain, and runs the early sign-off on the placed DEF.

    make signoff RECORD=1

rebuilds every stage from the committed files to the GDS, runs the own
checks (cases, lint, four-state reset check, floorplan, equivalence of the
placed and the final netlist, scan flush of the placed and the final
netlist, bump feed points, cell and Vt figures, clock report, hold buffers
by cause, hand-off views, bus plan, pin order, picture by unit, views
check, activity table of the workload), each also run on a bad input where it must fail, and then the
whole `signoff run signoff/pucch_rx.toml`. `RECORD=1` renews
`runs/signoff.csv`, and `RELEASE=1` applies the release bars, under which
nothing may be open (the sign-off command takes the two switches only in
separate runs). An own check that fails does not stop the sign-off run, but
`make` fails at the end. A stage is redone when
the content of its inputs changes. The build with the own checks and the
sign-off run take about 100 minutes on 15 cores (release 1.3); layout runs are pinned
at four threads, at which they repeat exactly.

Other targets: `make sim TEST=sizes` (one bench run), `make bench` (all runs),
`make synth`, `make place`, `make gds`, `make picture`, `make routed-picture`,
`make check-floorplan`, `make equivalence`, `make scan-flush`,
`make layout-figures`, `make clock-report`, `make unit-cells`,
`make unit-picture`, `make bus-plan`, `make pin-order`, `make check-views`,
`make hold-causes`, `make equivalence-final`, `make activity`,
`make handoff` (the hand-off views, see the integration notes).

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD for
pictures and the flat timing of the views check, OpenSTA to time through the
timing models, KLayout for the GDS merge and the picture by unit, Python 3
with numpy for the case generator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow` when unset).

## Closed and open

Figures here are from the record run of release 1.3 (commit `b7dbd4c`).

Closed: the specification, interface, integration notes and design review
(rows G1 to G3 of release 1.3 with what covers them); the bit-exact model;
the RTL of release 1.3 with the memory and bank clock gates, function and
cycle behaviour unchanged, all twelve bench runs passing with the same
figures; coverage; the mutation check (27 of 30 and 18 of 20); synthesis,
scan, clock trees, routing, fill and GDS at 983.04 MHz; the goals of hold
(+10.9 ps at FF in both modes), setup (+43.6 ps at SS), registers and
clock tree (9.90 mW) and synthesized cells (93,177); 2,399 hold buffers;
the SLVT share (3.7%); the activity table of the workload (`make
activity`); and the own checks: floorplan, equivalence of the placed and
the final netlist, scan flush of the placed and the final netlist, bump
feed points, SLVT share, outline, the four-state reset check, hold buffers
by cause, activity table, bus plan, pin order, the picture by unit and the
views check. Releases 1.0 to 1.2 were signed off (SIGNOFF PASS with the
release bars).

Open, each in `signoff/pending` with its figure:

* `pucch_rx:goals:power_mw` and `pucch_rx:goals:macro_power_mw`: 50.36 and
  34.25 mW against 50 and 20. The sign-off adds 26.0 mW of fixed macro power
  from the locked limits (given there for the static drop) to the macro
  views; release 1.2's figures held the same 26.0 mW, and the targets were
  set as if the whole figure were workload power. No gating reaches 20 mW
  while 26.0 mW of it is fixed.
* `floorplan_utilization`: 49.52% of the core against the planned 52%. The
  locked die-area goal keeps the outline that the frozen RTL filled, and
  the clock gating removed about 15,500 cells.

So the sign-off of release 1.3 ends in SIGNOFF FAIL on the two goals, which
with the rows above would read SIGNOFF OPEN (not run again), and release
1.3 is not signed off.

Weaknesses that stay listed:

* Five mutants of the new draw survive; the verification document gives
  each reason. The radix-3 write-tap mutant is caught by the register-file
  wrapper's assertion in simulation, but not in the sign-off's mutants,
  which are built without assertions.
* No bench run accesses a gated memory in the first cycle after a reset.
* DRC is judged by the kit's deck on the windows that the sign-off draws,
  and memory timing and power rest on typical-only views, so those figures
  are estimates; the memory saving is an upper bound of a real macro's.
* The other items in `doc/release.rst`.
