# ==============================================================================
# bad_final.tcl : finished layout broken for the own checks
# ==============================================================================
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $flow_build/results/final.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Every other LVT cell swapped for its SLVT twin
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# Macros removed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}

write_db $flow_build/bad_final.odb
