# Clock trees, routing, fill, GDS and the layout side of sign-off, from the
# detailed placement of flow/flow.mk

export SDC_SHIFT = constraints/shift.sdc

# clock trees
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 40
export CTS_SETUP_MARGIN = 20
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_HOLD_MARGIN = 10
# clock gates by strength, for the slew repair after the tree is built
export CTS_GATE_CELLS = ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC
# slew aim at TT on the extraction rules' estimate (ps), 6 ps under the
# specification's 54 for routing
export CTS_SLEW_AIM = 48
# a bank gate's branch against its launching flops (ps), at SS and FF
export CTS_BRANCH_AIM = 1.5

# global routing
export MIN_CLOCK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ADJUSTMENTS = M2 0.3 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1
export PIN_EDGE_KEEPOUT = 0.2
export PIN_EDGE_KEEPOUT_MASTERS = fakeregfile_128x64
export CASE_FREE_PORTS = scan_en scan_mode
export ROUTE_SLEW_MARGIN = 10
export ROUTE_SETUP_MARGIN = 10
export ROUTE_HOLD_MARGIN = 10
export ROUTE_START_SLACK = -50
# setup slack (ps) that an SLVT cell's paths keep when it goes to LVT after
# the global-route repair: the sign-off goal of 30 ps at SS, which the
# global-route estimate reads some 18 ps low on the worst path
export VT_RECOVER_SLACK = 30

# antennas
export ANTENNA_MARGIN = 10

# ECO: a Tcl file of edits on the routed design; by default the hold ends
# that extraction reads under the reserve of the global-route repair
export ECO_EDITS ?= flow/eco_hold.tcl
# The routed hold repair keeps 2 ps over the global-route reserve: on the
# first release 1.5 layout, sign-off read 10.4 ps at FF where this repair,
# on the same extraction rules, had met 10.
export ECO_HOLD_MARGIN = 12

