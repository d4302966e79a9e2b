# ==============================================================================
# cts.tcl : clock trees and macro clocks
# ==============================================================================
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/place.odb

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

# The platform's clock wire model (51 ohm/um) is far above the M5 and M6 that
# the trunks use, and would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which lands them well
# before the flops and costs hold buffers at every macro input. Their clock
# pins are taken off here and hung on the register tree once it is built.
set macro_clocks {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regsub {.*/} [get_full_name $pin] ""] ni {clk rclk wclk}} continue
    set net [get_nets -of_objects $pin]
    lappend macro_clocks [list $pin [get_full_name $net]]
    disconnect_pin $net $pin
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clocks]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# LVT buffers throughout, BUFx16f at the roots. Repeaters every 80 um on the
# trunks took the clk_d4 insertion from 520 to 440 ps at the slow corner
# against the stock spacing and BUFx4 to BUFx12.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
unset_dont_use [get_lib_cells $clock_buffers]
repair_clock_inverters
clock_tree_synthesis \
  -buf_list                 $clock_buffers \
  -root_buf                 BUFx16f_ASAP7_75t_L \
  -distance_between_buffers 80 \
  -sink_clustering_enable \
  -repair_clock_nets
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/SDFHx*}]
estimate_parasitics -placement
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------
# Each macro takes the net one level above the leaf buffer nearest its clock
# pin. cts_repair.tcl then puts a buffer of its own at the pin, so the macro
# lands with the flops around it and its pin load and wire stay off the leaf.
proc tree_leaves {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} { lappend buffers $inst }
  }
  if {![llength $buffers]} { return [list $net] }
  foreach buffer $buffers {
    set below [[$buffer findITerm Y] getNet]
    if {$below ne "NULL"} { lappend leaves {*}[tree_leaves $below] }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {}
}

proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return $net
}

foreach entry $macro_clocks {
  lassign $entry pin root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} { error "clock net $root_name is gone after the tree" }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [tree_leaves $root] {
    set net [parent_net $leaf]
    set location [driver_location $net]
    if {$location eq ""} continue
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $net $distance] }
  }
  if {$nearest eq ""} { error "no tree buffer found below $root_name" }
  lassign $nearest tap distance
  [sta::sta_to_db_pin $pin] connect $tap
  puts [format "Macro clock %-50s on %-40s (driver %.1f um away)" \
    [get_full_name $pin] [$tap getName] [expr {$distance / 1000.0}]]
}

# Repair follows in a fresh session (cts_repair.tcl): reading the SDC again
# on the timing graph that the tree builder leaves crashed the timer.
write_db $::env(FLOW_BUILD)/cts_tree.odb
