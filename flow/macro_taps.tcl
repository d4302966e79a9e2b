# ==============================================================================
# macro_taps.tcl : macro clock taps chosen by arrival
# ==============================================================================
# Sourced by cts_repair.tcl once each macro has its clock buffer
# (clkbuf_macro_N). cts.tcl hung each buffer on the tree net whose driver
# stood nearest the macro's clock pin. In run 05 that put the history macros
# of the two far channel-filter slices on a driver 63 and 100 um away, and
# their clocks came 18 and 21 ps after the latest clk_d4 flip-flop, which
# widened the domain's skew past 80 ps.
#
# Here each macro whose clock lies within macro_tap_edge ps of its domain's
# flip-flop arrivals, or outside them, is tried on the tree nets of its
# clock that promise an arrival nearest the middle of the flip-flop arrivals,
# and it keeps the one that comes nearest. Arrivals are the late rising
# arrivals on placement parasitics, as the tree padding in cts_repair.tcl
# reads them. The flip-flop arrivals are read again for each macro, since a
# macro on a trunk net slows the flip-flops below it. A move must bring the
# macro 5 ps nearer the middle.

set macro_tap_edge       10.0
set macro_tap_candidates 3

proc macro_tap_pins {buffer} {
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [get_pins [$iterm getName /]]
    }
  }
  return $pins
}

proc macro_tap_arrival {pins} {
  set values {}
  foreach pin $pins { lappend values [get_property $pin arrival_max_rise] }
  return [tcl::mathfunc::max {*}$values]
}

proc macro_tap_flops {clock} {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} { lappend values $value }
  }
  if {![llength $values]} { error "no flip-flop arrivals on $clock" }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc macro_tap_driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [get_property [get_pins [$iterm getName /]] arrival_max_rise] }
  }
  error "tree net [$net getName] has no driver"
}

proc macro_tap_distance {net bx by dbu} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
    }
  }
  error "tree net [$net getName] has no driver"
}

proc balance_macro_taps {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  estimate_parasitics -placement

  # Tree nets by clock, each with its driver's location and output pin
  set tree [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] || [string match clknet_macro_* $name]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [get_pins [$iterm getName /]]
      set clocks [get_property $driver clocks]
      if {[llength $clocks] != 1} continue
      lassign [[$iterm getInst] getLocation] x y
      dict lappend tree [get_name $clocks] [list $net $driver $x $y]
    }
  }

  foreach buffer [$block getInsts] {
    if {![string match clkbuf_macro_* [$buffer getName]]} continue
    set pins  [macro_tap_pins $buffer]
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    lassign [macro_tap_flops $clock] low high
    set middle [expr {($low + $high) / 2.0}]
    set input  [$buffer findITerm A]
    set first  [$input getNet]
    set best   [list $first [macro_tap_arrival $pins]]
    if {[lindex $best 1] >= $low + $::macro_tap_edge && [lindex $best 1] <= $high - $::macro_tap_edge} {
      puts [format "Macro tap %-16s %-34s %6.1f ps, flops %.1f to %.1f ps: kept" \
        [$buffer getName] [$first getName] [lindex $best 1] $low $high]
      continue
    }

    # Each tree net of the clock is scored by the arrival that it would give:
    # its driver's arrival plus the delay from the present driver to the
    # macro pin, and 0.3 ps per um that its driver stands further from the
    # macro's buffer than the present one (the trials of the first version
    # read 0.3 to 0.4 ps per um). The best-scored nets are tried on placement
    # parasitics, since one trial takes a full estimate.
    lassign [$buffer getLocation] bx by
    set through [expr {[lindex $best 1] - [macro_tap_driver_arrival $first]}]
    set near [macro_tap_distance $first $bx $by $dbu]
    set scored {}
    foreach entry [dict get $tree $clock] {
      lassign $entry net driver x y
      if {$net eq $first} continue
      set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
      set estimate [expr {[get_property $driver arrival_max_rise] + $through}]
      lappend scored [list [expr {abs($estimate - $middle) + 0.3 * max(0.0, $distance - $near)}] $net $estimate $distance]
    }
    set scored [lrange [lsort -real -index 0 $scored] 0 [expr {$::macro_tap_candidates - 1}]]

    foreach entry $scored {
      lassign $entry score net estimate distance
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set arrival [macro_tap_arrival $pins]
      puts [format "Macro tap %-16s try %-30s %6.1f ps (estimated %.1f, driver %.1f um away)" \
        [$buffer getName] [$net getName] $arrival $estimate $distance]
      if {abs($arrival - $middle) < abs([lindex $best 1] - $middle) - 5.0} { set best [list $net $arrival] }
    }
    lassign $best net arrival
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set arrival [macro_tap_arrival $pins]
    }
    puts [format "Macro tap %-16s %-34s %6.1f ps, flops %.1f to %.1f ps: %s" \
      [$buffer getName] [$net getName] $arrival $low $high \
      [expr {$net eq $first ? "kept" : "moved"}]]
  }
}
