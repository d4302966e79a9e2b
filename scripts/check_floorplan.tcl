# ==============================================================================
# check_floorplan.tcl : placed layout against the floorplan and scan plan
# ==============================================================================
# openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB (a placed
# database), CHECK_CONFIG (the flow settings) and CHECK_STAGE (global or
# detail placement) in the environment.

set odb_file    [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set stage       [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detail"}]
if {$stage ni {global detail}} { error "CHECK_STAGE is $stage, not global or detail" }
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} { puts "pass $message" }

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set settings {}
set file [open $config_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*([^$#]*?)\s*(#.*)?$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  global settings config_file
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    error "$config_file gives no value for $name"
  }
  return [dict get $settings $name]
}

set util_plan  [setting CORE_UTIL_PLAN]
set util_max   [setting CORE_UTIL_MAX]
set layer_h    [setting PIN_LAYER_H]
set layer_v    [setting PIN_LAYER_V]
set halo       [setting MACRO_HALO]
set top_layer  [setting MAX_ROUTING_LAYER]
set chains_adc [setting SCAN_CHAINS_ADC]
set chains_cfg [setting SCAN_CHAINS_CFG]
set chains_bt  [setting SCAN_CHAINS_BT]

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
proc polygon_points {polygon} {
  set vertices [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend points [um [$point getX]] [um [$point getY]]
  }
  # The outline may repeat its first vertex at the end
  if {[lrange $points 0 1] eq [lrange $points end-1 end]} { set points [lrange $points 0 end-2] }
  return $points
}

proc polygon_area {points} {
  set area 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
                          - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($area) / 2.0}]
}

set die_box [$block getDieArea]
set width   [um [$die_box dx]]
set height  [um [$die_box dy]]
set mid_x   [expr {$width / 2.0}]
set mid_y   [expr {$height / 2.0}]
set die     [polygon_points [$block getDieAreaPolygon]]
set l_area  [expr {0.75 * $width * $height}]
if {[llength $die] != 12 || abs([polygon_area $die] - $l_area) > 0.01 || abs($height - $mid_x) > 0.01} {
  fail "die is not a 2:1 rectangle without its northeast quarter: $die"
} else {
  pass [format "die %.2f x %.2f um without its northeast quarter" $width $height]
}

set core_box  [$block getCoreArea]
set core      [polygon_points [$block getCoreAreaPolygon]]
set core_area [polygon_area $core]
set west  [um [$core_box xMin]]
set south [um [$core_box yMin]]
set east  [um [$core_box xMax]]
set north [um [$core_box yMax]]
set margin  $west
set notch_x [expr {$mid_x - $margin}]
set notch_y [expr {$mid_y - $margin}]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization < $util_plan - 2.0 || $utilization > $util_max} {
  fail [format "utilization %.1f%% of the L-shaped core, planned %s%% to %s%%" $utilization $util_plan $util_max]
} else {
  pass [format "utilization %.1f%% of the L-shaped core (%.0f um2)" $utilization $core_area]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every macro's box must lie in its group's quarter, and the groups that are
# flush with an edge must touch it.
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

# Quarters are taken with a micron of slack, since the core's notch edges sit
# one margin inside the quarter lines.
proc inside {box region} {
  lassign $box x0 y0 x1 y1
  lassign $region r0 s0 r1 s1
  return [expr {$x0 >= $r0 - 1.0 && $y0 >= $s0 - 1.0 && $x1 <= $r1 + 1.0 && $y1 <= $s1 + 1.0}]
}

set flush 0.1
set nw_quarter [list 0 $mid_y $mid_x $height]
set sw_quarter [list 0 0 $mid_x $mid_y]
set se_quarter [list $mid_x 0 $width $mid_y]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} { fail "no macros in the layout" }

