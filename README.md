# Isar-PUCCH

Isar-PUCCH is the PUCCH format 3 receiver of one 100 MHz NR carrier with four
receive antennas, built as one flat block, `pucch_rx`, in ASAP7 at 983.04 MHz.
It decodes every occasion twice. Pass 1 works from the DMRS covariance with
MMSE-IRC weights, and the residual pass subtracts the rebuilt pass-1 decisions
from the received data to give a second covariance, with which pass 2 combines
and decodes again. Reed-Muller payloads of 3 to 11 bits are decoded in the
block, and polar payloads leave as LLRs for the chip's shared polar decoder.

![final layout, cells coloured by unit](runs/units.png)

The picture shows the routed layout of release 1.2 with the chip's grid left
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

## Targets and results

Figures come from the build of `make signoff RECORD=1` in a fresh clone
of commit `0d82af1` (release 1.2) and its whole sign-off run
(`runs/09_release_1_2.rst`), unless a row names another source. Release 1.0's
and 1.1's figures are in `runs/07_release.rst` and `runs/08_release_1_1.rst`.

| target | specification | measured | from |
|---|---|---|---|
| clock | 983.04 MHz (1.01725 ns) | met at 1.01725 ns in every mode and corner | sign-off slack check |
| setup slack, `func`, SS / TT / FF | at least 0 with 5% OCV and 30 ps uncertainty; release goal at SS at least +0.030 ns | +0.045 / +0.185 / +0.255 ns | sign-off slack check and goals |
| hold slack, `func`, SS / TT / FF | at least 0 with 8 ps uncertainty; release goal at FF at least +0.010 ns | +0.038 / +0.023 / +0.013 ns | sign-off slack check and goals |
| hold slack, `shift`, FF | release goal at least +0.010 ns | +0.013 ns | sign-off slack check and goals |
| setup slack, `shift`, SS | at least 0 | +3.436 ns | sign-off slack check |
| hold buffers | release goal at most 2,600 (5,270 in release 1.0) | 2,187, none on a scan stitch (2,387 in release 1.1) | `make hold-causes` |
| cells | about 110,000 at the chosen `LANES` (first estimate 50,000) | 108,330 counted by the size check (108,710 in all) synthesized at `LANES` = 1; 117,844 placed; per unit in the specification, Size | sign-off size check, `make unit-cells` |
| outline | rectangle, west-east span twice north-south, 52% starting utilization; die area goal 62,551 to 62,552 um2 | die 353.70 x 176.85 um (62,551.8 um2); 52.03% from the synthesized netlist, 55.8% final | sign-off goals and placement checks, floorplan check |
| static IR drop | at most 3% per rail | 1.87% VDD, 1.63% VSS (13.1 mV) | sign-off ir check |
| SLVT share | at most 25% of cells; release goal: no worse than 1.0's 5.5% | 1.7% (RVT 70.4%, LVT 27.9%); 9.1% in release 1.1 | `make layout-figures` |
| routing layers | signals on M1 to M7 | M2 to M7, M8 and M9 grid only | sign-off routing check |
| DRC, LVS, routing | no error beyond a stock block's | DRC 0 in the deck's windows; 0 opens, 0 shorts, 0 router violations | sign-off drc, lvs and routing checks |
| clock tree | slew at most 60 ps, port skew in budget | 29.0 ps; `clk` port skew within budget at every corner; shift port skew 20 ps at SS (85 ps in 1.1, 272 ps in 1.0) | sign-off clocks check |
| scan | eight chains | 2,329 or 2,330 flops each, 14 lockup latches, every chain flushed in the placed and the final netlist | `make scan-flush` |
| interval between results, back-to-back full-size occasions | at most 16,128 cycles | 15,974 worst pair (Reed-Muller 15,952, with hopping 14,996, polar 15,436) | bench `test=workload` |
| last RE to result, every occasion | at most 20,000 cycles | 18,410 in `test=workload`, 18,413 worst in any run | bench, checked on every occasion |
| rebuilt symbol to covariance accumulator | at most 12 cycles | 11 | `MON_RETURN`, RTL assertion |
| power on the sustained workload | no limit | 89.87 mW at TT (90.03 in 1.1, 90.41 in 1.0): memories 63.43, clock tree 6.24, registers 13.25, combinational 6.95 | sign-off power check |
| line and branch coverage | at least 90% | 98.64% and 96.70% | sign-off coverage check |
| mutants caught, all / control | at least 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | sign-off mutation check |
| timing views against flat timing | within a few ps | SS setup within 1.1 ps, FF hold within 0.3 ps of the flat timing in every port group | `make check-views` |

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
check), each also run on a bad input where it must fail, and then the
whole `signoff run signoff/pucch_rx.toml`. `RECORD=1` renews
`runs/signoff.csv`, and `RELEASE=1` applies the release bars, under which
nothing may be open (the sign-off command takes the two switches only in
separate runs). An own check that fails does not stop the sign-off run, but
`make` fails at the end. A stage is redone when
the content of its inputs changes. The build with the own checks takes about
30 minutes and the sign-off run about 70 on 15 cores; layout runs are pinned
at four threads, at which they repeat exactly.

Other targets: `make sim TEST=sizes` (one bench run), `make bench` (all runs),
`make synth`, `make place`, `make gds`, `make picture`, `make routed-picture`,
`make check-floorplan`, `make equivalence`, `make scan-flush`,
`make layout-figures`, `make clock-report`, `make unit-cells`,
`make unit-picture`, `make bus-plan`, `make pin-order`, `make check-views`,
`make hold-causes`, `make equivalence-final`,
`make handoff` (the hand-off views, see the integration notes).

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD for
pictures and the flat timing of the views check, OpenSTA to time through the
timing models, KLayout for the GDS merge and the picture by unit, Python 3
with numpy for the case generator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow` when unset).

## Closed and open

Closed: the specification, interface, integration notes and design review;
the bit-exact model; the whole RTL (frozen again at `040b335` after two
changes for failing bench cases, see the specification's RTL freeze); all
twelve bench runs, with the worst legal occasion mixes, in Verilator and in
the four-state simulator; coverage; the mutation check (29 of 30 and 20 of
20); synthesis, scan, clock trees, routing, fill and GDS at 983.04 MHz;
release 1.0 with the release bars, SIGNOFF PASS (29 checks); release 1.1's
record run and its run with the release bars, SIGNOFF PASS (28 and 29
checks); release 1.2's record run and its run with the release bars,
SIGNOFF PASS (28 and 29 checks), with its goals
(hold at FF at least +10 ps in both modes, setup at SS at least +30 ps),
2,187 hold buffers (at most 2,600), the SLVT share at 1.7% (no worse than
1.0's 5.5%) and the two trees within 10 ps of each other in shift; and the
own checks: floorplan, equivalence of the placed and the final netlist,
scan flush of the placed and the final netlist, bump feed points, SLVT
share, outline, the four-state reset check, hold buffers by cause, bus
plan, pin order, the picture by unit and the views check.

Open: no target of the releases. Nothing stands in `signoff/pending`.

Weaknesses that stay listed:

* One mutant survives (the combiner's clock enable without its queued-word
  term); the verification document gives the argument.
* DRC is judged by the kit's deck on the windows that the sign-off draws,
  and memory timing and power rest on typical-only views, so those figures
  are estimates.
* 119 hold buffers between the two trees inside `u_regs` keep 57 to 65 ps
  of hold at FF: the tree stage's hold repair works to wire values that
  read `clk` 38 ps later than `reg_clk`.
* The RE read bus's reach (its readers segment has +54 ps at SS, the least
  of the four buses) and the other items in `doc/release.rst`.
