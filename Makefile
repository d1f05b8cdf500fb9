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
	sed -e 's/unit_active | unit_active_last | {9{core_rst}}/unit_active \& {9{~core_rst}}/' -e 's/dec_active | unit_active_last\[7\] | core_rst | core_rst_late/dec_active \& ~core_rst/' rtl/pucch_rx.sv > $(SIM_DIR)/reset_x_fault/pucch_rx.sv
	grep -qF 'unit_active & {9{~core_rst}}' $(SIM_DIR)/reset_x_fault/pucch_rx.sv
	grep -qF 'dec_active & ~core_rst' $(SIM_DIR)/reset_x_fault/pucch_rx.sv
	! $(SIM_RUN) $(filter-out rtl/pucch_rx.sv,$(RTL_FILES)) $(SIM_DIR)/reset_x_fault/pucch_rx.sv $(MODEL_FILES) tb/reset_x_tb.sv --top reset_x_tb > $(SIM_DIR)/reset_x_fault/run.log 2>&1
	grep -q "reset_x: FAIL" $(SIM_DIR)/reset_x_fault/run.log
	@echo "four-state check fails on the faulty design as it should"

# Storage that the core reset reaches other than through its reset, from the
# elaborated RTL. Arrays stay registers, since a memory's write logic hides
# which write the reset takes. The exemptions give their reasons. A register
# that a reset clears must also have every clock gate on its clock path open
# while that reset is high, since in capture mode a reset may be high at a
# single edge; the register port's two resets are checked for both rules too.
RESET_DATA_DIR = build/reset_data
RESET_DATA_CASES = tests/cases/reset_data
RESET_DATA_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  $(patsubst %,$(PLATFORM_DIR)/lib/NLDM/%.lib,$(MACROS))
reset_data_design = yosys -q -l $(basename $(3)).log -p "read_liberty -lib $(RESET_DATA_LIBERTY); \
  read_slang --allow-use-before-declare --no-implicit-memories $(4) --top $(1) $(2); hierarchy -top $(1); proc; \
  setattr -set register 1 t:\$$*dff* t:\$$*latch* %u %x:+[Q] t:* %d; \
  opt_expr -keepdc; opt_clean; opt_dff -keepdc; opt_expr -mux_undef; opt_clean; flatten; opt_clean; write_json $(3)"
RESET_DATA = python3 flow/reset_data.py --net core_rst --tie scan_mode=0 --tie scan_en=0 --clock-gate ICGx1_ASAP7_75t_R

.PHONY: check-reset-data check-reset-data-fails

check-reset-data:
	mkdir -p $(RESET_DATA_DIR)
	$(call reset_data_design,$(DESIGN_NAME),$(RTL_FILES),$(RESET_DATA_DIR)/design.json,--ignore-assertions)
	$(RESET_DATA) --design $(RESET_DATA_DIR)/design.json --top $(DESIGN_NAME) --exempt flow/reset_data.exempt
	$(RESET_DATA:core_rst=regc_rst) --design $(RESET_DATA_DIR)/design.json --top $(DESIGN_NAME)
	$(RESET_DATA:core_rst=reg_side_rst) --design $(RESET_DATA_DIR)/design.json --top $(DESIGN_NAME)

# The case holds one register of each kind that must pass or fail, and an
# immediate assertion, so it is read with its assertions. A check that
# cannot run must fail too.
reset_data_fails = output=$$($(RESET_DATA) --top reset_case $(1) 2>&1); status=$$?; \
  echo "$$output" | tail -1; test $$status -eq 1 && echo "$$output" | grep -q "$(2)"

check-reset-data-fails:
	mkdir -p $(RESET_DATA_DIR)/cases
	$(call reset_data_design,reset_case,rtl/clock_gate.sv $(RESET_DATA_CASES)/reset_case.sv,$(RESET_DATA_DIR)/cases/design.json,)
	grep -q '"type": "$$check"' $(RESET_DATA_DIR)/cases/design.json
	! $(RESET_DATA) --top reset_case --design $(RESET_DATA_DIR)/cases/design.json --exempt $(RESET_DATA_CASES)/exempt.txt \
	  > $(RESET_DATA_DIR)/cases/case.log
	sed "0,/ exempt$$/d" $(RESET_DATA_DIR)/cases/case.log > $(RESET_DATA_DIR)/cases/listed.log
	printf '%s\n' "  bad_bits[0]  (data)" "  bad_enable[7:0]  (enable)" "  bad_frame  (enable)" "  bad_shut  (clock gate u_cg_shut not open in reset)" "  ready  (output port)" \
	  "  u_cg_bad  (clock gate whose enable is not 1 in reset)" "reset data: 6 elements take core_rst as data" "reset data: FAIL" \
	  | diff - $(RESET_DATA_DIR)/cases/listed.log
	grep -q " 2 exempt$$" $(RESET_DATA_DIR)/cases/case.log
	head -c 3000 $(RESET_DATA_DIR)/cases/design.json > $(RESET_DATA_DIR)/cases/cut.json
	printf 'exempt_flag\n' > $(RESET_DATA_DIR)/cases/no_reason.txt
	printf 'gone  A register that the case does not have.\n' > $(RESET_DATA_DIR)/cases/stale.txt
	$(call reset_data_fails,--design $(RESET_DATA_DIR)/cases/cut.json,cut.json is not understood)
	$(call reset_data_fails,--design $(RESET_DATA_DIR)/cases/design.json --net no_reset,net no_reset is not in the netlist)
	$(call reset_data_fails,--design $(RESET_DATA_DIR)/cases/design.json --exempt $(RESET_DATA_DIR)/cases/no_reason.txt,line 1 gives no reason)
	$(call reset_data_fails,--design $(RESET_DATA_DIR)/cases/design.json --exempt $(RESET_DATA_DIR)/cases/stale.txt,exemption gone is not in the cone)
	@echo "reset data check fails on the bad cases as it should"

# what CI runs on every landing
ci: check-cases check-reset-x check-reset-x-fails check-reset-data check-reset-data-fails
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
	$(MAKE) check-cases lint check-reset-x check-reset-x-fails check-reset-data check-reset-data-fails
	$(MAKE) gds routed-picture check-floorplan check-floorplan-fails equivalence scan-flush scan-flush-fails
	$(MAKE) scan-flush scan-flush-fails SCAN_STAGE=6_2_final SCAN_DIR=build/scan_final
	$(MAKE) merge-twins-fails
	$(MAKE) equivalence-final || echo equivalence-final >> $(OWN_FAILED)
	$(MAKE) check-spares check-spares-fails check-bumps check-bumps-fails layout-figures check-slvt-fails clock-report hold-causes hold-causes-fails handoff bus-plan-fails pin-order-fails unit-picture activity activity-fails
	$(MAKE) check-views-fails
	$(MAKE) check-views || echo check-views >> $(OWN_FAILED)
	signoff run signoff/pucch_rx.toml $(if $(RECORD),--record) $(if $(RELEASE),--release) --out $(SIGNOFF_OUT)
	@if [ -s $(OWN_FAILED) ]; then echo "own checks that failed: $$(cat $(OWN_FAILED))"; exit 1; fi