# fill and final files
export FILL_CELLS = $(foreach vt,$(LIB_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export NETLIST_LEAVE_OUT = $(TAP_CELL_NAME) $(FILL_CELLS)
export FINAL_DIR = $(LAYOUT_DIR)
export REPORT_DIR = $(LAYOUT_DIR)/reports
GDS_FILES = $(foreach vt,$(LIB_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

BACKEND_INPUTS = flow/open_corners.tcl $(SDC_SHIFT) flow/backend.mk

$(eval $(call layout_stage,4_1_cts,cts.tcl,$(LAYOUT_DIR)/3_5_detail.odb $(BACKEND_INPUTS) flow/scan_chain.tcl flow/scan_restitch.tcl flow/clock_branches.tcl))
$(eval $(call layout_stage,5_1_global_route,route_global.tcl,$(LAYOUT_DIR)/4_1_cts.odb $(BACKEND_INPUTS) flow/vt_recover.tcl))
$(eval $(call layout_stage,5_2_antenna,antenna.tcl,$(LAYOUT_DIR)/5_1_global_route.odb $(BACKEND_INPUTS)))
$(eval $(call layout_stage,5_3_detail_route,route_detail.tcl,$(LAYOUT_DIR)/5_2_antenna.odb $(BACKEND_INPUTS)))
$(eval $(call layout_stage,5_4_eco,eco.tcl,$(LAYOUT_DIR)/5_3_detail_route.odb $(BACKEND_INPUTS) $(ECO_EDITS)))
$(eval $(call layout_stage,6_1_fill,fill.tcl,$(LAYOUT_DIR)/5_4_eco.odb $(BACKEND_INPUTS)))
$(eval $(call layout_stage,6_2_final,final.tcl,$(LAYOUT_DIR)/6_1_fill.odb $(BACKEND_INPUTS)))

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/6_2_final.odb ;

# GDS: the final DEF with the cells' own layouts, by KLayout
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --lef $(LEF_FILES) --gds $(GDS_FILES) \
	  --tech $(GDS_LAYER_MAP) --allow-empty 'fake.*' -o $@ > $(LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/gds.log; exit 1)

# picture of the routed design, the grid left out
$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/routed_picture.log; exit 1)

.PHONY: ir-worst ir-worst-fails handoff cts global-route route final gds routed-picture layout-figures check-slvt-fails clock-report bumps check-bumps check-bumps-fails signoff-layout

cts: $(LAYOUT_DIR)/4_1_cts.odb
global-route: $(LAYOUT_DIR)/5_1_global_route.odb
route: $(LAYOUT_DIR)/5_3_detail_route.odb
final: $(LAYOUT_DIR)/6_2_final.odb
gds: $(LAYOUT_DIR)/final.gds
routed-picture: $(LAYOUT_DIR)/routed.png

# Skew and insertion delay at the registers and memory clock pins, by mode,
# tree and clock-gate level, on a stage's database (the final one by
# default), one corner a session
CLOCK_REPORT_STAGE ?= 6_2_final
CLOCK_CORNERS = SS TT FF
clock-report: $(LAYOUT_DIR)/$(CLOCK_REPORT_STAGE).odb
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner STAGE_INPUT=$< REPORT_DIR=$(REPORT_DIR) $(LAYOUT_RUN) flow/clock_report.tcl \
	    > $(LAYOUT_DIR)/clock_report_$$corner.log 2>&1 || { tail -20 $(LAYOUT_DIR)/clock_report_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_report_$(corner).rpt) > $(REPORT_DIR)/clock_report.rpt
	cat $(REPORT_DIR)/clock_report.rpt

# SLVT share, utilization and outline of the final DEF. The share is held to
# release 1.0's 5.5%, under the specification's 25%, and the check is seen to
# fail on a case with one SLVT cell in ten.
SLVT_SHARE_LIMIT ?= 5.5
layout-figures: $(LAYOUT_DIR)/final.def
	python3 flow/vt_share.py $< --limit $(SLVT_SHARE_LIMIT)
	python3 flow/outline.py --def $< --lef $(LEF_FILES)

check-slvt-fails:
	! python3 flow/vt_share.py tests/cases/vt/slvt_10.def --limit $(SLVT_SHARE_LIMIT)
	@echo "SLVT share check fails on a case over the limit as it should"

# supply feed points on the M9 straps, one a bump
bumps: $(LAYOUT_DIR)/final.def
	python3 flow/bumps.py --def $< --pitch 50 > $(LAYOUT_DIR)/bumps.toml
	cat $(LAYOUT_DIR)/bumps.toml

# The sign-off configuration's power sources must be those of the final DEF:
# the check compares them line by line, and is seen to fail on a copy of the
# configuration with one feed point moved.
BUMP_CONFIG ?= signoff/pucch_rx.toml
check-bumps: bumps
	python3 flow/check_bumps.py --config $(BUMP_CONFIG) --bumps $(LAYOUT_DIR)/bumps.toml

check-bumps-fails: bumps
	sed -e '/^sources.VDD/s/\["M9", \([0-9.]*\), /["M9", 1\1, /' signoff/pucch_rx.toml > $(LAYOUT_DIR)/bumps_fault.toml
	! python3 flow/check_bumps.py --config $(LAYOUT_DIR)/bumps_fault.toml --bumps $(LAYOUT_DIR)/bumps.toml
	@echo "bump check fails on a moved feed point as it should"

# Worst static drop of each rail and where it lies, read from a whole
# sign-off run's voltage maps (SIGNOFF_OUT is set in the Makefile).
IR_WORST = python3 flow/ir_worst.py --config signoff/pucch_rx.toml --def $(LAYOUT_DIR)/final.def \
  --lef $(patsubst %,$(PLATFORM_DIR)/lef/%.lef,$(MACROS))
ir-worst:
	$(IR_WORST) --ir $(SIGNOFF_OUT)/ir

# one map with a line cut short, and one rail's map missing
ir-worst-fails:
	rm -rf $(LAYOUT_DIR)/ir_fault && mkdir -p $(LAYOUT_DIR)/ir_fault
	head -1000 $(SIGNOFF_OUT)/ir/VDD.voltage.csv > $(LAYOUT_DIR)/ir_fault/VDD.voltage.csv
	echo "FILLER_0_1,VDD,M1,2.7540" >> $(LAYOUT_DIR)/ir_fault/VDD.voltage.csv
	cp $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(LAYOUT_DIR)/ir_fault/
	! $(IR_WORST) --ir $(LAYOUT_DIR)/ir_fault > $(LAYOUT_DIR)/ir_fault/cut.log
	grep -q "line 1001 is not understood" $(LAYOUT_DIR)/ir_fault/cut.log
	rm $(LAYOUT_DIR)/ir_fault/VSS.voltage.csv
	head -1000 $(SIGNOFF_OUT)/ir/VDD.voltage.csv > $(LAYOUT_DIR)/ir_fault/VDD.voltage.csv
	! $(IR_WORST) --ir $(LAYOUT_DIR)/ir_fault > $(LAYOUT_DIR)/ir_fault/missing.log
	grep -q "VSS.voltage.csv is missing" $(LAYOUT_DIR)/ir_fault/missing.log
	@echo "drop report fails on a cut line and a missing map as it should"

# the layout checks of sign-off, in a folder of their own
SIGNOFF_LAYOUT_CHECKS = placement,macros,grid,routing,slack,clocks,electrical
signoff-layout: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	signoff run signoff/pucch_rx.toml --only $(SIGNOFF_LAYOUT_CHECKS) --out build/signoff/backend

# Hand-off views: abstract LEF, a timing model for each corner, each in a
# session of its own so that no corner's delays leak into another's, and each
# mode's SDC as applied, beside the final netlist, DEF, SPEF and GDS. The SDCs
# leave out the driving cell, which a timing model would add to every arc.
VIEW_DIR = $(LAYOUT_DIR)/views
VIEW_CORNERS = SS TT FF

$(VIEW_DIR)/func_in.sdc: $(SDC_FILE)
	mkdir -p $(VIEW_DIR)
	grep -v "^set_driving_cell" $< > $@

$(VIEW_DIR)/shift_in.sdc: $(SDC_SHIFT)
	mkdir -p $(VIEW_DIR)
	grep -v "^set_driving_cell" $< > $@

$(VIEW_DIR)/pucch_rx_%.lib: $(LAYOUT_DIR)/6_2_final.odb $(VIEW_DIR)/func_in.sdc flow/views.tcl $(VIEW_TIMING_TCL)
	STAGE_INPUT=$< VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/func_in.sdc VIEW_SPEF=$(FINAL_DIR)/final.spef \
	  $(LAYOUT_RUN) -log $(VIEW_DIR)/views_$*.log flow/views.tcl > /dev/null 2>&1 || (tail -20 $(VIEW_DIR)/views_$*.log; exit 1)

$(VIEW_DIR)/pucch_rx_shift.sdc: $(LAYOUT_DIR)/6_2_final.odb $(VIEW_DIR)/shift_in.sdc flow/view_sdc.tcl
	STAGE_INPUT=$< VIEW_SDC=$(VIEW_DIR)/shift_in.sdc VIEW_OUTPUT=$@ \
	  $(LAYOUT_RUN) -log $(VIEW_DIR)/view_sdc.log flow/view_sdc.tcl > /dev/null 2>&1 || (tail -20 $(VIEW_DIR)/view_sdc.log; exit 1)

handoff: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pucch_rx_$(corner).lib) $(VIEW_DIR)/pucch_rx_shift.sdc $(LAYOUT_DIR)/final.gds
	ls $(VIEW_DIR)/pucch_rx.lef $(VIEW_DIR)/pucch_rx_func.sdc $(VIEW_DIR)/pucch_rx_shift.sdc $(VIEW_DIR)/pucch_rx_*.lib \
	  $(FINAL_DIR)/final.v $(FINAL_DIR)/final.def $(FINAL_DIR)/final.spef $(LAYOUT_DIR)/final.gds
