# ==============================================================================
# place.tcl : port buffers, repair and detailed placement
# ==============================================================================
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/place_global.odb

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold is left for after the clock tree. Slew is repaired to 80% of the
# limit, since a 89-load buffer that met it on placement parasitics read
# 0.365 ns against 0.32 ns on the extracted layout of run 05.
buffer_ports
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
global_connect

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
file delete $report_dir/place_paths.rpt
write_db $::env(FLOW_BUILD)/place.odb

report_design_area
report_tns
report_wns

# Functional mode for the per-clock figures: test inputs held as in func.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set summary [open $report_dir/place_timing.rpt w]
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {clk_adc clk_d2 clk_d4 clk_cfg clk_bt} {
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
  set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path $failing { set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}] }
  puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns [llength $failing]]
  report_checks -path_delay max -path_group $clock -group_path_count 5 -format end >> $report_dir/place_paths.rpt
  report_checks -path_delay max -path_group $clock -fields {slew cap fanout} >> $report_dir/place_paths.rpt
}
close $summary
puts [exec cat $report_dir/place_timing.rpt]

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# Macros, pins and cell density, without the supply mesh that covers them
set picture [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Shape Types/Routing/*" visible false} \
  {gui::set_display_controls "Heat Maps/Placement Density" visible true} \
  {gui::fit} \
  "save_image -width 800 $report_dir/place.png"] "; "]
gui::show $picture false
