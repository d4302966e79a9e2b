# ==============================================================================
# eco1.tcl : ECO 1 on the signed-off routed layout
# ==============================================================================
set ::clock_tree_built 1
source flow/open.tcl
open_stage $::env(ECO1_START)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(ECO1_RESULTS)
file mkdir $results

proc fail {message} {
  puts "ECO1 FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# Fillers are set aside, so that the new cells are legalized and routed as in
# the place and route stages, and put back at the end.
set fillers {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "ECO1: [dict size $before] cells and [llength $fillers] fillers"

# The global router follows every edit from here on, so that it routes the
# nets whose pins change. Its layers are the route stage's.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# ------------------------------------------------------------------------------
# Hop channel refusal
# ------------------------------------------------------------------------------
# The capture logic's "next slot free" terms are rebuilt with the channel
# limit: slot 0's free term is ANDed with channel <= 78, and slot 1's pending
# term ORed with channel > 78. Accept, drop and the slot order follow from
# these two terms alone (rtl/hop_capture.v with eco/eco1_rtl.patch).
proc expect_driver {net_name cell_type registers} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![string match ${cell_type}* [[$driver getMaster] getName]]} {
    fail "$net_name is not driven by a $cell_type"
  }
  foreach register $registers {
    set found 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach source [[$iterm getNet] getITerms] {
        set source_name [string map {\\ {}} [[$source getInst] getName]]
        if {[$source isOutputSignal] && [string match $register $source_name]} { set found 1 }
      }
    }
    if {!$found} { fail "$net_name does not come from $register" }
  }
  return $net
}

