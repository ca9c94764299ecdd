# Ambleside-FEC demapper and LDPC decoder macro, 140 MHz speed grade: targets of the implementation
# specification, with the same outline, pins and port budgets as the 120 MHz macro
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 standard cells planned; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# the only functional clock, 140 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# slot input from the detector front end
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# phase correction to the front end's time-to-digital converter
[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 4.2]

# decoded output to the framer
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.7]

# every port, clock included, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# one codeword per 12,288 cycles (5.8 Mb/s decoded at 140 MHz), from the sustained bench run
[[goal]]
figure = "bench_codeword_cycles"
max = 12288

[[goal]]
figure = "decoded_mbps"
value = "512.0 * 1000.0 / (period_ns * bench_codeword_cycles)"
min = 5.8

# first output word exactly 12,160 cycles after the codeword's last slot, in every run
[[goal]]
figure = "bench_min_latency_cycles"
min = 12160

[[goal]]
figure = "bench_max_latency_cycles"
max = 12160

# the 120 MHz macro's outline: die 2,006.4 by 1,345.68 um (2,699,972 um2)
[[goal]]
figure = "die_area_um2"
max = 2700000