foreach inst $macros {
  set name [plain_name $inst]
  set box  [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { fail "macro $name is $orient, not R0 or MY" }
  if {![$inst isFixed]} { fail "macro $name is not fixed" }

  if {[regexp {^u_dec[45]\.u_hist_(even|odd)\.u_ram$} $name]} {
    set ok [expr {[inside $box $nw_quarter] && abs($y1 - $north) <= $flush}]
    set where "flush with the north edge of the NW quarter"
  } elseif {[regexp {^u_lms\.g_weight\[[0-9]+\]\.u_weight\.u_ram$} $name]} {
    set ok [expr {[inside $box $sw_quarter] && (abs($x0 - $west) <= $flush || abs($y0 - $south) <= $flush)}]
    set where "flush with the west or south edge of the SW quarter"
  } elseif {[regexp {^u_retune\.u_tune\.u_ram$} $name]} {
    set ok [expr {[inside $box $se_quarter] && abs($y1 - $notch_y) <= $flush && $x0 - $notch_x <= $flush && $orient eq "R0"}]
    set where "in the inside corner, pins west"
  } elseif {[regexp {^u_chf\.g_slice\[[0-9]+\]\.u_slice\.u_(hist|coef)\.u_ram$} $name -> kind]} {
    set edge [expr {$kind eq "hist" ? abs($y1 - $notch_y) <= $flush : $y1 >= $notch_y - 40.0}]
    set ok [expr {[inside $box $se_quarter] && $edge}]
    set where "along the notch's south edge in the SE quarter"
  } else {
    set ok 0
    set where "in a planned region"
  }
  if {!$ok} { fail "macro $name at ($x0 $y0 $x1 $y1) $orient is not $where" }

  # Halo: no row and no standard cell inside the macro's box grown by the halo
  set keep [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] r0 s0 r1 s1
    if {$r0 < [lindex $keep 2] && $r1 > [lindex $keep 0] && $s0 < [lindex $keep 3] && $s1 > [lindex $keep 1]} {
      fail "macro $name has row [$row getName] inside its halo"
      break
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box_um [[lindex $macros $i] getBBox]] a0 b0 a1 b1
  if {$a0 < 0 || $b0 < 0 || $a1 > $width || $b1 > $height || ($a1 > $mid_x && $b1 > $mid_y)} {
    fail "macro [plain_name [lindex $macros $i]] lies outside the die"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_um [[lindex $macros $j] getBBox]] c0 d0 c1 d1
    if {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1} {
      fail "macros [plain_name [lindex $macros $i]] and [plain_name [lindex $macros $j]] overlap"
    }
  }
}

# Cells are held out of the halos only once they are legalized, because
# global placement still overlaps them with anything.
if {$stage eq "detail"} {
  set keep_boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    set grow [expr {round($halo * $dbu) - 1}]
    lappend keep_boxes [list [plain_name $macro] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set c0 [$box xMin]
    set d0 [$box yMin]
    set c1 [$box xMax]
    set d1 [$box yMax]
    foreach keep $keep_boxes {
      lassign $keep macro a0 b0 a1 b1
      if {$c0 < $a1 && $a0 < $c1 && $d0 < $b1 && $b0 < $d1} {
        fail "cell [plain_name $inst] lies in the halo of $macro"
      }
    }
  }
} else {
  puts "note: cells in macro halos are judged after detailed placement"
}
pass "[llength $macros] macros checked for orientation, region and halo"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each interface has its edge: a segment of the die outline and a layer.
proc pin_edge {name} {
  global mid_x mid_y width height layer_h layer_v
  if {[regexp {^(clk_adc|rst_adc_n|adc_.*)$} $name]} {
    return [list x $mid_x $mid_y $height $layer_h "the notch's inside edge"]
  } elseif {[regexp {^(clk_bt|rst_bt_n|hop_.*|mdm_.*)$} $name]} {
    return [list x 0.0 $mid_y $height $layer_h "the upper west edge"]
  } elseif {[regexp {^(clk_cfg|rst_cfg_n|axi_.*)$} $name]} {
    return [list y 0.0 [expr {0.25 * $width}] [expr {0.75 * $width}] $layer_v "the middle of the south edge"]
  } elseif {[regexp {^(test_mode|scan_en|scan_in.*|scan_out.*)$} $name]} {
    return [list y 0.0 [expr {0.75 * $width}] $width $layer_v "the east quarter of the south edge"]
  }
  return {}
}

