# ==============================================================================
# count_hold_buffers.tcl : hold buffers in front of macro inputs
# ==============================================================================
# Environment: CHECK_ODB. Every data and control input of every macro is
# followed back through single-input buffers and delay cells to the logic
# that drives it. Cells on that chain named hold* were added by hold repair.

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "FAIL hold buffers: no readable database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set rows {}
set inputs_total 0
set hold_total 0
set chain_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set inputs 0
  set hold 0
  set chain 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} continue
    incr inputs
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
      incr chain
      if {[string match hold* [$cell getName]]} { incr hold }
      set net [[$cell findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
  lappend rows [list [string map {\\ ""} [$inst getName]] [$master getName] $inputs $hold $chain]
  incr inputs_total $inputs
  incr hold_total $hold
  incr chain_total $chain
}

if {![llength $rows]} {
  puts "FAIL hold buffers: no macro in $::env(CHECK_ODB)"
  exit 1
}
if {!$inputs_total} {
  puts "FAIL hold buffers: no connected macro input found"
  exit 1
}

puts [format "%-45s %-18s %7s %6s %8s" macro master inputs hold "buffers"]
foreach row [lsort -index 0 $rows] { puts [format "%-45s %-18s %7d %6d %8d" {*}$row] }
set all_hold 0
foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} { incr all_hold } }
puts [format "PASS hold buffers: %d at %d inputs of %d macros (%.2f an input), %d buffers in all on those inputs, %d hold buffers in the block" \
  $hold_total $inputs_total [llength $rows] [expr {double($hold_total) / $inputs_total}] $chain_total $all_hold]
