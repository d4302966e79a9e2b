# ==============================================================================
# eco.tcl : electrical and timing ECO on the finished layout
# ==============================================================================
# ECO_LIST may name a file of violations, one "setup PIN" or "hold PIN" a
# line (endpoint pins as the timer names them). The electrical limits are
# repaired in every run.
set ::clock_tree_built 1
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/results/final.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(FLOW_BUILD)/eco
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $results $report_dir
source $::env(FASTROUTE_TCL)

# ------------------------------------------------------------------------------
# Parasitics and listed violations
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_input.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $results/eco_input.spef }

set listed {}
if {[info exists ::env(ECO_LIST)] && $::env(ECO_LIST) ne ""} {
  set file [open $::env(ECO_LIST)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {![regexp {^(setup|hold)\s+(\S+)$} $line -> kind name]} { error "ECO list: can't read '$line'" }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "ECO list: no pin $name" }
    lappend listed [list $kind $pin]
  }
  close $file
}
puts "ECO: [llength $listed] listed violations"
report_tns
report_wns
report_worst_slack -min

# ------------------------------------------------------------------------------
# Placement snapshot
# ------------------------------------------------------------------------------
# Existing cells are locked around the edits, so that only new and resized
# cells move, and the nets whose pins change are the only ones rerouted.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# A listed hold end gets a delay cell in front of it, since repair_timing can
# leave a few hold ends in every round. The list is read from the sign-off
# reports of every mode, which this session's flow SDC does not hold, so the
# cell goes in whatever slack the end has here. Setup ends go to repair_timing.
global_route -start_incremental
repair_design

set index 0
set setup_listed 0
foreach entry $listed {
  lassign $entry kind pin
  if {$kind eq "hold"} {
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  } elseif {[get_property $pin slack_max] < 0.0} {
    incr setup_listed
  }
}
if {$setup_listed} { repair_timing -setup -skip_pin_swap }

# Resized cells may move in legalization. Unchanged ones stay locked, and so
# do the taps and macros, which were locked from the start.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  lassign [dict get $before [$inst getName]] location master status
  if {$status eq "LOCKED" || ($status eq "PLACED" && $master eq [[$inst getMaster] getName])} {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]] \
      && [lindex [dict get $before [$inst getName]] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a new, moved or resized cell are removed for the
# router, including nets that only pass a moved pin.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route and filler cells
# ------------------------------------------------------------------------------
# The router reads guides for every net and routes the whole block again,
# however small the change, at 38 GB, so it runs only when a net lost its
# wires. Every signal wire is removed first: routed over the kept wires, the
# trial with one delay cell met 2.7 million violations and crashed.
if {[dict size $touched]} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route \
    -output_drc  $report_dir/eco_drc.rpt \
    -verbose 1
}
# The taps are RVT, and the filler placer fills beside each cell with fillers
# of its own threshold voltage, so the RVT twins join the list.
set fillers $::env(FILL_CELLS)
foreach cell $::env(FILL_CELLS) { lappend fillers [regsub {_S?L$} $cell _R] }
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets after the ECO" }

write_db      $results/eco.odb
write_def     $results/eco.def
write_verilog $results/eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $results/eco.spef }
report_tns
report_wns
report_worst_slack -min
