# pucch_rx functional mode (ps, fF)

# core clock, 983.04 MHz
create_clock -name clk -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock, 245.76 MHz
create_clock -name reg_clk -period 4069 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan is off in this mode. Holding both pins at 0 keeps the scan muxes and
# the reset bypass out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# RE ingest
set_input_delay {*}$core -max 410 [get_ports {re_valid re_data[*] re_tag[*]}]
set_input_delay {*}$core -min 0 [get_ports {re_valid re_data[*] re_tag[*]}]
set_output_delay {*}$core -max 410 [get_ports re_ready]
set_output_delay {*}$core -min 0 [get_ports re_ready]

# occasion descriptor
set_input_delay {*}$core -max 510 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 510 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# LLRs to the polar decoder
set_input_delay {*}$core -max 460 [get_ports llr_ready]
set_input_delay {*}$core -min 0 [get_ports llr_ready]
set_output_delay {*}$core -max 460 [get_ports {llr_valid llr_last llr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {llr_valid llr_last llr_data[*]}]

# UCI results
set_input_delay {*}$core -max 510 [get_ports uci_ready]
set_input_delay {*}$core -min 0 [get_ports uci_ready]
set_output_delay {*}$core -max 510 [get_ports {uci_valid uci_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {uci_valid uci_data[*]}]

# Scan ports carry no data in this mode. They get the budgets of the other
# ports on their edges, so the chain ends stay short paths after stitching.
set_input_delay {*}$core -max 410 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 510 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# register port
set register_side [at_mean_arrival reg_clk]
set_input_delay {*}$register_side -max 1600 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_side -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata[*]}]

# The register port crosses into the core through two-flop synchronizers and
# a four-phase handshake that holds the data bits stable. Bound the crossing
# to the specification's 1.0 ns instead of a phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no phase relation between the clocks, so no hold check on the crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# acknowledge and read data back into reg_clk, bounded like the forward way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no phase relation on the way back either
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The resets are asynchronous and reach only the clear pins of the reset
# synchronizers. Bound their spread across those flops to the same 1.0 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# an asynchronous input has no edge to hold against
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
