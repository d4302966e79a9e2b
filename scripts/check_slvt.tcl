# ==============================================================================
# check_slvt.tcl : SLVT share of the final instances
# ==============================================================================
# Environment: CHECK_ODB. Standard cells count, macros and physical-only cells
# (taps, fillers, decaps) don't.

set limit 35.0

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "FAIL SLVT share: no readable database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)

set counts [dict create]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    lappend unknown $master
    continue
  }
  dict incr counts $flavour
}

if {[llength $unknown]} {
  puts "FAIL SLVT share: [llength $unknown] instances of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "FAIL SLVT share: no standard cells in $::env(CHECK_ODB)"
  exit 1
}

puts [format "%-8s %9s %8s" flavour instances share]
foreach flavour {L SL R} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  puts [format "%-8s %9d %7.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]
set text [format "SLVT share %.1f%% of %d standard-cell instances (limit %.0f%%)" $share $total $limit]
if {$share > $limit} {
  puts "FAIL $text"
  exit 1
}
puts "PASS $text"
