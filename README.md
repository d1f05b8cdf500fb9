# Isar-PUCCH

Isar-PUCCH is the PUCCH format 3 receiver of one 100 MHz NR carrier with four
receive antennas, built as one flat block, `pucch_rx`, in ASAP7 at 983.04 MHz.
It decodes every occasion twice. Pass 1 works from the DMRS covariance with
MMSE-IRC weights, and the residual pass subtracts the rebuilt pass-1 decisions
from the received data to give a second covariance, with which pass 2 combines
and decodes again. Reed-Muller payloads of 3 to 11 bits are decoded in the
block, and polar payloads leave as LLRs for the chip's shared polar decoder.

![placed layout](runs/placed.png)

The block is **not signed off**: it has been synthesized and placed, and its
clock tree, routing and full sign-off run are still to come. The tables below
say what is closed and what is open.

## Targets and results

Figures are from commit `092ce30` (RTL) unless a row names another run; bench
figures come from sign-off's bench check, layout figures from
`runs/02_first_placement.rst`.

| target | specification | measured | from |
|---|---|---|---|
| clock | 983.04 MHz (1.01725 ns) | synthesized and placed at 1.01725 ns | `make place` |
| cells | about 50,000 at the chosen `LANES` | 108,204 at `LANES` = 1 (140,437 at 2) | `runs/01_first_synthesis.rst`, `make synth` |
| placed worst setup slack, SS, 5% OCV, 30 ps | no worse than -0.051 ns before routing | +0.061 ns, TNS 0 | `runs/02_first_placement.rst` |
| utilization at the floorplan | 52% | 51.97% | floorplan check |
| outline | west-east span twice north-south | 349.38 x 174.69 um | floorplan check |
| interval of back-to-back full-size occasions | at most 16,128 cycles | 15,960 (14,804 with hopping) | bench `test=workload` |
| last RE to result, every occasion | at most 20,000 cycles | 18,346 | bench `test=workload`, checked in every run |
| rebuilt symbol to covariance accumulator | at most 12 cycles | 11 | `MON_RETURN`, RTL assertion |
| SLVT share | at most 25% of cells | 5.6% after placement | `runs/02_first_placement.rst` |
| line and branch coverage | at least 90% | 98.6% and 96.6% | sign-off coverage check |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | sign-off mutation check |
| clock tree, routing, IR drop, DRC, LVS | sign-off | not run yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; `pucch_pkg.sv` holds the sizes and formats |
| `model/` | the bit-exact reference model, the transmitter and channel, and the case generators |
| `tb/` | the top-level testbench, unit benches (`tb/unit/`) and macro and cell models for simulation |
| `tests/cases/` | generated test cases (by `model/gen_cases.py` and the `model/gen_unit_*.py` scripts) |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | floorplan, macros, pins, power grid, scan, placement and repair scripts |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It regenerates the test cases and checks that they equal the committed ones,
runs the four-state reset check and shows it failing on a faulty copy, runs
the installed `signoff` command on the lock, the design description and every
bench run, synthesizes and places the design, checks the placed floorplan
against the plan, proves the placed netlist equal to the RTL, and runs the
early sign-off on the placed DEF.

Other targets: `make sim TEST=sizes` (one bench run), `make bench` (all runs),
`make synth`, `make place`, `make picture`, `make check-floorplan`,
`make equivalence`.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD for
pictures, Python 3 with numpy for the case generator, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Closed and open

Closed: the specification and interface documents, the bit-exact model, the
whole RTL, all twelve bench runs on the RTL (in Verilator and in the four-state
simulator), coverage, the mutation check, synthesis and placement at 983.04
MHz with the placed netlist proved equal to the RTL, the floorplan check, the
early sign-off of the constraints and the four-state reset check.

Open (each with its figure in `signoff/pending`): the size against the planned
50,000 cells, the weight unit's time per hop against its plan, and everything
from the clock tree on: routing, GDS, power and IR drop, DRC and LVS and the
whole sign-off run. The scan chains are stitched, and their shift simulation is
being written.
