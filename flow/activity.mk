# Clock activity and clock power of the macro pins and register banks on the sustained workload

ACTIVITY_DIR ?= build/activity
ACTIVITY_DESIGN = $(ACTIVITY_DIR)/design.json
ACTIVITY_VCD = $(ACTIVITY_DIR)/workload.vcd
ACTIVITY_CASES = $(ACTIVITY_DIR)/cases
ACTIVITY_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  $(patsubst %,$(PLATFORM_DIR)/lib/NLDM/%.lib,$(MACROS))
# Synthesis maps the registers to DFFHQNx1, which the scan swap makes SDFHx1.
ACTIVITY_FLOP = SDFHx1_ASAP7_75t_R
# clock slew at TT in the sign-off runs of releases 1.0 to 1.2
ACTIVITY_SLEW_PS = 30
# A macro read bit drives one cell input and the wire past the macro's halo,
# 4 to 18 fF in the routed layout of release 1.3.
ACTIVITY_MACRO_LOAD_FF = 12
ACTIVITY = python3 flow/activity.py --top $(DESIGN_NAME) --liberty $(ACTIVITY_LIBERTY) \
  --flop $(ACTIVITY_FLOP) --slew $(ACTIVITY_SLEW_PS) --macro-load $(ACTIVITY_MACRO_LOAD_FF) --design $(ACTIVITY_DESIGN)

.PHONY: activity activity-fails macro-power macro-power-fails

# The RTL flattened, with memories as flops and each flop named after the
# register it belongs to. Wide write enables are not widened into shared
# words, so that every array element keeps the name the dump gives it.
$(ACTIVITY_DESIGN): $(RTL_FILES) flow/activity.mk
	mkdir -p $(@D)
	yosys -q -l $(ACTIVITY_DIR)/yosys.log -p "read_liberty -lib $(ACTIVITY_LIBERTY); \
	  read_slang --allow-use-before-declare --ignore-assertions --top $(DESIGN_NAME) $(RTL_FILES); \
	  hierarchy -top $(DESIGN_NAME); proc; opt_expr; opt_clean; \
	  memory -nordff -nowiden; opt_expr; opt_merge; opt_clean; opt_dff; opt_merge; opt_clean; \
	  rename -wire -suffix .q t:\$$*dff*; flatten; opt_clean; write_json $@"

$(ACTIVITY_VCD): $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) tools/tools.mk
	mkdir -p $(@D)
	$(MAKE) --no-print-directory sim TEST=workload SIM_RUN="$(SIM_RUN) $(SIM_DUMP) $@" > $(ACTIVITY_DIR)/workload.log 2>&1 \
	  || (tail -20 $(ACTIVITY_DIR)/workload.log; rm -f $@; exit 1)
	@grep -q "BENCH PASS" $(ACTIVITY_DIR)/workload.log || (tail -20 $(ACTIVITY_DIR)/workload.log; rm -f $@; exit 1)

activity: $(ACTIVITY_DESIGN) $(ACTIVITY_VCD)
	$(ACTIVITY) --vcd $(ACTIVITY_VCD) --table $(ACTIVITY_DIR)/activity.rpt

# One bad dump: the script must exit with 1 and the message given.
activity_fails = output=$$($(ACTIVITY) --vcd $(1) --table $(ACTIVITY_CASES)/activity.rpt 2>&1); status=$$?; \
  echo "$$output" | tail -1; test $$status -eq 1 && echo "$$output" | grep -q "$(2)"

# The bad dumps are cut from the workload's: one without the gated clock of
# the first ring bank under any of its names, one empty, and one with a
# line that is no value change.
activity-fails: $(ACTIVITY_DESIGN) $(ACTIVITY_VCD)
	mkdir -p $(ACTIVITY_CASES)
	code=$$(awk '$$1 == "$$scope" { path = path "." $$3 } $$1 == "$$upscope" { sub(/\.[^.]*$$/, "", path) } \
	  $$1 == "$$var" && $$5 == "macro_clk" && path ~ /\.u_ring\.u_bank0$$/ { print $$4; exit } \
	  $$1 == "$$enddefinitions" { exit }' $(ACTIVITY_VCD)); \
	  test -n "$$code" && code="$$code" awk '!($$1 == "$$var" && $$4 == ENVIRON["code"]) && $$0 != "0" ENVIRON["code"] \
	  && $$0 != "1" ENVIRON["code"] && $$0 != "x" ENVIRON["code"] && $$0 != "z" ENVIRON["code"] \
	  && !($$1 ~ /^b/ && $$2 == ENVIRON["code"])' \
	  $(ACTIVITY_VCD) | head -n 2000000 > $(ACTIVITY_CASES)/missing.vcd
	: > $(ACTIVITY_CASES)/empty.vcd
	awk 'NR == 1500000 { print "not a value change" } { print }' $(ACTIVITY_VCD) | head -n 2000000 > $(ACTIVITY_CASES)/unparsed.vcd
	$(call activity_fails,$(ACTIVITY_CASES)/missing.vcd,gated clock of u_ring.u_bank0.u_cg)
	$(call activity_fails,$(ACTIVITY_CASES)/empty.vcd,empty.vcd is empty)
	$(call activity_fails,$(ACTIVITY_CASES)/unparsed.vcd,line 1500000 is not understood)
	@echo "activity table rejects every bad dump as it should"

