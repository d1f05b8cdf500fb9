# Synthesis and layout of pucch_rx to detailed placement

include tools/tools.mk
include flow/config.mk

SYNTH_DIR ?= build/synth
LAYOUT_DIR ?= build/layout
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC ?= constraints/func.sdc
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

LIB_VT = R L SL
LIB_GROUPS = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export LIB_FILES = $(foreach vt,$(LIB_VT),$(patsubst %,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_%,$(subst %VT,$(vt)VT,$(LIB_GROUPS)))) \
  $(patsubst %,$(PLATFORM_DIR)/lib/NLDM/%.lib,$(MACROS))
export LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LIB_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(patsubst %,$(PLATFORM_DIR)/lef/%.lef,$(MACROS))
export FLOW_DIR = $(CURDIR)/flow
export SDC_FILE = $(SYNTH_DIR)/$(DESIGN_NAME).sdc
export NETLIST

# A stage reruns only when the checksum of its inputs changes, not on a newer
# timestamp: the stamp is rewritten only when the sum differs.
checksum = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && (cmp -s $@.new $@ && rm $@.new || mv $@.new $@)

.DELETE_ON_ERROR:

.PHONY: FORCE synth unit-cells floorplan place picture summary check-floorplan check-floorplan-fails equivalence

# Synthesis reads a copy of the RTL taken with its checksum, so that the
# equivalence check later compares the netlist with exactly that text while
# the RTL moves on.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_DIR)/inputs.sum: $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) flow/config.mk FORCE
	@rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@sha256sum $(SYNTH_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) flow/config.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(NETLIST): $(SYNTH_DIR)/inputs.sum
	/usr/bin/time -f "synthesis %e s %M kB" -o $(SYNTH_DIR)/synth.time \
	  $(SYNTH_RUN) $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_CHECK)
	cp $(SDC_FUNC) $(SDC_FILE)
	@$(SYNTH_FIGURES)

$(SDC_FILE): $(NETLIST) ;

synth: $(NETLIST)

# cells and registers of the synthesized netlist by unit
unit-cells: $(NETLIST)
	python3 flow/unit_cells.py $<

# One layout stage: name, script, inputs. The stage reads the previous one's
# database and writes its own database and DEF.
define layout_stage
$(LAYOUT_DIR)/$(1).sum: flow/$(2) $(3) $(SDC_FILE) flow/open.tcl flow/save.tcl flow/config.mk FORCE
	@$$(checksum)

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	@echo "layout stage $(1)"
	@mkdir -p $(LAYOUT_DIR)/reports
	@STAGE_INPUT=$(filter %.odb,$(3)) STAGE_OUTPUT=$(LAYOUT_DIR)/$(1) REPORT_DIR=$(LAYOUT_DIR)/reports \
	  /usr/bin/time -f "$(1) %e s %M kB" -o $(LAYOUT_DIR)/$(1).time \
	  $(LAYOUT_RUN) -log $(LAYOUT_DIR)/$(1).log flow/$(2) > /dev/null 2>&1 || (tail -30 $(LAYOUT_DIR)/$(1).log; exit 1)
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(LAYOUT_DIR)/$(1).log
	@cat $(LAYOUT_DIR)/$(1).time
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan.tcl,$(NETLIST)))
$(eval $(call layout_stage,2_2_macros,macros.tcl,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pins,pins.tcl,$(LAYOUT_DIR)/2_2_macros.odb))
$(eval $(call layout_stage,2_4_taps,taps.tcl,$(LAYOUT_DIR)/2_3_pins.odb))
$(eval $(call layout_stage,2_5_grid,grid.tcl,$(LAYOUT_DIR)/2_4_taps.odb))
$(eval $(call layout_stage,2_6_scan,scan_swap.tcl,$(LAYOUT_DIR)/2_5_grid.odb))
$(eval $(call layout_stage,3_1_global,global_place.tcl,$(LAYOUT_DIR)/2_6_scan.odb))
$(eval $(call layout_stage,3_2_stitch,scan_stitch.tcl,$(LAYOUT_DIR)/3_1_global.odb flow/scan_chain.tcl))
$(eval $(call layout_stage,3_3_repair_design,repair_design.tcl,$(LAYOUT_DIR)/3_2_stitch.odb))
$(eval $(call layout_stage,3_4_repair_timing,repair_timing.tcl,$(LAYOUT_DIR)/3_3_repair_design.odb))
$(eval $(call layout_stage,3_5_detail,detail_place.tcl,$(LAYOUT_DIR)/3_4_repair_timing.odb))

floorplan: $(LAYOUT_DIR)/2_6_scan.odb
place: $(LAYOUT_DIR)/3_5_detail.odb

# picture of the placed design, drawn by OpenROAD from the DEF
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/3_5_detail.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/3_5_detail.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/picture.log; exit 1)

picture: $(LAYOUT_DIR)/placed.png

# floorplan and scan targets held to the plan
FLOORPLAN_CHECK = python3 flow/check_floorplan.py --config flow/config.mk --lef $(LEF_FILES)

check-floorplan: $(LAYOUT_DIR)/3_5_detail.odb
	$(FLOORPLAN_CHECK) --floorplan $(LAYOUT_DIR)/2_1_floorplan.def --placed $(LAYOUT_DIR)/3_5_detail.def \
	  $(if $(wildcard signoff/pending),--pending signoff/pending)

# The check must reject a layout with a cell in a channel, a flipped macro,
# a pin on the north edge and no scan chains. In chains.def a design flop
# has its scan input on a spare's tie net: the spare flop is exempt by its
# name, and the design flop must still fail.
check-floorplan-fails:
	mkdir -p $(LAYOUT_DIR)
	$(FLOORPLAN_CHECK) --floorplan tests/cases/floorplan/bad_placed.def --placed tests/cases/floorplan/bad_placed.def \
	  > $(LAYOUT_DIR)/check_floorplan_fails.log; test $$? -eq 1
	grep -q "lies in the channel keep-out" $(LAYOUT_DIR)/check_floorplan_fails.log
	grep -q "u_ring.u_bank0.u_macro is N, planned S" $(LAYOUT_DIR)/check_floorplan_fails.log
	grep -q "pin llr_valid is on the north side" $(LAYOUT_DIR)/check_floorplan_fails.log
	grep -q "scan chain 0 does not run" $(LAYOUT_DIR)/check_floorplan_fails.log
	$(FLOORPLAN_CHECK) --floorplan tests/cases/floorplan/chains.def --placed tests/cases/floorplan/chains.def \
	  > $(LAYOUT_DIR)/check_floorplan_chains.log; test $$? -eq 1
	grep "scan: 9 scan flops, 1 spares outside the chains" $(LAYOUT_DIR)/check_floorplan_chains.log
	grep "1 scan flops are on no chain, for example u_dec.stray_reg" $(LAYOUT_DIR)/check_floorplan_chains.log
	@echo "floorplan check rejects the bad layouts as it should"

# run times and the main figures of synthesis and placement
summary:
	@cat $(SYNTH_DIR)/synth.time $(wildcard $(LAYOUT_DIR)/*.time)
	@$(SYNTH_FIGURES)
	@cat $(LAYOUT_DIR)/reports/place_slack.rpt $(LAYOUT_DIR)/reports/place_tns.rpt $(LAYOUT_DIR)/reports/place_area.rpt $(LAYOUT_DIR)/reports/place_vt.rpt
