# ==============================================================================
# eco2.tcl : the derivative's dec4 history macro clocks, on its routed layout
# ==============================================================================
# The two dec4 history register files each take rclk and wclk from one macro
# clock buffer (cts_repair.tcl puts a BUFx8 at every macro's clock pins). On
# the derivative's routed layout those two buffers drive about 50 fF each at
# the end of a 72 and 84 um tap, and the macro clocks arrive at 377.9 and
# 379.0 ps (SS, func), 30 ps after the latest clk_d4 flip-flop, which widens
# the domain to 90 ps against 80. Each of the two buffers is resized to
# ECO2_BUFFER (BUFx12f, 358 ps in a what-if on the routed parasitics), and
# only its own nets and the nets that cross its new footprint are routed
# again. No other cell is added, removed, moved or resized.
set ::clock_tree_built 1
source flow/open.tcl
open_stage $::env(ECO2_START)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(ECO2_RESULTS)
file mkdir $results

proc fail {message} {
  puts "ECO2 FAIL: $message"
  exit 1
}

set macros    {u_dec4.u_hist_even.u_ram u_dec4.u_hist_odd.u_ram}
set old_cell  BUFx8_ASAP7_75t_L
set new_cell  $::env(ECO2_BUFFER)
set new_master [$db findMaster $new_cell]
if {$new_master eq "NULL"} { fail "no cell $new_cell" }

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
set fillers {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "ECO2: [dict size $before] cells and [llength $fillers] fillers"

# The clock buffer of each macro: the single driver of its clock pins, a
# BUFx8 that drives nothing else.
set buffers {}
foreach macro $macros {
  set inst [$block findInst $macro]
  if {$inst eq "NULL"} { fail "no macro $macro" }
  set driver ""
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { fail "$macro/$pin is not connected" }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {$driver ne "" && [$iterm getInst] ne $driver} { fail "$macro's clock pins have two drivers" }
      set driver [$iterm getInst]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { fail "$macro's clock net drives [[$iterm getInst] getName] too" }
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne $old_cell} { fail "$macro's clock is not driven by a $old_cell" }
  lappend buffers $driver
  puts "ECO2: [$driver getName] drives $macro/rclk and wclk"
}

# The global router follows every edit from here on. Its layers are the
# route stage's.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# ------------------------------------------------------------------------------
# Resizing and legalization
# ------------------------------------------------------------------------------
remove_fillers
foreach buffer $buffers {
  if {![$buffer swapMaster $new_master]} { fail "[$buffer getName] could not take $new_cell" }
}
set resized [lmap buffer $buffers { $buffer getName }]
foreach inst [$block getInsts] {
  if {[$inst getName] in $resized} continue
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {20 5}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { fail "a cell $name was added" }
  if {$name in $resized} {
    lassign [dict get $before $name] location
    set dbu [$block getDbUnitsPerMicron]
    puts [format "ECO2: %s is a %s at (%.3f, %.3f), moved %.3f um" $name $new_cell \
      {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }] \
      [expr {(abs([lindex [$inst getLocation] 0] - [lindex $location 0]) + abs([lindex [$inst getLocation] 1] - [lindex $location 1])) / double($dbu)}]]
    continue
  }
  lassign [dict get $before $name] location master
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} { incr changed }
}
if {$changed} { fail "$changed other cells moved or changed" }
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr cells }
}
if {$cells != [dict size $before]} { fail "[dict size $before] cells before and $cells after" }

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# As in ECO 1 (eco/eco1.tcl): the routed database carries the global
# router's guides for every net, and the detailed router would lay a track
# assignment along each, so guides are kept only for the nets routed again.
set touched [dict create]
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $results/eco2_congestion.rpt

# Nets with M1 or M2 wiring over a resized cell are routed again along their
# own guides from the route stage.
set boxes_file $results/eco2_cells.txt
set file [open $boxes_file w]
foreach buffer $buffers {
  set box [$buffer getBBox]
  puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
set crossing [dict create]
set names [exec python3 scripts/eco_crossing_nets.py $::env(ECO2_START_DEF) $boxes_file]
foreach name [split [string trim $names] "\n"] {
  if {$name eq "" || [dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name of the start DEF" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set crossing $name $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] == 0} continue
  set name [$net getName]
  if {![dict exists $touched $name] && ![dict exists $crossing $name]} { $net clearGuides; continue }
  incr guided
}
set routed [expr {[dict size $touched] + [dict size $crossing]}]
if {$guided != $routed} { fail "$guided of $routed nets to route have guides" }
puts "ECO2: [dict size $touched] nets on resized cells and [dict size $crossing] crossing them to route: [lsort [concat [dict keys $touched] [dict keys $crossing]]]"

# As in ECO 1, the kept clock-root wires meet spacing markers against the
# supply rails when read back from the database, and the router cannot
# reroute nets without guides: it stops after iteration 4, and only markers
# between nets that the ECO did not touch may remain.
detailed_route -output_drc $results/eco2_drc.rpt -drc_report_iter_step 1 -droute_end_iter 4 -verbose 1
if {![design_is_routed]} { fail "unrouted nets after the ECO's detailed route" }

set file [open $results/eco2_drc.rpt]
set lines [split [read $file] "\n"]
close $file
set kept_markers 0
set eco_markers 0
foreach line $lines {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  set eco 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && ([dict exists $touched $name] || [dict exists $crossing $name])} { set eco 1 }
    if {[regexp {^inst:(.*)$} $source -> name] && $name in $resized} { set eco 1 }
  }
  if {$eco} {
    puts "ECO2: marker on an ECO net or cell: $sources"
    incr eco_markers
  } else {
    incr kept_markers
  }
}
if {$kept_markers + $eco_markers != [regexp -all -line {^\s*violation type:} [join $lines "\n"]]} {
  fail "can't read every marker of $results/eco2_drc.rpt"
}
puts "ECO2: $eco_markers markers on ECO nets or cells, $kept_markers between kept nets"
if {$eco_markers} { fail "$eco_markers routing markers on the ECO's nets or cells" }
check_antennas -report_file $results/eco2_antennas.rpt

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# A filler that lands where one stood before, with the same cell, takes back
# its old name.
set old_fillers [dict create]
foreach filler $fillers {
  lassign $filler name master location orient
  dict set old_fillers [list $location $master $orient] $name
}
set fill_masters $::env(FILL_CELLS)
foreach cell $::env(FILL_CELLS) { lappend fill_masters [regsub {_S?L$} $cell _R] }
filler_placement -prefix ECO2_FILLER_ [lsort -unique $fill_masters]
set kept 0
set new_fillers 0
foreach inst [$block getInsts] {
  if {![string match ECO2_FILLER_* [$inst getName]]} continue
  set key [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $old_fillers $key]} {
    $inst rename [dict get $old_fillers $key]
    incr kept
  } else {
    incr new_fillers
  }
}
global_connect
check_placement -verbose
puts "ECO2: [expr {[llength $fillers] - $kept}] fillers gave way, $new_fillers new ones"

write_db      $results/eco.odb
write_def     $results/eco.def
write_verilog $results/eco.v
