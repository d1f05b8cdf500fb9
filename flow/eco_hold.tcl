# ECO edits: hold ends that extraction reads under the reserve
#
# Hold repair before routing works to estimates of the wires. On the first
# routed layout with the reg_clk chain fitted to the extraction rules and the
# SLVT recovery, sign-off's timing read four register-port inputs (reg_wdata
# into u_regs.wdata_q) at 8.8 to 9.7 ps of hold at FF in func, under the
# 10 ps reserve that the estimates had met. The routed design is extracted
# here with the rules that sign-off extracts with, and only the ends under
# the reserve are padded (five ends, four buffers and one resized cell in
# that layout).
#
# Sourced by eco.tcl between global_route -start_incremental and
# detailed_placement.

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
puts [format "eco: hold on extracted wires, %.2f ps at func_fast, %.2f ps at shift_fast" \
  [worst_slack -min -scene func_fast] [worst_slack -min -scene shift_fast]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
puts [format "eco: hold after repair, %.2f ps at func_fast, %.2f ps at shift_fast; setup %.2f ps at func_slow" \
  [worst_slack -min -scene func_fast] [worst_slack -min -scene shift_fast] [worst_slack -max -scene func_slow]]
