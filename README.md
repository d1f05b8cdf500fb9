# Isar-PUCCH

Isar-PUCCH is the PUCCH format 3 receiver of one 100 MHz NR carrier with four
receive antennas, built as one flat block, `pucch_rx`, in ASAP7 at 983.04 MHz.
It decodes every occasion twice. Pass 1 works from the DMRS covariance with
MMSE-IRC weights, and the residual pass subtracts the rebuilt pass-1 decisions
from the received data to give a second covariance, with which pass 2 combines
and decodes again. Reed-Muller payloads of 3 to 11 bits are decoded in the
block, and polar payloads leave as LLRs for the chip's shared polar decoder.

![routed layout](runs/routed.png)

**Sign-off command: SIGNOFF PASS** from `make signoff RECORD=1` in a clean
checkout of commit `2243853`, with an empty build folder
(`runs/05_signoff.rst`). The block is **not signed off as a whole**: two
targets of the specification are still missed and stay open in
`signoff/pending`. It is more than twice its cell estimate, and the weight
unit is slower per hop than planned, though the occasion interval still meets
its bound. The RTL is frozen at commit `d650d6d`.

## Targets and results

Figures come from the sign-off run of `runs/05_signoff.rst` (commit
`2243853`, RTL of `d650d6d`) unless a row names another run.

| target | specification | measured | from |
|---|---|---|---|
| clock | 983.04 MHz (1.01725 ns) | met in every stage at 1.01725 ns | sign-off slack check |
| setup slack, `func`, SS / TT / FF | at least 0 with 5% OCV and 30 ps uncertainty | +0.029 / +0.191 / +0.243 ns | sign-off slack check |
| hold slack, `func`, SS / TT / FF | at least 0 | +0.026 / +0.015 / +0.008 ns | sign-off slack check |
| setup slack, `shift`, SS | at least 0 | +3.322 ns | sign-off slack check |
| cells | about 110,000 at the chosen `LANES` (first estimate 50,000, corrected to the first synthesis) | 108,727 synthesized at `LANES` = 1 (140,437 at 2); 119,499 placed; per unit in the specification, Size | `make unit-cells`, sign-off size check |
| static IR drop | at most 3% | 1.84% VDD, 1.61% VSS | sign-off ir check, `runs/04_supply_drop.rst` |
| DRC | no error beyond a stock block's | 0 in the deck's 130 windows | sign-off drc check |
| LVS, routing | clean | 0 opens, 0 shorts, 0 router violations | sign-off lvs and routing checks |
| utilization | 52% from the synthesized netlist | 52.03% (55.99% final) | floorplan check, sign-off placement check |
| outline | west-east span twice north-south | die 353.70 x 176.85 um (62,551.8 um2), aspect 0.500 | `make layout-figures` |
| SLVT share | at most 25% of cells | 6.7% (RVT 72.5%, LVT 20.8%) | `make layout-figures` |
| clock tree | slew at most 60 ps, port skew in budget | 30.2 ps; `clk` skew 31 ps at the registers, memory clock pins within 22 ps | sign-off clocks check, `make clock-report` |
| scan | eight chains within 1% | 2,332 or 2,333 flops each, every chain flushed in the placed and the final netlist | `make scan-flush`, `make signoff` |
| interval of back-to-back full-size occasions | at most 16,128 cycles | 15,960 (14,804 with hopping) | bench `test=workload` |
| weight unit per hop | about 700 cycles | **open**: 1,079 cycles | `runs/02_first_placement.rst` |
| last RE to result, every occasion | at most 20,000 cycles | 18,346 | bench `test=workload`, checked in every run |
| rebuilt symbol to covariance accumulator | at most 12 cycles | 11 | `MON_RETURN`, RTL assertion |
| power on the sustained workload | no limit | 89.19 mW at TT (macros 63.0 mW) | sign-off power check |
| line and branch coverage | at least 90% | 98.64% and 96.69% | sign-off coverage check |
| mutants caught, all / control | at least 85% / 70% | 28 of 30 / 17 of 20 | sign-off mutation check |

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
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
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
checks (cases, lint, four-state reset check, floorplan, equivalence, scan
flush, bump feed points, cell and Vt figures, clock report), with the
four-state, floorplan, scan and bump checks also run on a bad input where they
must fail, and then the whole `signoff run
signoff/pucch_rx.toml`. `RECORD=1` renews `runs/signoff.csv`. A stage is
redone when the content of its inputs changes. The build takes about 15
minutes and the sign-off run about an hour on 15 cores; layout runs are
pinned at four threads, at which they repeat exactly.

Other targets: `make sim TEST=sizes` (one bench run), `make bench` (all runs),
`make synth`, `make place`, `make gds`, `make picture`, `make routed-picture`,
`make check-floorplan`, `make equivalence`, `make scan-flush`,
`make layout-figures`, `make clock-report`, `make handoff` (the hand-off
views, see the integration notes).

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD for
pictures, KLayout for the GDS merge, Python 3 with numpy for the case
generator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow` when unset).

## Closed and open

Closed: the specification and interface documents, the bit-exact model, the
whole RTL (frozen at `d650d6d`), all twelve bench runs in Verilator and in the
four-state simulator, coverage, the mutation check, synthesis, scan, clock
trees, routing, fill and GDS at 983.04 MHz, and the whole sign-off run in both
modes at SS, TT and FF with SIGNOFF PASS. The own checks pass: floorplan,
equivalence of the placed netlist, scan flush, bump feed points, SLVT share,
outline and the four-state reset check.

Open:

* Weight unit: 1,079 cycles a hop against about 700 planned
  (`signoff/pending`, `weights_per_hop`).
* Five mutants survive; the verification document says why no run fails on
  them.
* The hand-off views (`make handoff`: LEF, Liberty at three corners, SPEF,
  SDC of each mode, netlist, DEF, GDS) are built but judged by no check: the
  block is flat, so sign-off reads its layout, not its views.
* DRC is judged by the kit's deck on 130 of the die's 648 windows, as the
  sign-off draws them.
