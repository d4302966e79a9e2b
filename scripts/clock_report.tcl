# ==============================================================================
# clock_report.tcl : insertion delay and skew of the routed trees
# ==============================================================================
# One session per corner and mode, so that no generated clock mixes corners.
# Environment: CLOCK_ODB, CLOCK_SPEF, CLOCK_CORNER (slow, typ or fast), CLOCK_MODE
# (func, shift or flow), CLOCK_SDC (the mode's SDC files), CLOCK_ICG_DIR and the corner's
# <CORNER>_LIB_FILES from the flow settings.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} { puts "PASS $message" }
proc note {message} { puts "INFO $message" }

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock report: $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb_file  [require CLOCK_ODB]
set spef_file [require CLOCK_SPEF]
set corner    [require CLOCK_CORNER]
set mode      [require CLOCK_MODE]
set sdc_files [require CLOCK_SDC]
set libraries [require [string toupper $corner]_LIB_FILES]

# With test_mode or scan_en held at 1, the kit's ICG views pass no rising
# edge in OpenSTA (see scripts/icg_views.py). CLOCK_ICG_DIR names the edited
# copies of the sequential views, which replace the kit's. The flow's own
# session (mode flow) holds no ICG input constant and reads the kit's.
if {[info exists ::env(CLOCK_ICG_DIR)] && $::env(CLOCK_ICG_DIR) ne ""} {
  set edited {}
  foreach lib $libraries {
    set tail [file tail $lib]
    if {[string match asap7sc7p5t_SEQ_* $tail]} {
      set lib [file join $::env(CLOCK_ICG_DIR) [regsub {\.gz$} $tail ""]]
    }
    lappend edited $lib
  }
  if {$edited eq $libraries} {
    puts "FAIL clock report: no sequential view to replace from $::env(CLOCK_ICG_DIR)"
    exit 1
  }
  set libraries $edited
}
foreach file [concat $odb_file $spef_file $sdc_files $libraries] {
  if {![file readable $file]} {
    puts "FAIL clock report: $file can't be read"
    exit 1
  }
}

# Limits at the slow corner in functional mode
set insertion_limit [dict create clk_adc 350.0 clk_d2 420.0 clk_d4 420.0]
set skew_limit      80.0
set judged          [expr {$corner eq "slow" && $mode eq "func"}]

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------
foreach lib $libraries { read_liberty $lib }
read_db $odb_file
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $spef_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Flip-flop clock pins count as sinks of their domain. Divider gates are part
# of the tree, and macro clock pins are listed on their own since they are
# placed a stage early on purpose.
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string is double -strict $arrival] == 0 || abs($arrival) > 1e9} { return "" }
  return $arrival
}

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  return $names
}

set sinks     [dict create]
set macros    [dict create]
set unclocked {}
set judged_pins 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  incr judged_pins
  set clocks [pin_clocks $pin]
  set arrival [late_arrival $pin]
  if {[llength $clocks] != 1 || $arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[string match fake* $master]} {
    dict lappend macros [lindex $clocks 0] [list $arrival [get_full_name $pin]]
  } else {
    dict lappend sinks [lindex $clocks 0] [list $arrival [get_full_name $pin]]
  }
}
# Every flip-flop and macro clock pin, in every corner and mode
if {$judged_pins == 0} {
  fail "$corner $mode: no register clock pin found"
} elseif {[llength $unclocked]} {
  fail [format "%s %s: %d of %d register clock pins have no single propagated clock, first %s" \
    $corner $mode [llength $unclocked] $judged_pins [lindex $unclocked 0]]
} else {
  pass [format "%s %s: all %d register clock pins have one propagated clock" $corner $mode $judged_pins]
}

# ------------------------------------------------------------------------------
# Insertion and skew per domain
# ------------------------------------------------------------------------------
# Late arrivals at the slow, typical or fast corner, 5% derate included, from the
# clock port's edge. Skew is the spread of those arrivals over the domain.
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

puts [format "%-8s %-6s %-8s %6s %10s %10s %10s  %s" corner mode clock sinks "min (ps)" "max (ps)" "skew (ps)" "latest sink"]
set domains {}
foreach clock [lsort [dict keys $sinks]] {
  lassign [spread [dict get $sinks $clock]] early late
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  dict set domains $clock [list [lindex $early 0] [lindex $late 0]]
  puts [format "%-8s %-6s %-8s %6d %10.1f %10.1f %10.1f  %s" $corner $mode $clock \
    [llength [dict get $sinks $clock]] [lindex $early 0] [lindex $late 0] $skew [lindex $late 1]]
}
foreach clock [lsort [dict keys $macros]] {
  lassign [spread [dict get $macros $clock]] early late
  puts [format "%-8s %-6s %-8s %6d %10.1f %10.1f %10s  %s" $corner $mode "$clock macros" \
    [llength [dict get $macros $clock]] [lindex $early 0] [lindex $late 0] - [lindex $late 1]]
}

