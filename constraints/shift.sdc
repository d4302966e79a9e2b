# ==============================================================================
# shift.sdc : btrx scan shift mode
# ==============================================================================
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# test_mode opens both divider gates, so the clk_d2 and clk_d4 registers shift
# on clk_adc, and holds every reset synchronizer output released.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks: 100 MHz shift on all three ports
# ------------------------------------------------------------------------------
# Chains 0 to 5 shift on clk_adc through the opened divider gates, chain 6 on
# clk_cfg and chain 7 on clk_bt.
create_clock -name clk_adc -period 10000.0 [get_ports clk_adc]
create_clock -name clk_cfg -period 10000.0 [get_ports clk_cfg]
create_clock -name clk_bt  -period 10000.0 [get_ports clk_bt]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ------------------------------------------------------------------------------
# Ports: drive, load and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [get_ports *]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The macros have a typical view only, which stands in for every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# ------------------------------------------------------------------------------
# Ports: bounds from the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set converter [at_mean_arrival clk_adc]
set modem     [at_mean_arrival clk_bt]
set fabric    [at_mean_arrival clk_cfg]

# Scan ports: the tester and the chip's scan routing take 3 ns of the 10 ns
# shift cycle on each side, so every path through a scan port is bounded to
# 7 ns inside the block, and hold stays checked.
set_input_delay  {*}$converter 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$fabric    0.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$modem     0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$converter 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$fabric    0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$modem     0.0 [get_ports {scan_out[7]}]
set_max_delay 7000.0 -from [get_ports {scan_in[*]}]
set_max_delay 7000.0 -to [get_ports {scan_out[*]}]

# Functional ports carry nothing that is used in shift and have no budget
# there. Each is bounded to one shift cycle, with its delay counted from the
# mean clock arrival so that hold stays checked.
set_input_delay  {*}$converter 0.0 [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay  {*}$modem     0.0 [get_ports {hop_strobe hop_channel[*]}]
set_output_delay {*}$modem     0.0 [get_ports {mdm_valid mdm_i[*] mdm_q[*]}]
set_input_delay  {*}$fabric    0.0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$fabric    0.0 [get_ports -filter "direction == output" axi_*]
# Functional inputs bounded to one shift cycle
set_max_delay 10000.0 -from [get_ports -filter "direction == input" {adc_* hop_* axi_*}]
# Functional outputs bounded to one shift cycle
set_max_delay 10000.0 -to [get_ports -filter "direction == output" {mdm_* axi_*}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# The three shift clocks come from the tester unrelated, and no chain crosses
# between them. What does cross are the functional crossings of func.sdc,
# each behind sync_2ff, whose captured values are not observed in shift. They
# are bounded to one shift cycle, without a hold check, as in func.
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks clk_bt]  -to [get_clocks clk_adc]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_bt]
set_false_path -hold -from [get_clocks clk_bt]  -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_bt]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_adc]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_cfg]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Each reset port asserts asynchronously into its sync_reset. Its release is
# bounded to one shift cycle like a crossing, without a hold check.
set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_input_delay -clock clk_bt  0.0 [get_ports rst_bt_n]

# rst_adc_n release within one shift cycle, no hold check
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_adc_n]
set_false_path -hold -from [get_ports rst_adc_n]

# rst_cfg_n release within one shift cycle, no hold check
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# rst_bt_n release within one shift cycle, no hold check
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_bt_n]
set_false_path -hold -from [get_ports rst_bt_n]
