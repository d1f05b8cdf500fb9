# Isar-PUCCH

Isar-PUCCH is the PUCCH format 3 receiver of one 100 MHz NR carrier with four
receive antennas, built as one flat block, `pucch_rx`, in ASAP7 at 983.04 MHz.
It decodes every occasion twice. Pass 1 works from the DMRS covariance with
MMSE-IRC weights, and the residual pass subtracts the rebuilt pass-1 decisions
from the received data to give a second covariance, with which pass 2 combines
and decodes again. Reed-Muller payloads of 3 to 11 bits are decoded in the
block, and polar payloads leave as LLRs for the chip's shared polar decoder.

![placed layout](runs/placed.png)

The block is **not signed off**. See the tables below for what is closed and
what is open.

## Targets and results

Figures are from the run named in the last column, at commit `see below`.

| target | specification | measured | run |
|---|---|---|---|
| clock | 983.04 MHz (1.01725 ns) | | |
| cells | about 50,000 (`LANES` = 1) | | |
| placed worst setup slack at SS, 5% OCV, 30 ps | at least -0.051 ns before routing | | |
| utilization at the floorplan | 52% | | |
| outline | west-east span twice north-south | | |
| interval of back-to-back full-size occasions | at most 16,128 cycles | | |
| last RE to result, every occasion | at most 20,000 cycles | | |
| rebuilt symbol to covariance accumulator | at most 12 cycles | | |
| SLVT share | at most 25% of cells | | |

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

See `signoff/pending` and `tb/pending` for every open item with its figure.
