# Bus plan and pin order of the final layout, for the hand-off

.PHONY: bus-plan bus-plan-fails pin-order pin-order-fails

# Routed figures of the specification's bus plan: stations, nets, length by
# layer, repeaters and setup slack at the slow corner with the final SPEF
BUS_PLAN_DIR = $(LAYOUT_DIR)/bus_plan

bus-plan: $(LAYOUT_DIR)/6_2_final.odb flow/bus_plan.tcl
	mkdir -p $(BUS_PLAN_DIR)
	STAGE_INPUT=$< BUS_PLAN_DIR=$(BUS_PLAN_DIR) BUS_PLAN_SPEF=$(FINAL_DIR)/final.spef \
	  $(LAYOUT_RUN) -log $(BUS_PLAN_DIR)/bus_plan.log flow/bus_plan.tcl > /dev/null 2>&1 \
	  || (tail -20 $(BUS_PLAN_DIR)/bus_plan.log; exit 1)
	cat $(BUS_PLAN_DIR)/bus_plan.rst

# The script must stop on a station that matches nothing, here the return
# bus station misspelt.
bus-plan-fails: $(LAYOUT_DIR)/6_2_final.odb flow/bus_plan.tcl
	mkdir -p $(BUS_PLAN_DIR)/fault
	! STAGE_INPUT=$< BUS_PLAN_DIR=$(BUS_PLAN_DIR)/fault BUS_PLAN_SPEF=$(FINAL_DIR)/final.spef \
	  BUS_PLAN_MAP='ret_( return_(' \
	  $(LAYOUT_RUN) -log $(BUS_PLAN_DIR)/fault/bus_plan.log flow/bus_plan.tcl > /dev/null 2>&1
	grep -q "bus plan: return transform: station .*return_(.* matches nothing" $(BUS_PLAN_DIR)/fault/bus_plan.log
	@echo "bus plan stops on a station that matches nothing as it should"

# Pin order of the final DEF, by pin and by interface
pin-order: $(VIEW_DIR)/pin_order.csv

$(VIEW_DIR)/pin_order.csv: $(LAYOUT_DIR)/final.def flow/pin_order.py
	mkdir -p $(VIEW_DIR)
	python3 flow/pin_order.py --def $< --csv $@ --rst $(VIEW_DIR)/pin_order.rst
	cat $(VIEW_DIR)/pin_order.rst

# The pin order must reject a pin off the die boundary and a PINS section
# that does not parse, on copies of the final DEF's header and pins.
pin-order-fails: $(LAYOUT_DIR)/final.def flow/pin_order.py
	mkdir -p $(VIEW_DIR)/fault
	sed -n -e '1,/^DIEAREA/p' -e '/^PINS/,/^END PINS/p' $< > $(VIEW_DIR)/fault/pins.def
	sed -e '/^    - clk /,/PLACED/s/PLACED ( \([0-9]*\) /PLACED ( 4\1 /' $(VIEW_DIR)/fault/pins.def > $(VIEW_DIR)/fault/off_edge.def
	! python3 flow/pin_order.py --def $(VIEW_DIR)/fault/off_edge.def --csv $(VIEW_DIR)/fault/off_edge.csv \
	  --rst $(VIEW_DIR)/fault/off_edge.rst 2> $(VIEW_DIR)/fault/off_edge.log
	grep -q "pin clk is not on the die boundary" $(VIEW_DIR)/fault/off_edge.log
	sed -e '0,/+ LAYER /s//+ LAYR /' $(VIEW_DIR)/fault/pins.def > $(VIEW_DIR)/fault/unparsed.def
	! python3 flow/pin_order.py --def $(VIEW_DIR)/fault/unparsed.def --csv $(VIEW_DIR)/fault/unparsed.csv \
	  --rst $(VIEW_DIR)/fault/unparsed.rst 2> $(VIEW_DIR)/fault/unparsed.log
	grep -q "cannot parse pin .*: keyword LAYR" $(VIEW_DIR)/fault/unparsed.log
	@echo "pin order rejects a pin off the boundary and an unparsed pin as it should"

handoff: pin-order bus-plan
