# Spare cell check of the final layout, included after flow/flow.mk

SPARE_CASES = tests/cases/spares
SPARE_CHECK = python3 flow/spare_check.py --lef $(LEF_FILES)

.PHONY: check-spares check-spares-fails

# The layout is taken as it is. Naming its database as a prerequisite would
# let make rebuild the stages behind it.
check-spares:
	mkdir -p $(LAYOUT_DIR)/reports
	$(SPARE_CHECK) --def $(LAYOUT_DIR)/final.def --netlist $(NETLIST) \
	  --mix $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) $(SPARE_CELLS) > $(LAYOUT_DIR)/reports/spares.rpt; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/spares.rpt; exit $$status

# One bad case: the check must exit with 1 and print the message given.
spare_check_fails = output=$$($(SPARE_CHECK) $(1) 2>&1); status=$$?; \
  echo "$$output" | grep -m 1 "FAIL"; test $$status -eq 1 && echo "$$output" | grep -q "$(2)"

# The two small clusters of good.def reach its four cells, and the check
# passes. It must fail on a cell 25 um from both clusters, on a share over
# what the two clusters hold (raised, since the netlist has five cells), on a
# spare output on a net, on a cluster without its flop, on a spare flop on
# the clock, on a placement it cannot read, on no spares and on no netlist.
check-spares-fails:
	output=$$($(SPARE_CHECK) --def $(SPARE_CASES)/good.def --netlist $(SPARE_CASES)/tiny.v) && echo "$$output" | tail -1
	$(call spare_check_fails,--def $(SPARE_CASES)/far_cell.def --netlist $(SPARE_CASES)/tiny.v,1 standard cells lie over 20 um from every spare cluster$(comma) the farthest u_core.u_far)
	$(call spare_check_fails,--def $(SPARE_CASES)/good.def --netlist $(SPARE_CASES)/tiny.v --share 600,26 spare cells are 520.00% of 5 synthesized cells$(comma) under 600%)
	$(call spare_check_fails,--def $(SPARE_CASES)/output_connected.def --netlist $(SPARE_CASES)/tiny.v,spare_1_nand2x1_3 output Y is on net n_eco)
	$(call spare_check_fails,--def $(SPARE_CASES)/no_flop.def --netlist $(SPARE_CASES)/tiny.v,cluster spare_1 lacks 1 SDFHx1_ASAP7_75t_R)
	$(call spare_check_fails,--def $(SPARE_CASES)/live_clock.def --netlist $(SPARE_CASES)/tiny.v,spare flop spare_0_sdfhx1_10 has its clock pin on net clk)
	$(call spare_check_fails,--def $(SPARE_CASES)/unread_line.def --netlist $(SPARE_CASES)/tiny.v,line 10: placement of u_core.u_buf not understood)
	$(call spare_check_fails,--def $(SPARE_CASES)/none.def --netlist $(SPARE_CASES)/tiny.v,none.def holds no spare cells)
	$(call spare_check_fails,--def $(SPARE_CASES)/good.def --netlist $(SPARE_CASES)/absent.v,absent.v is missing or empty)
	@echo "spare check rejects every bad case as it should"