foreach clock [dict keys $domains] {
  lassign [dict get $domains $clock] early late
  set skew [expr {$late - $early}]
  set text [format "%s %s %s: skew %.1f ps over %d flip-flops (limit %.0f)" \
    $corner $mode $clock $skew [llength [dict get $sinks $clock]] $skew_limit]
  if {!$judged} {
    note $text
  } elseif {$skew > $skew_limit} {
    fail $text
  } else {
    pass $text
  }
  if {![dict exists $insertion_limit $clock]} continue
  set limit [dict get $insertion_limit $clock]
  set text [format "%s %s %s: insertion %.1f ps at the latest flip-flop (limit %.0f)" $corner $mode $clock $late $limit]
  if {!$judged} {
    note $text
  } elseif {$late > $limit} {
    fail $text
  } else {
    pass $text
  }
}

# Every macro must stay within the domain skew of its domain's flip-flops.
foreach clock [dict keys $macros] {
  if {![dict exists $domains $clock]} continue
  lassign [dict get $domains $clock] early late
  foreach entry [dict get $macros $clock] {
    lassign $entry arrival name
    set span [expr {max($late, $arrival) - min($early, $arrival)}]
    if {$judged && $span > $skew_limit} {
      fail [format "%s %s %s: macro clock %s at %.1f ps widens the domain to %.1f ps" \
        $corner $mode $clock $name $arrival $span]
    }
  }
}

# ------------------------------------------------------------------------------
# Skew across ratios
# ------------------------------------------------------------------------------
# The cross-ratio flip-flops of a pair of clocks are both ends of every timed
# path between them, in either direction. Their skew is the spread of late
# arrivals over that whole set, which bounds the skew of any one transfer.
proc register_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} { return "" }
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}

# Path ends are read out at once, since a later search frees them.
proc cross_ratio_pins {from to} {
  set pins [dict create]
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [$path pin]
  }
  foreach end $ends {
    set clock_pin [register_clock_pin $end]
    if {$clock_pin eq ""} continue
    dict set pins [get_full_name $clock_pin] $clock_pin
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      set clock_pin [register_clock_pin $start]
      if {$clock_pin eq "" || $from ni [pin_clocks $clock_pin]} continue
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return $pins
}

if {$mode eq "func"} {
  foreach divided {clk_d2 clk_d4} {
    set pins [dict merge [cross_ratio_pins clk_adc $divided] [cross_ratio_pins $divided clk_adc]]
    if {![dict size $pins]} {
      fail "$corner $mode: no timed path between clk_adc and $divided"
      continue
    }
    set entries {}
    set counts [dict create clk_adc 0 $divided 0]
    dict for {name pin} $pins {
      set arrival [late_arrival $pin]
      if {$arrival eq ""} continue
      lappend entries [list $arrival $name]
      foreach clock [pin_clocks $pin] { if {[dict exists $counts $clock]} { dict incr counts $clock } }
    }
    lassign [spread $entries] early late
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    set text [format "%s %s clk_adc/%s: skew %.1f ps over %d cross-ratio flip-flops (%d clk_adc, %d %s), %.1f to %.1f ps (limit %.0f)" \
      $corner $mode $divided $skew [llength $entries] [dict get $counts clk_adc] [dict get $counts $divided] $divided \
      [lindex $early 0] [lindex $late 0] $skew_limit]
    if {!$judged} {
      note $text
    } elseif {$skew > $skew_limit} {
      fail $text
    } else {
      pass $text
    }
  }
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------
# Only when the mode's SDC limits the slew on clock paths: every pin on a
# clock net (tree buffers, divider gates, register and macro clock pins).
set slew_limit ""
foreach sdc $sdc_files {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+(-clock_path\s+)?} $line -> before value after] \
        && ($before ne "" || $after ne "")} {
      set slew_limit $value
    }
  }
  close $file
}
if {$slew_limit eq ""} {
  note "$corner $mode: the SDC sets no clock-path max transition, so clock-pin slew is not judged"
} else {
  # Walk each clock net from its source through the buffers, inverters and
  # divider gates of the tree.
  set seen [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend queue $source }
  }
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -of_objects $net] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} continue
        dict set seen $name $load
        if {[get_property $load direction] ne "input"} continue
        set cell [get_cells -of_objects $load]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict set seen [get_full_name $output] $output
          lappend queue $output
        }
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  dict for {name pin} $seen {
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  set text [format "%s %s: clock-pin slew %.1f ps worst over %d pins (limit %s), at %s" \
    $corner $mode $worst $count $slew_limit $worst_pin]
  if {!$count} {
    fail "$corner $mode: no clock net found for the slew check"
  } elseif {$over} {
    fail "$text, $over pins over"
  } else {
    pass $text
  }
}

# ------------------------------------------------------------------------------
# Paths asked for
# ------------------------------------------------------------------------------
# CLOCK_PATHS names endpoints whose worst hold path is printed in full.
if {[info exists ::env(CLOCK_PATHS)]} {
  foreach name $::env(CLOCK_PATHS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "$corner $mode: no pin $name to report"
      continue
    }
    report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1
  }
}

if {$failures} {
  puts "clock report: $failures failures at $corner $mode"
  exit 1
}
