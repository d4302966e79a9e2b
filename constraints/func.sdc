# ==============================================================================
# func.sdc : btrx functional mode
# ==============================================================================
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The divider gates follow the phase counter and the reset synchronizers drive
# their domains only with test_mode low.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# clk_adc group: converter clock and the two gated dividers
# ------------------------------------------------------------------------------
create_clock -name clk_adc -period 941.176 [get_ports clk_adc]

# The divided clocks are clk_adc's high phase on every second and fourth cycle,
# taken from the divider gates at the clock root, so every rising edge is a
# clk_adc rising edge.
create_generated_clock -name clk_d2 -source [get_ports clk_adc] -edges {1 2 5} \
    [get_pins u_clkgen.u_gate_d2.u_icg/GCLK]
create_generated_clock -name clk_d4 -source [get_ports clk_adc] -edges {1 2 9} \
    [get_pins u_clkgen.u_gate_d4.u_icg/GCLK]

set_clock_uncertainty -setup 30.0  [get_clocks clk_adc]
set_clock_uncertainty -setup 56.5  [get_clocks clk_d2]
set_clock_uncertainty -setup 113.0 [get_clocks clk_d4]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_adc clk_d2 clk_d4}]

# ------------------------------------------------------------------------------
# clk_cfg: AXI4-Lite, asynchronous
# ------------------------------------------------------------------------------
create_clock -name clk_cfg -period 1882.353 [get_ports clk_cfg]
set_clock_uncertainty -setup 56.5 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8.0  [get_clocks clk_cfg]

# ------------------------------------------------------------------------------
# clk_bt: modem, asynchronous
# ------------------------------------------------------------------------------
create_clock -name clk_bt -period 7812.5 [get_ports clk_bt]
set_clock_uncertainty -setup 234.4 [get_clocks clk_bt]
set_clock_uncertainty -hold  8.0   [get_clocks clk_bt]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# clk_bt and clk_d4 meet only in the hop request and acknowledge, the output
# FIFO and the reset notices, each behind sync_2ff. Bounded to one clk_d4
# period, so that every bit of a Gray pointer or held word lands within one
# cycle of the faster side.
set_max_delay 3764.706 -ignore_clock_latency -from [get_clocks clk_bt] -to [get_clocks clk_d4]
set_max_delay 3764.706 -ignore_clock_latency -from [get_clocks clk_d4] -to [get_clocks clk_bt]
# Hold is not checked across the asynchronous pair, while the bound above stays.
set_false_path -hold -from [get_clocks clk_bt] -to [get_clocks clk_d4]
set_false_path -hold -from [get_clocks clk_d4] -to [get_clocks clk_bt]

# clk_cfg and clk_d4 meet only in the register request and acknowledge and
# the reset notices, each behind sync_2ff. Bounded to one clk_cfg period, the
# faster side.
set_max_delay 1882.353 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_d4]
set_max_delay 1882.353 -ignore_clock_latency -from [get_clocks clk_d4] -to [get_clocks clk_cfg]
# Hold is not checked across the asynchronous pair, while the bound above stays.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_d4]
set_false_path -hold -from [get_clocks clk_d4] -to [get_clocks clk_cfg]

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
# Ports: budgets from the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set converter [at_mean_arrival clk_adc]
set_input_delay {*}$converter 425.0 [get_ports {adc_i[*] adc_q[*] adc_valid}]

set modem [at_mean_arrival clk_bt]
set_input_delay  {*}$modem 3500.0 [get_ports {hop_strobe hop_channel[*]}]
set_output_delay {*}$modem 3900.0 [get_ports {mdm_valid mdm_i[*] mdm_q[*]}]

set fabric [at_mean_arrival clk_cfg]
set_input_delay  {*}$fabric 850.0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$fabric 850.0 [get_ports -filter "direction == output" axi_*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_adc_n asserts asynchronously into its sync_reset, and its release is
# bounded to one clk_adc period like a crossing, without a hold check.
set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
set_max_delay 941.176 -ignore_clock_latency -from [get_ports rst_adc_n]
set_false_path -hold -from [get_ports rst_adc_n]

# rst_cfg_n likewise, with its release bounded to one clk_cfg period
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_max_delay 1882.353 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# rst_bt_n likewise, with its release bounded to one clk_bt period
set_input_delay -clock clk_bt 0.0 [get_ports rst_bt_n]
set_max_delay 7812.5 -ignore_clock_latency -from [get_ports rst_bt_n]
set_false_path -hold -from [get_ports rst_bt_n]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 5 shift on the clk_adc group, 6 on clk_cfg and 7 on clk_bt.
set_input_delay {*}$converter 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$fabric    0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$modem     0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$converter 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$fabric    0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$modem     0.0 [get_ports {scan_out[7]}]

# The scan ports carry no functional data and have no budget in this mode.
# Every path through them is bounded to one 10 ns shift cycle instead, and
# hold stays checked.
set_max_delay 10000.0 -from [get_ports {scan_in[*]}]
set_max_delay 10000.0 -to [get_ports {scan_out[*]}]
