# ==============================================================================
# check_utilization.tcl : utilization of the L-shaped core
# ==============================================================================
# Environment: CHECK_ODB (final layout), CHECK_SYNTH_ODB (the synthesized
# netlist of the layout), CHECK_CONFIG (flow settings) and, for a product
# whose outline is held fixed, CHECK_SIZED_AREAS: the cell and macro areas in
# um2 that the outline was sized from (Block Specification, section 7). The
# outline is then checked against those areas, and the netlist of the layout
# must fit it at the target too.

foreach name {CHECK_ODB CHECK_SYNTH_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL utilization: no readable file in $name"
    exit 1
  }
}

# Settings
set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(CORE_UTIL_PLAN|OUTLINE_GRID|CORE_MARGIN)\s*[:?]?=\s*([0-9.]+)} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {CORE_UTIL_PLAN OUTLINE_GRID CORE_MARGIN} {
  if {![dict exists $settings $name]} {
    puts "FAIL utilization: $::env(CHECK_CONFIG) gives no $name"
    exit 1
  }
}
set target [dict get $settings CORE_UTIL_PLAN]
set grid   [dict get $settings OUTLINE_GRID]
set margin [dict get $settings CORE_MARGIN]

# The specification's starting utilization
set specified 54
if {$target != $specified} {
  puts "FAIL utilization: the flow plans ${target}% where the specification starts at ${specified}%"
  exit 1
}

# Core of the final layout
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {master dbu} {
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Core area from its polygon, which repeats its first vertex at the end
set vertices [[$block getCoreAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
if {[lrange $points 0 1] eq [lrange $points end-1 end]} { set points [lrange $points 0 end-2] }
set count [expr {[llength $points] / 2}]
set core 0.0
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  set core [expr {$core + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
                        - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
}
set core [expr {abs($core) / 2.0}]
set box [$block getCoreArea]
set bounding [expr {[$box dx] * [$box dy] / double($dbu) / $dbu}]
if {$core > 0.8 * $bounding} {
  puts [format "FAIL utilization: the core (%.0f um2) is not notched in its %.0f um2 bounding box" $core $bounding]
  exit 1
}

# Same L, one outline grid step narrower
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
proc core_area {width margin} {
  return [expr {($width - 2 * $margin) * ($width / 2.0 - 2 * $margin) - $width * $width / 8.0}]
}
if {abs([core_area $width $margin] - $core) > 0.01 * $core} {
  puts [format "FAIL utilization: the core (%.1f um2) is not the L of a %.2f um die" $core $width]
  exit 1
}
set narrower [core_area [expr {$width - $grid}] $margin]

# Floorplan: synthesized cells and macros
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $::env(CHECK_SYNTH_ODB)
set cells  0.0
set macros 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area_of $master $dbu]}]
  } else {
    set cells [expr {$cells + [area_of $master $dbu]}]
  }
}
set netlist [format "cells %.0f + macros %.0f" $cells $macros]
if {[info exists ::env(CHECK_SIZED_AREAS)] && $::env(CHECK_SIZED_AREAS) ne ""} {
  if {[llength $::env(CHECK_SIZED_AREAS)] != 2 || ![string is double -strict [lindex $::env(CHECK_SIZED_AREAS) 0]] \
        || ![string is double -strict [lindex $::env(CHECK_SIZED_AREAS) 1]]} {
    puts "FAIL utilization: CHECK_SIZED_AREAS is '$::env(CHECK_SIZED_AREAS)', not a cell and a macro area"
    exit 1
  }
  set present [expr {100.0 * ($cells + $macros) / $core}]
  set text [format "present netlist at %.1f%% of the held outline (%s of %.0f um2), target %s%%" $present $netlist $core $target]
  if {$present > $target} {
    puts "FAIL $text: over the target"
    exit 1
  }
  puts "PASS $text"
  lassign $::env(CHECK_SIZED_AREAS) cells macros
  set netlist [format "sized from cells %.1f + macros %.1f" $cells $macros]
}
set planned [expr {100.0 * ($cells + $macros) / $core}]
set tighter [expr {100.0 * ($cells + $macros) / $narrower}]
set text [format "floorplan utilization %.1f%% of the L-shaped core at W %.2f um (%s of %.0f um2), %.1f%% one grid step narrower, target %s%%" \
  $planned $width $netlist $core $tighter $target]
if {$planned > $target} {
  puts "FAIL $text: over the target"
  exit 1
}
if {$tighter <= $target} {
  puts "FAIL $text: a narrower outline meets the target"
  exit 1
}
puts "PASS $text"

# Final: standard cells, taps, tree and macros; fillers and decaps left out
set used 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [area_of $master $dbu]}]
  incr instances
}
puts [format "INFO final utilization %.1f%% of the L-shaped core (%.0f of %.0f um2, %d instances)" \
  [expr {100.0 * $used / $core}] $used $core $instances]
