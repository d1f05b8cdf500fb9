# Scan chain check and shift flush of the placed design, included after flow/flow.mk

include tools/scan.mk

LAYOUT_DIR ?= build/layout
SCAN_DIR ?= build/scan
SCAN_STAGE ?= 3_5_detail
SCAN_CHAINS ?= 8
SCAN_NETLIST = $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_TABLE = $(SCAN_DIR)/chains/scan_chains.txt
SCAN_CHECK = python3 flow/scan_chains.py --lef $(LEF_FILES) --chains $(SCAN_CHAINS)

.PHONY: scan-chains scan-flush scan-flush-fails

# The stage's DEF comes from make place, and every stage from 3_2_stitch on
# has the chains. The netlist leaves out the tap and fill cells, which have no
# model.
$(SCAN_NETLIST): $(LAYOUT_DIR)/$(SCAN_STAGE).def
	mkdir -p $(SCAN_DIR)
	( echo 'foreach lef {$(LEF_FILES)} { read_lef $$lef }'; \
	  echo 'read_def $<'; \
	  echo 'write_verilog -remove_cells {$(TAP_CELL_NAME) $(FILL_CELLS)} $@' ) > $(SCAN_DIR)/netlist.tcl
	$(SCAN_LAYOUT_RUN) $(SCAN_DIR)/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || (tail -20 $(SCAN_DIR)/netlist.log; exit 1)

# order, length and parity of every chain, checked
$(SCAN_TABLE): $(SCAN_NETLIST) flow/scan_chains.py
	mkdir -p $(@D)
	$(SCAN_CHECK) $< --out $(@D) > $(SCAN_DIR)/chains.log || (cat $(SCAN_DIR)/chains.log; exit 1)
	cat $(SCAN_DIR)/chains.log

scan-chains: $(SCAN_TABLE)

# The kit models the RVT cells only. Its LVT and SLVT cells do the same, so
# renamed copies stand in for them, kept outside the repository.
SCAN_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_MODELS = $(SCAN_CELLS) $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v

$(SCAN_DIR)/cells/asap7_%.v: $(SCAN_CELLS)
	mkdir -p $(@D)
	( echo '`timescale 1ns/10ps'; \
	  awk '/^module/ { copy = 1 } copy { print } /^endmodule/ { copy = 0 }' $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' ) > $@

# one flush of a netlist with a chain table, into a log
scan_flush = /usr/bin/time -f "scan flush %e s %M kB" -o $(3).time \
  $(SCAN_SIM) $(SCAN_MODELS) $(1) tb/scan_flush_tb.sv --top scan_flush_tb +chains=$(2) > $(3) 2>&1

scan-flush: $(SCAN_TABLE) $(SCAN_MODELS)
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_TABLE),$(SCAN_DIR)/flush.log); status=$$?; \
	  grep "^scan_flush:" $(SCAN_DIR)/flush.log; cat $(SCAN_DIR)/flush.log.time; exit $$status
	grep -qx "BENCH PASS" $(SCAN_DIR)/flush.log
	@echo "every scan chain shifts the pattern through"

# Chain 3 is cut halfway in one copy of the netlist and has an inverter
# added there in another. The flush with the intact table must fail on
# both, and the chain check must reject the cut, and a chain whose first
# lockup latch is bypassed. In a last copy one flop of chain 3 is skipped
# and its scan input put on a spare flop's tie net. The chain check must
# reject it, since only spare_ names are exempt, and the flush must fail.
SCAN_FAULT_DIR = $(SCAN_DIR)/fault

scan-flush-fails: $(SCAN_TABLE) $(SCAN_MODELS)
	mkdir -p $(SCAN_FAULT_DIR)
	for fault in cut invert; do \
	  $(SCAN_CHECK) $(SCAN_NETLIST) --fault $$fault --fault-chain 3 --fault-out $(SCAN_FAULT_DIR)/$$fault.v || exit 1; \
	  $(call scan_flush,$(SCAN_FAULT_DIR)/$$fault.v,$(SCAN_TABLE),$(SCAN_FAULT_DIR)/$$fault.log) && exit 1; \
	  grep "^scan_flush: chain 3" $(SCAN_FAULT_DIR)/$$fault.log; \
	  grep -x "BENCH FAIL: 1 of $(SCAN_CHAINS) chains" $(SCAN_FAULT_DIR)/$$fault.log || exit 1; \
	done
	$(SCAN_CHECK) $(SCAN_FAULT_DIR)/cut.v > $(SCAN_FAULT_DIR)/cut_chains.log; test $$? -eq 1
	grep "FAULT" $(SCAN_FAULT_DIR)/cut_chains.log
	grep -q "scan input not connected" $(SCAN_FAULT_DIR)/cut_chains.log
	$(SCAN_CHECK) $(SCAN_NETLIST) --fault unlatch --fault-out $(SCAN_FAULT_DIR)/unlatch.v
	$(SCAN_CHECK) $(SCAN_FAULT_DIR)/unlatch.v > $(SCAN_FAULT_DIR)/unlatch_chains.log; test $$? -eq 1
	grep "FAULT" $(SCAN_FAULT_DIR)/unlatch_chains.log
	grep -q "without a lockup latch" $(SCAN_FAULT_DIR)/unlatch_chains.log
	$(SCAN_CHECK) $(SCAN_NETLIST) --fault skip --fault-chain 3 --fault-out $(SCAN_FAULT_DIR)/skip.v
	$(SCAN_CHECK) $(SCAN_FAULT_DIR)/skip.v > $(SCAN_FAULT_DIR)/skip_chains.log; test $$? -eq 1
	grep "spares outside the chains" $(SCAN_FAULT_DIR)/skip_chains.log
	grep "FAULT 1 scan flops belong to no chain" $(SCAN_FAULT_DIR)/skip_chains.log
	$(call scan_flush,$(SCAN_FAULT_DIR)/skip.v,$(SCAN_TABLE),$(SCAN_FAULT_DIR)/skip.log) && exit 1; \
	  grep -x "BENCH FAIL: 1 of $(SCAN_CHAINS) chains" $(SCAN_FAULT_DIR)/skip.log
	@echo "the flush and the chain check reject the broken chains as they should"
