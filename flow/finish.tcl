# ==============================================================================
# finish.tcl : filler cells, final checks and hand-off files
# ==============================================================================
set ::clock_tree_built 1
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(FLOW_BUILD)/results
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $results $report_dir

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# Every row is filled, so that the wells and rails run unbroken from tap to
# tap.
# The taps are RVT, and the filler placer fills beside each cell with fillers
# of its own threshold voltage, so the RVT twins join the list.
set fillers $::env(FILL_CELLS)
foreach cell $::env(FILL_CELLS) { lappend fillers [regsub {_S?L$} $cell _R] }
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------
if {![design_is_routed]} { error "unrouted nets in the routed database" }
check_power_grid -net VDD
check_power_grid -net VSS
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { error "$unplaced instances are not placed" }

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v
write_sdc -no_timestamp $results/final.sdc

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------
# The SPEF is read back for each corner, since one read left the fast
# corner's hold a few ps off sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $results/final.spef }

# Functional mode for the per-clock figures: test inputs held as in func.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set summary [open $report_dir/finish_timing.rpt w]
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {clk_adc clk_d2 clk_d4 clk_cfg clk_bt} {
  set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path $failing { set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}] }
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
  puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns [llength $failing]]
}
close $summary
puts [exec cat $report_dir/finish_timing.rpt]
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_design_area
