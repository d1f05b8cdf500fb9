# Hand-off views held to the final layout and to its flat port timing

VIEWS_CHECK_DIR ?= build/views_check
VIEWS_CHECK_LAYOUT ?= $(LAYOUT_DIR)
VIEWS_CHECK_VIEWS ?= $(VIEWS_CHECK_LAYOUT)/views
# Where the layout tool and the sign-off timer agree on a path, the model
# gives its flat slack within 1.5 ps. The smallest port hold slack is 8 ps
# (reg_ at FF), so a model error above 5 ps could hide a hold miss at the top.
VIEWS_CHECK_TOLERANCE ?= 5
VIEWS_CHECK_THREADS ?= 4

VIEWS_CHECK_DEF = $(VIEWS_CHECK_LAYOUT)/final.def
VIEWS_CHECK_SPEF = $(VIEWS_CHECK_LAYOUT)/final.spef
VIEWS_CHECK_LEF = $(VIEWS_CHECK_VIEWS)/pucch_rx.lef
VIEWS_CHECK_LIBERTY = $(foreach corner,SS TT FF,$(VIEWS_CHECK_VIEWS)/pucch_rx_$(corner).lib)
VIEWS_CHECK = python3 flow/check_views.py

.PHONY: check-views check-views-layout check-views-fails

# The layout and its views are taken as they are, by checksum. Naming them
# as prerequisites would let make rebuild the layout stages behind them.
$(VIEWS_CHECK_DIR)/layout.sum: FORCE
	mkdir -p $(@D)
	sha256sum $(VIEWS_CHECK_DEF) $(VIEWS_CHECK_SPEF) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(VIEWS_CHECK_DIR)/views.sum: FORCE
	mkdir -p $(@D)
	sha256sum $(VIEWS_CHECK_LEF) $(VIEWS_CHECK_LIBERTY) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(VIEWS_CHECK_DIR)/wrapper.v: $(VIEWS_CHECK_DIR)/layout.sum flow/check_views.py
	$(VIEWS_CHECK) wrapper --def $(VIEWS_CHECK_DEF) -o $@

# flat port timing of the layout, one corner a session
$(VIEWS_CHECK_DIR)/flat_%.tsv: $(VIEWS_CHECK_DIR)/layout.sum $(SDC_FUNC) flow/check_views.tcl
	VIEWS_MODE=flat VIEWS_CORNER=$* VIEWS_OUTPUT=$@ VIEWS_DEF=$(VIEWS_CHECK_DEF) VIEWS_SPEF=$(VIEWS_CHECK_SPEF) VIEWS_SDC=$(SDC_FUNC) \
	  openroad -no_init -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/check_views.tcl > $(@D)/flat_$*.log 2>&1 \
	  || (tail -20 $(@D)/flat_$*.log; exit 1)

# the same ports through the corner's timing model, as one cell in a wrapper
$(VIEWS_CHECK_DIR)/view_%.tsv: $(VIEWS_CHECK_DIR)/views.sum $(VIEWS_CHECK_DIR)/wrapper.v $(SDC_FUNC) flow/check_views.tcl
	VIEWS_MODE=view VIEWS_CORNER=$* VIEWS_OUTPUT=$@ VIEWS_LIBERTY=$(VIEWS_CHECK_VIEWS)/pucch_rx_$*.lib \
	  VIEWS_WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v VIEWS_SDC=$(SDC_FUNC) \
	  sta -no_init -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/check_views.tcl > $(@D)/view_$*.log 2>&1 \
	  || (tail -20 $(@D)/view_$*.log; exit 1)
	@! grep -E "Warning.* not found" $(@D)/view_$*.log

# abstract and ports, ahead of the slow timing sessions
check-views-layout:
	$(VIEWS_CHECK) layout --def $(VIEWS_CHECK_DEF) --lef $(VIEWS_CHECK_LEF) --liberty $(VIEWS_CHECK_LIBERTY)

# Every corner is timed both ways, and setup is held at SS and hold at FF.
check-views: check-views-layout $(foreach corner,SS TT FF,$(VIEWS_CHECK_DIR)/flat_$(corner).tsv $(VIEWS_CHECK_DIR)/view_$(corner).tsv)
	$(VIEWS_CHECK) timing --flat $(VIEWS_CHECK_DIR) --view $(VIEWS_CHECK_DIR) --tolerance $(VIEWS_CHECK_TOLERANCE)

# The check passes the views as they are and must reject a LEF with one pin
# moved by 1 um, a Liberty without one port, and a fast view that carries the
# slow corner's delays.
VIEWS_FAULT_DIR = $(VIEWS_CHECK_DIR)/fault
check-views-fails:
	rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)
	$(VIEWS_CHECK) layout --def $(VIEWS_CHECK_DEF) --lef $(VIEWS_CHECK_LEF) --liberty $(VIEWS_CHECK_LIBERTY) > $(VIEWS_FAULT_DIR)/good.log
	awk '/^  PIN re_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 1; $$5 += 1; pin = 0 } { print }' \
	  $(VIEWS_CHECK_LEF) > $(VIEWS_FAULT_DIR)/pucch_rx.lef
	$(VIEWS_CHECK) layout --def $(VIEWS_CHECK_DEF) --lef $(VIEWS_FAULT_DIR)/pucch_rx.lef --liberty $(VIEWS_CHECK_LIBERTY) \
	  > $(VIEWS_FAULT_DIR)/moved_pin.log; test $$? -eq 1
	grep -q "pin re_valid: shapes differ" $(VIEWS_FAULT_DIR)/moved_pin.log
	awk '/pin\("re_valid"\) \{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(VIEWS_CHECK_VIEWS)/pucch_rx_TT.lib > $(VIEWS_FAULT_DIR)/pucch_rx_TT.lib
	$(VIEWS_CHECK) layout --def $(VIEWS_CHECK_DEF) --lef $(VIEWS_CHECK_LEF) \
	  --liberty $(VIEWS_CHECK_VIEWS)/pucch_rx_SS.lib $(VIEWS_FAULT_DIR)/pucch_rx_TT.lib $(VIEWS_CHECK_VIEWS)/pucch_rx_FF.lib \
	  > $(VIEWS_FAULT_DIR)/missing_port.log; test $$? -eq 1
	grep -q "TT: port re_valid is missing" $(VIEWS_FAULT_DIR)/missing_port.log
	cp $(VIEWS_CHECK_VIEWS)/pucch_rx_SS.lib $(VIEWS_FAULT_DIR)/pucch_rx_FF.lib
	$(VIEWS_CHECK) layout --def $(VIEWS_CHECK_DEF) --lef $(VIEWS_CHECK_LEF) \
	  --liberty $(VIEWS_CHECK_VIEWS)/pucch_rx_SS.lib $(VIEWS_CHECK_VIEWS)/pucch_rx_TT.lib $(VIEWS_FAULT_DIR)/pucch_rx_FF.lib \
	  > $(VIEWS_FAULT_DIR)/slow_fast_view.log; test $$? -eq 1
	grep -q "FF clock-to-output of .* is not below SS" $(VIEWS_FAULT_DIR)/slow_fast_view.log
	@echo "views check rejects the moved pin, the missing port and the slow fast view as it should"
