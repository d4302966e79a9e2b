# ==============================================================================
# cts_repair.tcl : macro clock buffers, root padding and timing repair
# ==============================================================================
# Port budgets follow the mean arrival of the built tree.
set ::clock_tree_built 1
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/cts_tree.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
set clock_buffer BUFx8_ASAP7_75t_L
unset_dont_use [get_lib_cells */$clock_buffer]

# ------------------------------------------------------------------------------
# Macro clock buffers
# ------------------------------------------------------------------------------
# Each macro's clock pins get a buffer of their own at the pin, on the upper
# tree level that cts.tcl chose, so the pin load and the wire to it stay off
# the register leaves.
set index 0
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regsub {.*/} [get_full_name $pin] ""] in {clk rclk wclk}} { lappend pins $pin }
  }
  set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list $x $y] -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  incr index
}

# ------------------------------------------------------------------------------
# Root padding of clk_adc and clk_d2
# ------------------------------------------------------------------------------
# clk_d4 spans the die, so its subtree is the deepest. The clk_adc register
# tree and the clk_d2 tree get buffers at their roots until their
# cross-ratio flip-flops are clocked with clk_d4's, as far as the clk_adc
# insertion limit allows.
proc clock_pin_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} { return "" }
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}

proc cross_ratio_pins {from to} {
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [$path pin]
  }
  set pins [dict create]
  foreach end $ends {
    set clock_pin [clock_pin_of $end]
    if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      set clock_pin [clock_pin_of $start]
      if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
    }
  }
  return [dict values $pins]
}

proc clock_of {pin} { return [get_name [lindex [get_property $pin clocks] 0]] }

# Late arrivals in ps at the slow corner, as mean and maximum
proc arrivals {pins clock} {
  set values {}
  foreach pin $pins {
    if {[clock_of $pin] eq $clock} { lappend values [get_property $pin arrival_max_rise] }
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# The load pin where the branch of a sink joins the net that it shares with
# the divider gates, or the first net below a divider gate.
proc branch_top {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} { return $pin }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match ICG* [get_property [get_cells -of_objects $load] ref_name]]} { return $pin }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return $pin }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} { return $pin }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  error "no clock source above [get_full_name $pin]"
}

set crossing [concat [cross_ratio_pins clk_adc clk_d4] [cross_ratio_pins clk_d4 clk_adc] \
                     [cross_ratio_pins clk_adc clk_d2] [cross_ratio_pins clk_d2 clk_adc] \
                     [cross_ratio_pins clk_d2 clk_d4]]
lassign [arrivals $crossing clk_d4] target d4_latest
set insertion_limit [dict create clk_adc 335.0 clk_d2 405.0]
foreach clock {clk_adc clk_d2} {
  set sample ""
  foreach pin $crossing { if {[clock_of $pin] eq $clock} { set sample $pin; break } }
  set limit [dict get $insertion_limit $clock]
  set registers [all_registers -clock_pins -clock $clock]
  lassign [arrivals $crossing $clock] mean latest
  set whole [lindex [arrivals $registers $clock] 1]
  puts [format "Padding %-7s: cross-ratio mean %.1f ps, domain latest %.1f ps, clk_d4 mean %.1f ps" \
    $clock $mean $whole $target]
  if {$mean >= $target - 10.0} continue

  # One stage first, to learn its delay, then the rest at once.
  set stages 1
  set count 1
  for {set round 0} {$round < 2 && $count > 0} {incr round} {
    for {set i 0} {$i < $count} {incr i} {
      set top [branch_top $sample]
      insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects $top] -load_pins $top \
        -buffer_name clkbuf_pad_${clock}_$stages -net_name clknet_pad_${clock}_$stages
      incr stages
    }
    estimate_parasitics -placement
    set before $mean
    lassign [arrivals $crossing $clock] mean latest
    set grown [expr {[lindex [arrivals $registers $clock] 1] - $whole}]
    set whole [expr {$whole + $grown}]
    set step [expr {max(5.0, ($mean - $before) / $count)}]
    set count [expr {min(int(($target - 5.0 - $mean) / $step), int(($limit - $whole) / $step))}]
    puts [format "Padding %-7s: %d stages, cross-ratio mean %.1f ps, domain latest %.1f ps" \
      $clock [expr {$stages - 1}] $mean $whole]
  }
}

# ------------------------------------------------------------------------------
# Macro clock taps by arrival
# ------------------------------------------------------------------------------
source flow/macro_taps.tcl
balance_macro_taps

report_clock_skew -setup > $report_dir/cts_skew_pre_repair.rpt
puts [exec cat $report_dir/cts_skew_pre_repair.rpt]
report_tns
report_wns
report_worst_slack -min

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at the slow corner and hold at
# both. The HB delay cells are freed for hold repair, since they cost a fifth
# of the area of a buffer chain of the same delay.
set hold_margin 15.0
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_connect

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $::env(FLOW_BUILD)/cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
puts [exec cat $report_dir/cts_skew.rpt]
report_tns
report_wns
report_worst_slack -min
report_design_area
