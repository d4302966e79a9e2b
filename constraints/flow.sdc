# ==============================================================================
# flow.sdc : functional constraints with the test inputs free
# ==============================================================================
source constraints/func.sdc

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
# Released so that placement and repair see the shift paths through the scan
# inputs, and hold repair covers them. Sign-off holds both by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Both are static in each mode, and scan_en could change at most once a
# 10 ns shift cycle. They get a clock only so that every scan enable, divider
# gate and reset bypass has a bound, which is one shift cycle from the port,
# whatever the clock of the register they reach.
set_input_delay -clock clk_adc 0.0 [get_ports {test_mode scan_en}]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# Hold repair takes the converter inputs at zero external delay, as
# shift.sdc times them, since the flow times func alone.
set_input_delay -min {*}$converter 0.0 [get_ports {adc_i[*] adc_q[*] adc_valid}]