proc channel_net {bit} {
  set port_net [[$::block findBTerm "hop_channel\[$bit\]"] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    fail "hop_channel\[$bit\] does not drive a single buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

proc new_cell {name master near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set location [[$::block findInst $near] getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc move_loads {from to exclude} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $exclude} continue
    $iterm disconnect
    $iterm connect $to
  }
}

set slot0_free [expect_driver _023851_ XNOR2 {u_retune.u_capture.slot_request?0?$* u_retune.u_capture.u_sync_ack0.stage2$*}]
set slot1_busy [expect_driver _023837_ XOR2  {u_retune.u_capture.slot_request?1?$* u_retune.u_capture.u_sync_ack1.stage2$*}]
for {set bit 0} {$bit < 7} {incr bit} { set channel($bit) [channel_net $bit] }

set low_ones      [odb::dbNet_create $block eco1_channel_low_ones]
set low_above_14  [odb::dbNet_create $block eco1_channel_low_bits_above_14]
set legal         [odb::dbNet_create $block eco1_channel_legal]
set slot0_free_eco [odb::dbNet_create $block eco1_slot0_free]
set slot1_busy_eco [odb::dbNet_create $block eco1_slot1_busy]

# A channel above 78 has bit 6 set and bits [5:0] above 14
set and4 [new_cell eco1_channel_and4 AND4x1_ASAP7_75t_L _210813_]
connect $and4 A $channel(0)
connect $and4 B $channel(1)
connect $and4 C $channel(2)
connect $and4 D $channel(3)
connect $and4 Y $low_ones

set or3 [new_cell eco1_channel_or3 OR3x1_ASAP7_75t_L _210813_]
connect $or3 A $channel(4)
connect $or3 B $channel(5)
connect $or3 C $low_ones
connect $or3 Y $low_above_14

set nand2 [new_cell eco1_channel_nand2 NAND2x1_ASAP7_75t_L _210814_]
connect $nand2 A $channel(6)
connect $nand2 B $low_above_14
connect $nand2 Y $legal

set and2 [new_cell eco1_slot0_and2 AND2x2_ASAP7_75t_L _210814_]
move_loads $slot0_free $slot0_free_eco $and2
connect $and2 A $slot0_free
connect $and2 B $legal
connect $and2 Y $slot0_free_eco

set ao21 [new_cell eco1_slot1_ao21 AO21x1_ASAP7_75t_L _210796_]
move_loads $slot1_busy $slot1_busy_eco $ao21
connect $ao21 A1 $channel(6)
connect $ao21 A2 $low_above_14
connect $ao21 B $slot1_busy
connect $ao21 Y $slot1_busy_eco

# ------------------------------------------------------------------------------
# Hold margin at the macro inputs
# ------------------------------------------------------------------------------
# One delay cell in front of each listed macro input pin, placed beside it.
set hold_cells 0
if {[info exists ::env(ECO1_HOLD_LIST)] && $::env(ECO1_HOLD_LIST) ne ""} {
  set file [open $::env(ECO1_HOLD_LIST)]
  foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {;#.*$} $line {}]]
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 2} { fail "hold list: can't read '$line'" }
    lassign $line pin_name cell
    set slash [string last / $pin_name]
    set escaped [string map {\[ \\[ \] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set pin [get_pins -quiet $escaped[string range $pin_name $slash end]]
    if {[llength $pin] != 1} { fail "hold list: no pin $pin_name" }
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [$pin_box xMin]]
    set y [ord::dbu_to_microns [$pin_box yMin]]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco1_hold_$hold_cells -net_name eco1_hold_net_$hold_cells
    incr hold_cells
  }
  close $file
}
puts "ECO1: $hold_cells hold cells"

# ------------------------------------------------------------------------------
# Legalization of the new cells
# ------------------------------------------------------------------------------
remove_fillers
foreach inst [$block getInsts] {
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

set added {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { lappend added $inst; continue }
  lassign [dict get $before $name] location master
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} { incr moved }
}
if {$moved} { fail "$moved existing cells moved or changed" }
puts "ECO1: [llength $added] cells added"


# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# The routed database still carries the global router's guides for every
# net, and the detailed router lays a track assignment along each guide it
# reads, over the kept wires too (2.7 million violations in run 07). Guides
# are therefore kept only for the nets whose wires are removed here.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $results/eco1_congestion.rpt

# A kept wire on M1 or M2 over a new cell blocks its pins: in the first trial
# the router shorted a new net to such a wire on M2, since it cannot move a
# net without guides. Those nets are routed again along their own guides
# from the route stage (scripts/eco_crossing_nets.py reads the start DEF).
set boxes_file $results/eco1_cells.txt
set file [open $boxes_file w]
foreach inst $added {
  set box [$inst getBBox]
  puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
set crossing [dict create]
# Names are taken line by line, since a Tcl list would drop their escapes.
set names [exec python3 scripts/eco_crossing_nets.py $::env(ECO1_START_DEF) $boxes_file]
foreach name [split [string trim $names] "\n"] {
  if {[dict exists $touched $name]} continue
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
puts "ECO1: [dict size $touched] nets on new cells and [dict size $crossing] crossing them to route"

# Read back from the database, the kept wires of the clock root nets, which
# carry a double-spacing rule, meet about 50 spacing markers against the
# supply rails at cell pins that the route stage had cleared. The router
# cannot reroute nets without guides, so it would repeat its last iterations
# on them to the limit of 64. It stops after iteration 4, and only markers
# between nets that the ECO did not touch may remain.
detailed_route -output_drc $results/eco1_drc.rpt -drc_report_iter_step 1 -droute_end_iter 4 -verbose 1
if {![design_is_routed]} { fail "unrouted nets after the ECO's detailed route" }

set file [open $results/eco1_drc.rpt]
set lines [split [read $file] "\n"]
close $file
set kept_markers 0
set eco_markers 0
foreach line $lines {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  set eco 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && ([dict exists $touched $name] || [dict exists $crossing $name])} { set eco 1 }
    if {[regexp {^inst:(.*)$} $source -> name] && [string match eco1_* $name]} { set eco 1 }
  }
  if {$eco} {
    puts "ECO1: marker on an ECO net or cell: $sources"
    incr eco_markers
  } else {
    incr kept_markers
  }
}
if {$kept_markers + $eco_markers != [regexp -all -line {^\s*violation type:} [join $lines "\n"]]} {
  fail "can't read every marker of $results/eco1_drc.rpt"
}
puts "ECO1: $eco_markers markers on ECO nets or cells, $kept_markers between kept nets"
if {$eco_markers} { fail "$eco_markers routing markers on the ECO's nets or cells" }
check_antennas -report_file $results/eco1_antennas.rpt

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# The gaps are filled again, as in the finish stage. A filler that lands where
# one stood before, with the same cell, takes back its old name.
set old_fillers [dict create]
foreach filler $fillers {
  lassign $filler name master location orient
  dict set old_fillers [list $location $master $orient] $name
}
set fill_masters $::env(FILL_CELLS)
foreach cell $::env(FILL_CELLS) { lappend fill_masters [regsub {_S?L$} $cell _R] }
filler_placement -prefix ECO1_FILLER_ [lsort -unique $fill_masters]
set kept 0
set new_fillers 0
foreach inst [$block getInsts] {
  if {![string match ECO1_FILLER_* [$inst getName]]} continue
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
puts "ECO1: [expr {[llength $fillers] - $kept}] fillers gave way, $new_fillers new ones"

write_db      $results/eco.odb
write_def     $results/eco.def
write_verilog $results/eco.v