set converter_low {}
set clk_adc_y {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [pin_edge $name]
  if {$edge eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  lassign $edge axis at from to layer where
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    fail "port $name has no single placed pin shape"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  lassign [box_um $shape] x0 y0 x1 y1
  set pin_layer [[$shape getTechLayer] getName]
  if {$axis eq "x"} {
    set on_edge [expr {(abs($x0 - $at) < 0.001 || abs($x1 - $at) < 0.001) && $y0 >= $from && $y1 <= $to}]
    set along $y0
  } else {
    set on_edge [expr {(abs($y0 - $at) < 0.001 || abs($y1 - $at) < 0.001) && $x0 >= $from && $x1 <= $to}]
    set along $x0
  }
  if {!$on_edge} { fail "port $name at ($x0 $y0) is not on $where" }
  if {$pin_layer ne $layer} { fail "port $name is on $pin_layer, not $layer" }
  if {[regexp {^(rst_adc_n|adc_.*)$} $name]} { lappend converter_low $along }
  if {$name eq "clk_adc"} { set clk_adc_y $along }
  incr pins
}
if {$clk_adc_y eq "" || ([llength $converter_low] && $clk_adc_y > [tcl::mathfunc::min {*}$converter_low])} {
  fail "clk_adc is not at the south end of the converter pins"
}
pass "$pins ports checked for edge and layer"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
  fail "the flow routes signals up to $top_layer"
}
set block_level [$block getMaxRoutingLayer]
if {$block_level > [[$tech findLayer M7] getRoutingLevel]} {
  fail "the database routes signals up to level $block_level"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} { fail "$high_wires signal nets have wires above M7" }
pass "signal routing up to $top_layer"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[set input [single_input $driver]] ne ""} {
      set net [$input getNet]
    } else {
      break
    }
  }
  return ""
}

# The next element of a chain behind a net: scan inputs and scan outputs
# reached through buffers and inverters.
proc successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[single_input $inst] ne "" && [[$inst getMaster] getType] eq "CORE" && [output_of $inst] ne "NULL"} {
        lappend queue [output_of $inst]
      }
    }
  }
  return $found
}

proc is_synchronizer {inst} { return [regexp {(^|\.)stage[12](\[[0-9]+\])?\$} [plain_name $inst]] }

set groups [dict create clk_adc adc clk_d2 adc clk_d4 adc clk_cfg cfg clk_bt bt]
set counts [dict create adc 0 cfg 0 bt 0]
set chained {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [plain_name $bterm] -> index]} continue
  set net [$bterm getNet]
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set next [successors $net]
    if {[llength $next] != 1} {
      fail "chain $index forks or breaks after [llength $flops] flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained [$object getName]]} {
      fail "chain $index reaches [plain_name $object] twice"
      break
    }
    dict set chained [$object getName] $index
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] ends at '$end'"
    continue
  }
  set domains {}
  foreach flop $flops {
    set port [clock_port $flop]
    if {![dict exists $groups $port]} {
      fail "chain $index holds [plain_name $flop] clocked from '$port'"
      continue
    }
    dict set domains [dict get $groups $port] 1
    if {[is_synchronizer $flop]} { fail "chain $index holds synchronizer stage [plain_name $flop]" }
  }
  if {[llength $flops] && [regexp {(^|\.)stage1(\[[0-9]+\])?\$} [plain_name [lindex $flops end]]]} {
    fail "chain $index ends on a synchronizer's first stage"
  }
  if {[dict size $domains] != 1} {
    fail "chain $index mixes [dict keys $domains]"
  } elseif {[llength $flops]} {
    dict incr counts [dict keys $domains]
  }
  puts [format "chain %s: %5d flops, %s" $index [llength $flops] [dict keys $domains]]
  incr chain_count
}

set expected [expr {$chains_adc + $chains_cfg + $chains_bt}]
if {$chain_count != $expected} { fail "$chain_count scan chains, planned $expected" }
if {[dict get $counts adc] != $chains_adc || [dict get $counts cfg] != $chains_cfg || [dict get $counts bt] != $chains_bt} {
  fail "chains per domain $counts, planned adc $chains_adc cfg $chains_cfg bt $chains_bt"
}

set left_out 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [is_synchronizer $inst]} continue
  if {![dict exists $chained [$inst getName]]} { incr left_out }
}
if {$left_out} { fail "$left_out scan flops are on no chain" }
pass "[dict size $chained] flops on $chain_count chains"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures in $odb_file"
  exit 1
}
puts "check_floorplan: PASS $odb_file"
