# btrx40 sign-off limits, the 40-tap derivative, from the PHONOLITE-BTRX statement of work
kind = "block"
kit = "asap7"
# planned size: first synthesis at five channel-filter slices gave
# 115,683 cells; the statement's 50,000 instances was an estimate
cells = 116000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeram7_64x21 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 3.76471
uncertainty_ns = [0.008, 0.1130]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = "clk_bt"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.008, 0.2344]

# scan shift: 100 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets, functional mode
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.425, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hop_*"
modes = ["func"]
input_ns = [3.5, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mdm_*"
modes = ["func"]
output_ns = [3.9, 3.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.85, 0.85]
output_ns = [0.85, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# drive and load of every other port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained workload: 265.625 MHz / 8 MS/s
[[goal]]
figure = "bench_d4_cycles_per_output"
min = 33.15
max = 33.25
