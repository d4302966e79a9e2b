# ==============================================================================
# route.tcl : global route, repair and detailed route
# ==============================================================================
set ::clock_tree_built 1
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals stay on M2 to M7 and clocks on M4 to M7, since M8 and M9 carry the
# supply mesh. M2 and M3 take every cell pin's access and the M1/M2 rails,
# so they are derated more than the upper layers. That keeps the global route
# away from pin-dense rows and spares the detailed router its slow repair
# iterations there.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 50 -congestion_report_iter_step 10 \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
# Only cells that the repair adds or resizes move, and only their nets are
# routed again.
set hold_margin 15.0
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
write_db $::env(FLOW_BUILD)/route_global.odb
write_guides $::env(FLOW_BUILD)/route.guide

# Detailed routing takes most of the run, so it starts only with timing near
# closure (global_route has already stopped on any overflow). ROUTE_MIN_WNS
# in ps may lower the floor for a run that is known to miss.
set floor [expr {[info exists ::env(ROUTE_MIN_WNS)] ? $::env(ROUTE_MIN_WNS) : -50.0}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$wns < $floor} {
  error [format "setup WNS %.1f ps at global route is below %.1f ps: detailed routing not started" $wns $floor]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
  -output_drc  $report_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
write_db $::env(FLOW_BUILD)/route.odb

check_antennas -report_file $report_dir/route_antennas.rpt
if {![design_is_routed]} { error "unrouted nets left after detailed route" }
