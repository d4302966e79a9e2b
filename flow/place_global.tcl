# ==============================================================================
# place_global.tcl : timing-driven global placement and scan chains
# ==============================================================================
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/pdn.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# CI places by wirelength alone, into a database of its own. The timing- and
# routability-driven passes only move cells, and took most of CI's time.
source $::env(FASTROUTE_TCL)
if {$::env(PLACE_GLOBAL_QUICK)} {
  global_placement -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
}
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains 0 to 5 take the clk_adc group (clk_adc, clk_d2, clk_d4, all shifted
# by clk_adc in test mode), chain 6 clk_cfg and chain 7 clk_bt. Flops are
# ordered along a serpentine of horizontal bands and cut into equal runs, so
# every chain stays in one part of the die. Synchronizer stages have their SE
# tied low in the floorplan and are left out.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

# The clock port behind a register's clock pin, through the divider gates and
# any buffer or inverter of the tree.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} { return $source }
    if {$kind ne "pin"} break
    set cell [$source getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$block findBTerm $name] connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Remove the tie or buffer that drove a scan output in the RTL once nothing
# else reads it, and the tie behind a buffer likewise.
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  lassign [driver_of $net] kind source
  odb::dbNet_destroy $net
  if {$kind ne "pin"} return
  set cell [$source getInst]
  set upstream {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend upstream [$iterm getNet] }
  }
  odb::dbInst_destroy $cell
  foreach up $upstream { remove_dead_driver $up }
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# Scan flops are found by master and by an open SI, since the scan_en net may
# be buffered by now and synchronizer stages have SI tied.
set groups [dict create clk_adc {} clk_cfg {} clk_bt {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} continue
  set port [clock_port $inst]
  if {![dict exists $groups $port]} { error "[$inst getName] is clocked from $port" }
  dict lappend groups $port $inst
}

set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains [list clk_adc $::env(SCAN_CHAINS_ADC) clk_cfg $::env(SCAN_CHAINS_CFG) clk_bt $::env(SCAN_CHAINS_BT)]
set chain 0
foreach {port count} $chains {
  set ordered [serpentine [dict get $groups $port] $band]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL"} { remove_dead_driver $old }
    puts [format "Scan chain %d: %-7s %5d flops" $chain $port [expr {$last - $first + 1}]]
    incr chain
  }
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir

# check_setup only warns, so its report is read back.
set stage [file rootname [file tail $::env(PLACE_GLOBAL_DB)]]
set report $report_dir/${stage}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set file [open $report]
set text [read $file]
close $file
puts $text
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoints?} $text -> verb count]} {
  error "$count unconstrained endpoints, listed in $report"
}
if {[regexp {There (is|are) ([0-9]+) unclocked} $text -> verb count]} {
  error "$count unclocked registers, listed in $report"
}

report_tns
report_wns
report_checks -path_delay max -group_path_count 1 -format end

write_db $::env(PLACE_GLOBAL_DB)