# The table's macro power by type against the views' power in a sign-off.
# It runs after a whole sign-off, since the sign-off writes its power by
# instance only at its end, and so it stays out of make signoff.
# From release 1.5, 0.1 mW under the power goal stays free for a later
# change, several times what an ECO of a few dozen gates draws.
MACRO_POWER_RESERVE ?= 0.1
MACRO_POWER = python3 flow/macro_power.py --table $(ACTIVITY_DIR)/activity.rpt --limits signoff/$(DESIGN_NAME).limits.toml \
  --report $(SIGNOFF_OUT)/report.json --config signoff/$(DESIGN_NAME).toml --reserve $(MACRO_POWER_RESERVE)
MACRO_POWER_INSTANCES = $(SIGNOFF_OUT)/power/instances.tsv
MACRO_POWER_CASES = build/macro_power/cases

macro-power:
	$(MACRO_POWER) --instances $(MACRO_POWER_INSTANCES)

macro_power_fails = output=$$($(MACRO_POWER) --instances $(1) 2>&1); status=$$?; \
  echo "$$output" | tail -1; test $$status -eq 1 && echo "$$output" | grep -q "$(2)"

# The bad power files are cut from the sign-off's: one without the 256x64
# memories, one with their figures doubled, one with a line that is no
# figure, one missing, a report whose power is over its goal, and the
# sign-off's own report with a reserve that it cannot keep.
macro-power-fails:
	mkdir -p $(MACRO_POWER_CASES)
	awk -F '\t' '$$2 != "fakeram_256x64"' $(MACRO_POWER_INSTANCES) > $(MACRO_POWER_CASES)/no_type.tsv
	awk 'BEGIN { FS = OFS = "\t" } $$2 == "fakeram_256x64" { $$3 *= 2; $$4 *= 2; $$5 *= 2; $$6 *= 2 } { print }' \
	  $(MACRO_POWER_INSTANCES) > $(MACRO_POWER_CASES)/doubled.tsv
	awk 'NR == 1000 { print "not a figure" } { print }' $(MACRO_POWER_INSTANCES) > $(MACRO_POWER_CASES)/unparsed.tsv
	$(call macro_power_fails,$(MACRO_POWER_CASES)/no_type.tsv,no_type.tsv has no fakeram_256x64)
	$(call macro_power_fails,$(MACRO_POWER_CASES)/doubled.tsv,^fakeram_256x64 .* FAIL$$)
	$(call macro_power_fails,$(MACRO_POWER_CASES)/unparsed.tsv,line 1000 is not understood)
	$(call macro_power_fails,$(MACRO_POWER_CASES)/absent.tsv,cannot read $(MACRO_POWER_CASES)/absent.tsv)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = 60.0; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_OUT)/report.json $(MACRO_POWER_CASES)/report.json
	$(call macro_power_fails,$(MACRO_POWER_INSTANCES) --report $(MACRO_POWER_CASES)/report.json,^power_mw with the input buses: .* FAIL$$)
	$(call macro_power_fails,$(MACRO_POWER_INSTANCES) --reserve 40,^power_mw with the input buses: .* less a reserve of 40.* FAIL$$)
	@echo "macro power comparison rejects every bad power file as it should"

# The sign-off's power by instance summed by class (registers, clock tree
# above, between and below the gates, hold buffers, logic) and by unit, over
# the final netlist. Like macro-power it runs after a whole sign-off.
POWER_SPLIT = python3 flow/power_split.py --netlist $(LAYOUT_DIR)/final.v
POWER_SPLIT_CASES = build/power_split/cases

.PHONY: power-split power-split-fails

power-split:
	$(POWER_SPLIT) --instances $(MACRO_POWER_INSTANCES)

# one power file with a line cut short, one with an instance the netlist lacks
power-split-fails:
	mkdir -p $(POWER_SPLIT_CASES)
	awk 'NR == 500 { print "u_seq.cost" } { print }' $(MACRO_POWER_INSTANCES) > $(POWER_SPLIT_CASES)/cut.tsv
	awk 'BEGIN { OFS = "\t" } { print } END { print "u_seq.spare", "BUFx2_ASAP7_75t_R", 0, 0, 0, 0 }' \
	  $(MACRO_POWER_INSTANCES) > $(POWER_SPLIT_CASES)/stranger.tsv
	! $(POWER_SPLIT) --instances $(POWER_SPLIT_CASES)/cut.tsv > $(POWER_SPLIT_CASES)/cut.log
	grep -q "line 500 is not understood" $(POWER_SPLIT_CASES)/cut.log
	! $(POWER_SPLIT) --instances $(POWER_SPLIT_CASES)/stranger.tsv > $(POWER_SPLIT_CASES)/stranger.log
	grep -q "u_seq.spare is not in" $(POWER_SPLIT_CASES)/stranger.log
	@echo "power split rejects every bad power file as it should"
