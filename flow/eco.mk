# Metal-only ECO on the routed layout, as a flow variant of its own, included after flow/backend.mk

ECO_START ?= $(LAYOUT_DIR)/6_2_final.odb
ECO_SPEF_DIR ?= build/signoff/pucch_rx/parasitics
ECO_CHANGE_TRIAL ?= flow/eco_trial.tcl
ECO_DIR ?= build/eco
ECO_ACCESS_ROUNDS ?= 3

.PHONY: eco-metal eco-trial eco-scan-flush

# make eco-metal ECO_CHANGE=file.tcl: the edits are Tcl on the routed database
# (odb), which may reconnect spare cells; the stage routes what changed.
# make eco-trial: the trial of release 1.5, a spare buffer in series.
eco-trial: ECO_CHANGE = $(ECO_CHANGE_TRIAL)
eco-trial: eco-metal

# The start is taken as it is. Naming it as a prerequisite would let make
# rebuild the layout stages behind it. The ECO is redone on every call.
eco-metal:
	@test -n "$(ECO_CHANGE)" && test -f "$(ECO_CHANGE)" || { echo "eco: no edits file given (ECO_CHANGE=$(ECO_CHANGE))"; exit 1; }
	@test -f $(ECO_START) || { echo "eco: no start database $(ECO_START)"; exit 1; }
	@for corner in SS FF; do \
	  test -f $(ECO_SPEF_DIR)/$$corner.spef || { echo "eco: no sign-off parasitics $(ECO_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	done
	mkdir -p $(ECO_DIR)/reports
	rm -f $(addprefix $(ECO_DIR)/,6_2_final.odb final.def final.v final.spef start.spef final.gds eco.rpt)
	STAGE_INPUT=$(ECO_START) STAGE_OUTPUT=$(ECO_DIR)/6_2_final REPORT_DIR=$(ECO_DIR)/reports ECO_DIR=$(ECO_DIR) \
	  ECO_CHANGE=$(ECO_CHANGE) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_ACCESS_ROUNDS=$(ECO_ACCESS_ROUNDS) SDC_FILE=$(SDC_FUNC) \
	  /usr/bin/time -f "eco %e s %M kB" -o $(ECO_DIR)/eco.time \
	  $(LAYOUT_RUN) -log $(ECO_DIR)/eco.log flow/eco_metal.tcl > /dev/null 2>&1 || (tail -30 $(ECO_DIR)/eco.log; exit 1)
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(ECO_DIR)/eco.log
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final.def --lef $(LEF_FILES) --gds $(GDS_FILES) \
	  --tech $(GDS_LAYER_MAP) --allow-empty 'fake.*' -o $(ECO_DIR)/final.gds > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	@cat $(ECO_DIR)/eco.time $(ECO_DIR)/eco.rpt

# The chain check and the flush on the ECO's netlist. -o keeps make from
# building the ECO folder's final DEF through the layout stages.
eco-scan-flush:
	$(MAKE) scan-flush LAYOUT_DIR=$(ECO_DIR) SCAN_STAGE=final SCAN_DIR=$(ECO_DIR)/scan -o $(ECO_DIR)/final.def
