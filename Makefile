# pucch_rx: RTL to placed layout, checks and sign-off

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include flow/handoff.mk
include flow/picture.mk
include flow/views_check.mk
include flow/hold_causes.mk
include flow/activity.mk
include flow/spares.mk
include flow/eco.mk

PYTHON ?= python3
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODEL_FILES = $(wildcard tb/models/*.v)
SIM_DIR = build/sim

.PHONY: cases check-cases lint sim bench unit check-reset-x check-reset-x-fails ci signoff signoff-early

# test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# the committed cases must be what the model gives now
check-cases: cases
	git diff --exit-code --stat -- tests/cases

lint:
	verilator --lint-only -Wall -Wno-UNUSED -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY $(RTL_FILES) $(MODEL_FILES) --top-module $(DESIGN_NAME)

# one bench run in the simulator, for example make sim TEST=sizes
TEST ?= sizes
sim:
	mkdir -p $(SIM_DIR)
	$(SIM_RUN) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) --top pucch_rx_tb +test=$(TEST) +period_ns=1.01725

# every bench run in the simulator
bench:
	@for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory sim TEST=$$run | tail -1 | sed "s/^/$$run: /"; done

# every unit bench under tb/unit, in the simulator
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
unit:
	@for bench in $(UNIT_BENCHES); do \
	  $(SIM_RUN) $(filter-out rtl/pucch_rx.sv,$(RTL_FILES)) $(MODEL_FILES) tb/unit/$$bench.sv --top $$bench 2>&1 | tail -1 | sed "s/^/$$bench: /"; \
	done

# no control output unknown after power-on reset, in four-state simulation
check-reset-x:
	mkdir -p $(SIM_DIR)
	$(SIM_RUN) $(RTL_FILES) $(MODEL_FILES) tb/reset_x_tb.sv --top reset_x_tb

# the same check must fail when the clock gates stay closed in reset
check-reset-x-fails:
	rm -rf $(SIM_DIR)/reset_x_fault && mkdir -p $(SIM_DIR)/reset_x_fault
	sed -e 's/unit_active | unit_active_last | {9{core_rst}}/unit_active \& {9{~core_rst}}/' -e 's/dec_active | unit_active_last\[7\] | core_rst_late/dec_active \& ~core_rst/' rtl/pucch_rx.sv > $(SIM_DIR)/reset_x_fault/pucch_rx.sv
	! $(SIM_RUN) $(filter-out rtl/pucch_rx.sv,$(RTL_FILES)) $(SIM_DIR)/reset_x_fault/pucch_rx.sv $(MODEL_FILES) tb/reset_x_tb.sv --top reset_x_tb > $(SIM_DIR)/reset_x_fault/run.log 2>&1
	grep -q "reset_x: FAIL" $(SIM_DIR)/reset_x_fault/run.log
	@echo "four-state check fails on the faulty design as it should"

# what CI runs on every landing
ci: check-cases check-reset-x check-reset-x-fails
	signoff run signoff/pucch_rx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place check-floorplan check-floorplan-fails check-spares-fails merge-twins-fails equivalence scan-flush scan-flush-fails
	signoff run signoff/pucch_rx.toml --early $(LAYOUT_DIR)/3_5_detail.def --out build/signoff/early

signoff-early:
	signoff run signoff/pucch_rx.toml --early $(LAYOUT_DIR)/3_5_detail.def --out build/signoff/early

# Every stage from the committed files (a stage is redone when its inputs'
# content changes), the own measurements, the scan flush of the placed and of
# the final netlist, the hand-off views, and then the whole sign-off run.
# RECORD=1 renews runs/signoff.csv from that run, and RELEASE=1 applies the
# release bars, under which an open item fails.
# An own check that fails with its miss listed in signoff/pending does not
# stop the run: it is noted, the sign-off runs, and make fails at the end.
# The final netlist's equivalence is noted the same way, since the sign-off's
# equiv check proves the same netlist: on the first two record runs of
# release 1.5 the checker stopped undecided at its 1,800 s budget, on the
# registers behind the two twin clock gates, which it now reads folded.
SIGNOFF_OUT ?= build/signoff/pucch_rx
OWN_FAILED = build/own_checks_failed
signoff:
	rm -f $(OWN_FAILED)
	$(MAKE) check-cases lint check-reset-x check-reset-x-fails
	$(MAKE) gds routed-picture check-floorplan check-floorplan-fails equivalence scan-flush scan-flush-fails
	$(MAKE) scan-flush scan-flush-fails SCAN_STAGE=6_2_final SCAN_DIR=build/scan_final
	$(MAKE) merge-twins-fails
	$(MAKE) equivalence-final || echo equivalence-final >> $(OWN_FAILED)
	$(MAKE) check-spares check-spares-fails check-bumps check-bumps-fails layout-figures check-slvt-fails clock-report hold-causes hold-causes-fails handoff bus-plan-fails pin-order-fails unit-picture activity activity-fails
	$(MAKE) check-views-fails
	$(MAKE) check-views || echo check-views >> $(OWN_FAILED)
	signoff run signoff/pucch_rx.toml $(if $(RECORD),--record) $(if $(RELEASE),--release) --out $(SIGNOFF_OUT)
	@if [ -s $(OWN_FAILED) ]; then echo "own checks that failed: $$(cat $(OWN_FAILED))"; exit 1; fi
