# ==============================================================================
# bad_floorplan.tcl : placed layout broken for the floorplan check
# ==============================================================================
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $flow_build/place.odb
set block [ord::get_db_block]

proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

# Weight macro 0 turned R90
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq {u_lms.g_weight[0].u_weight.u_ram}} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# clk_bt on the north edge, on M6
set layer [[ord::get_db_tech] findLayer M6]
odb::dbBPin_destroy [lindex [[$block findBTerm clk_bt] getBPins] 0]
set bpin [odb::dbBPin_create [$block findBTerm clk_bt]]
set top  [[$block getDieArea] yMax]
odb::dbBox_create $bpin $layer 10000 [expr {$top - 200}] 10032 $top
$bpin setPlacementStatus PLACED

# Chain 0 lengthened by a synchronizer's first stage at its end
set scan_out [$block findBTerm {scan_out[0]}]
set last_net [$scan_out getNet]
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)stage1(\[[0-9]+\])?\$} [plain_name $inst]]} {
    # A scan flop whose output is in use: the reset synchronizers' first
    # stages have no SI, and the order of instances changes from run to run.
    if {[$inst findITerm SI] eq "NULL"} continue
    set qn [$inst findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} continue
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $last_net
    $scan_out disconnect
    $scan_out connect [$qn getNet]
    break
  }
}

if {[$scan_out getNet] eq $last_net} { error "no synchronizer first stage found to end chain 0" }
write_db $flow_build/bad_floorplan.odb
