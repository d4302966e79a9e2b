# ==============================================================================
# check_utilization.tcl : utilization of the L-shaped core
# ==============================================================================
# Environment: CHECK_ODB and CHECK_CONFIG (flow settings with CORE_UTIL_MAX).
# Standard cells, taps and macros count, fillers and decaps don't.

foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL utilization: no readable file in $name"
    exit 1
  }
}

set limit ""
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  regexp {^\s*(?:export\s+)?CORE_UTIL_MAX\s*[:?]?=\s*([0-9.]+)} $line -> limit
}
close $file
if {$limit eq ""} {
  puts "FAIL utilization: $::env(CHECK_CONFIG) gives no CORE_UTIL_MAX"
  exit 1
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cells
}
set utilization [expr {100.0 * $used / $core}]
set text [format "utilization %.1f%% of the L-shaped core (%.0f of %.0f um2, %d instances, limit %s%%)" \
  $utilization $used $core $cells $limit]
if {$utilization > $limit} {
  puts "FAIL $text"
  exit 1
}
puts "PASS $text"
