# Hold buffers of a routed layout by the cause of their hold path, included after flow/backend.mk

HOLD_REPORT_DIR ?= $(LAYOUT_DIR)/reports
HOLD_STAGE ?= 6_2_final
ifeq ($(HOLD_STAGE),6_2_final)
HOLD_SPEF = $(LAYOUT_DIR)/final.spef
HOLD_NETLIST = $(LAYOUT_DIR)/final.v
else
HOLD_SPEF =
HOLD_NETLIST = $(HOLD_REPORT_DIR)/$(HOLD_STAGE).v
endif
HOLD_CASES = tests/cases/hold
# release 1.5: 2,400 (release 1.1 set 2,600, half of release 1.0's 5,270)
HOLD_BUFFER_LIMIT ?= 2400
HOLD_CAUSES = python3 flow/hold_causes.py --lef $(LEF_FILES)

.PHONY: hold-causes hold-causes-fails

# The layout is taken as it is. Naming its database as a prerequisite would
# let make rebuild the stages behind it.
hold-causes:
	mkdir -p $(HOLD_REPORT_DIR)
	STAGE_INPUT=$(LAYOUT_DIR)/$(HOLD_STAGE).odb HOLD_SPEF=$(HOLD_SPEF) HOLD_NETLIST=$(HOLD_NETLIST) HOLD_CSV=$(HOLD_REPORT_DIR)/hold_causes.csv \
	  /usr/bin/time -f "hold causes %e s %M kB" -o $(HOLD_REPORT_DIR)/hold_causes.time \
	  $(LAYOUT_RUN) -log $(HOLD_REPORT_DIR)/hold_causes.log flow/hold_causes.tcl > /dev/null 2>&1 \
	  || (tail -20 $(HOLD_REPORT_DIR)/hold_causes.log; exit 1)
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(HOLD_REPORT_DIR)/hold_causes.log
	$(HOLD_CAUSES) --netlist $(HOLD_NETLIST) --csv $(HOLD_REPORT_DIR)/hold_causes.csv --limit $(HOLD_BUFFER_LIMIT) \
	  > $(HOLD_REPORT_DIR)/hold_causes.rpt 2>&1; status=$$?; \
	  cat $(HOLD_REPORT_DIR)/hold_causes.time $(HOLD_REPORT_DIR)/hold_causes.rpt; exit $$status

# One bad input: the script must exit with 1 and the message given.
hold_cause_fails = output=$$($(HOLD_CAUSES) --netlist $(HOLD_CASES)/$(1) --csv $(2) 2>&1); status=$$?; \
  echo "$$output" | tail -1; test $$status -eq 1 && echo "$$output" | grep -q "$(3)"

# The small netlist passes with all its rows, and must be rejected without
# one buffer's row, with a row of nine fields, with a statement that cannot
# be read, with two hold buffers in a loop that no chain reaches, without a
# CSV, and with more hold buffers than the limit.
hold-causes-fails:
	output=$$($(HOLD_CAUSES) --netlist $(HOLD_CASES)/tiny.v --csv $(HOLD_CASES)/good.csv) && echo "$$output" | tail -1
	$(call hold_cause_fails,tiny.v,$(HOLD_CASES)/missing_row.csv,hold buffer hold3 has no row)
	$(call hold_cause_fails,tiny.v,$(HOLD_CASES)/unparsed.csv,line 3 is not understood)
	$(call hold_cause_fails,unparsed.v,$(HOLD_CASES)/good.csv,cannot read statement)
	$(call hold_cause_fails,loop.v,$(HOLD_CASES)/good.csv,3 hold buffers sorted$(comma) but the netlist has 5)
	$(call hold_cause_fails,tiny.v,$(HOLD_CASES)/absent.csv,absent.csv is missing or empty)
	$(call hold_cause_fails,tiny.v,$(HOLD_CASES)/good.csv --limit 2,3 hold buffers$(comma) over the limit of 2)
	@echo "hold cause sorting rejects every bad input as it should"
