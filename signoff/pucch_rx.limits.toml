# Isar-PUCCH receiver, flat level pucch_rx: the specification's limits
kind = "block"
kit = "asap7"

# Planned size at one lane. The first estimate was about 50,000 cells; the
# first synthesis of the whole design at one lane gave about 109,000, and the
# plan takes that. The size check allows 1.5 times this figure.
cells = 110000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power for the static drop
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.0, fakeregfile_128x64 = 1.0 }

# crossings between reg_clk and clk, and the asynchronous resets
[timing]
max_delay_ns = 1.0

# core clock, 983.04 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

# register port clock, 245.76 MHz, asynchronous
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# RE ingest, both directions of the handshake
[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# occasion descriptor
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# register port, against reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# LLRs to the polar decoder
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

# UCI results
[[timing.port]]
name = ["uci_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# tester interface in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# throughput: three ring passes of 1,344 REs at four cycles per RE
[[goal]]
figure = "bench_occasion_interval_cycles"
max = 16128

# last RE of a full-size occasion in, to its result out (HARQ timing)
[[goal]]
figure = "bench_occasion_latency_cycles"
max = 20000

# rebuilt symbol to covariance accumulator
[[goal]]
figure = "bench_return_latency_cycles"
max = 12

# Outline of the clock-gated netlist at 52% starting utilization, 2:1:
# 631 rows, core 340.74 x 170.37 um, die 345.06 x 172.53 um. The outline
# of the RTL frozen before clock gating was 353.70 x 176.85 um.
[[goal]]
figure = "die_area_um2"
min = 59533
max = 59534
