# pucch_rx scan shift mode (ps, fF)

# One tester clock drives both clock ports in shift.
create_clock -name tester_clk -period 10000 [get_ports {clk reg_clk}]
set_clock_uncertainty -setup 30 [get_clocks tester_clk]
set_clock_uncertainty -hold 8 [get_clocks tester_clk]

# Shift holds scan_en and scan_mode at 1: every scan flop takes its scan
# input, the clock gates are open and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file views are typical only, so their own delays
# carry 10% instead of 5%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# tester interface, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival tester_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 3000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
