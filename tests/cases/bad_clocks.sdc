# ==============================================================================
# bad_clocks.sdc : functional mode with a late converter clock
# ==============================================================================
source constraints/func.sdc

# 200 ps of source latency takes the clk_adc insertion over its limit, and a
# 1 ps clock-path slew limit makes every clock pin too slow.
set_clock_latency -source 200.0 [get_clocks clk_adc]
set_max_transition 1.0 -clock_path [all_clocks]
