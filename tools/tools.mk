# The team's tools and how make calls them

ifndef TOOLS_MK
TOOLS_MK = 1

comma = ,

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

export SYNTH_THREADS ?= 6
# Layout runs repeat exactly only at one thread count: the signed-off
# layout was made at four.
LAYOUT_THREADS ?= 4

# one layout stage: make's target is the stage, the script is the recipe's first input
LAYOUT_RUN = $(LAYOUT) -exit -no_init -no_splash -threads $(LAYOUT_THREADS)

# synthesis of the full design, macros as black boxes with their Liberty
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTHESIS) $(SYNTH_SCRIPT)

# Synthesis relaxes a clock that one path misses by far (FLOW-042), which
# the team never accepts, so such a run fails.
SYNTH_CHECK = ! grep "FLOW-042" $(SYNTH_DIR)/synth.log
SYNTH_FIGURES = grep -h "FLOW-040" $(SYNTH_DIR)/synth.log; cat $(SYNTH_DIR)/reports/slack.rpt $(SYNTH_DIR)/reports/area.rpt

# Equivalence of the placed or final netlist with the RTL that synthesis read, from
# reset, with scan held off and the scan outputs taken out of both. Where the
# reference has unknown or undriven bits, any value of them may pass. The
# checker refuses links in its path and inputs in its own folder, so it runs
# in the real folder with its inputs below. A clock gate's twin, which shares
# the gate's load for slew, is folded back into its gate first
# (tools/merge_twins.py, which fails unless the twin's clock, enable and test
# enable come from its gate's sources): the checker pairs registers by their
# clocks, and on the final netlist of release 1.5 it found no relation within
# its 1,800 s budget with the two twins in, twice, and proved the netlist
# equal in about 3.5 minutes with them folded.
EQUIVALENCE_WALL ?= 1800
EQUIVALENCE_THREADS ?= 6
EQUIVALENCE_NETLIST ?= $(LAYOUT_DIR)/3_5_detail.v
EQUIVALENCE_DIR ?= $(LAYOUT_DIR)/equivalence

# The final netlist gets the same check, since the chains are stitched
# again after the tree is built.
equivalence-final: final
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(LAYOUT_DIR)/final.v EQUIVALENCE_DIR=$(LAYOUT_DIR)/equivalence_final

equivalence: place
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(SYNTH_RTL) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1
	python3 tools/scan_outputs.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net_scan.v
	python3 tools/merge_twins.py $(EQUIVALENCE_DIR)/in/net_scan.v $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(DESIGN_NAME)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/findings.txt && echo dont_care || echo free)"; \
	  echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, reg_clk]"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)" ) > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; exit $$status

# Settings of the layout tool for writing the hand-off timing models
export VIEW_TIMING_TCL = $(CURDIR)/tools/view_timing.tcl

# simulation, four-state, compiled and run in one call
SIM_RUN = $(SIMULATOR) sim --threads 2

# Dump of every net of a run into the file named next, arrays included,
# since many registers are unpacked arrays
SIM_DUMP = +vcd_arrays -vcd

# The twin folding on three small netlists: a twin whose enable comes
# through two inverters is folded, one whose enable is inverted and one
# without its gate fail.
TWIN_CASES = tests/cases/twins
merge_twins_fails = output=$$(python3 tools/merge_twins.py $(TWIN_CASES)/$(1) $(EQUIVALENCE_DIR)/twins_$(1) 2>&1); status=$$?; \
  echo "$$output" | tail -1; test $$status -eq 1 && echo "$$output" | grep -q "$(2)"

.PHONY: merge-twins-fails
merge-twins-fails:
	mkdir -p $(EQUIVALENCE_DIR)
	python3 tools/merge_twins.py $(TWIN_CASES)/good.v $(EQUIVALENCE_DIR)/twins_good.v | tail -1
	! grep -q "gclk_twin)" $(EQUIVALENCE_DIR)/twins_good.v
	$(call merge_twins_fails,inverted_enable.v,has ENA from)
	$(call merge_twins_fails,no_gate.v,has no gate u_cg.u_icg)
	@echo "twin folding rejects every bad netlist as it should"

endif
