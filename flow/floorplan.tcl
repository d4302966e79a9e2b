# ==============================================================================
# floorplan.tcl : L-shaped outline, pins, macros, taps and scan flops
# ==============================================================================
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/synth.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# A W x W/2 rectangle without its northeast quarter. The core is the same L
# inset by CORE_MARGIN, so that the rails along its edges lie inside the die.
# W is the smallest multiple of OUTLINE_GRID (which puts H/2 on a row edge)
# whose core holds cells and macros at CORE_UTIL_PLAN:
#   core = (W - 2m)(W/2 - 2m) - W^2/8 = 3/8 W^2 - 3 W m + 4 m^2
# The block's netlist of release 1.2 (13,030 um2 of cells, 2,870 um2 of
# macros) gave W = 282.96 um. The derivative's first synthesis (13,988.8 um2 and
# 3,033.6 um2) gave W = 292.68 um, which its settings fix as DIE_WIDTH.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTIL_PLAN) / 100.0}]
set grid        $::env(OUTLINE_GRID)
set margin      $::env(CORE_MARGIN)
set needed      [expr {($cell_area + $macro_area) / $utilization}]

proc core_area {width margin} {
  return [expr {($width - 2 * $margin) * ($width / 2.0 - 2 * $margin) - $width * $width / 8.0}]
}

if {$::env(DIE_WIDTH) ne ""} {
  set width $::env(DIE_WIDTH)
} else {
  set width [expr {floor(sqrt($needed * 8.0 / 3.0) / $grid) * $grid}]
  while {[core_area $width $margin] < $needed} { set width [expr {$width + $grid}] }
}
set height [expr {$width / 2.0}]
set mid_x  [expr {$width / 2.0}]
set mid_y  [expr {$height / 2.0}]

puts [format "Outline: cells %.1f um2 + macros %.1f um2 at %s%% need %.1f um2 -> W %.2f um, H %.2f um, core %.1f um2" \
  $cell_area $macro_area $::env(CORE_UTIL_PLAN) $needed $width $height [core_area $width $margin]]

set die [list 0 0  $width 0  $width $mid_y  $mid_x $mid_y  $mid_x $height  0 $height]
set low_x  $margin
set low_y  $margin
set high_x [expr {$width - $margin}]
set high_y [expr {$height - $margin}]
set core [list $low_x $low_y  $high_x $low_y  $high_x [expr {$mid_y - $margin}] \
  [expr {$mid_x - $margin}] [expr {$mid_y - $margin}]  [expr {$mid_x - $margin}] $high_y  $low_x $high_y]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_length 0.192
set pin_width  0.024

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^($pattern)(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc nearest_track {tracks target} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} { set best $track }
  }
  return $best
}

# Spread pins evenly along one edge, from 'from' to 'to' (um), in list order.
# side is the direction of the die seen from the edge: east, west or north.
proc place_edge_pins {names side edge from to} {
  global pin_length pin_width
  set block [ord::get_db_block]
  set horizontal [expr {$side eq "north"}]
  set layer_name [expr {$horizontal ? $::env(PIN_LAYER_V) : $::env(PIN_LAYER_H)}]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]
  set count  [llength $names]
  set step   [expr {($to - $from) / double($count)}]
  set inward [expr {$side eq "west" ? -1 : 1}]
  set center [expr {$edge + $inward * $pin_length / 2.0}]
  set index 0
  foreach name $names {
    set target [expr {round(($from + ($index + 0.5) * $step) * [$block getDbUnitsPerMicron])}]
    set along  [um [nearest_track $tracks $target]]
    if {$horizontal} {
      place_pin -pin_name $name -layer $layer_name -location [list $along $center] -pin_size [list $pin_width $pin_length]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $center $along] -pin_size [list $pin_length $pin_width]
    }
    incr index
  }
  return $count
}

# Converter: east-facing inside edge of the notch, clk_adc at its south end
set converter [concat clk_adc rst_adc_n adc_valid [ports_matching adc_i] [ports_matching adc_q]]
set placed [place_edge_pins $converter west $mid_x [expr {$mid_y + 1.0}] [expr {$height - 1.0}]]

# Hop command and modem: west edge, upper half
set modem [concat [ports_matching mdm_i] [ports_matching mdm_q] mdm_valid rst_bt_n clk_bt hop_strobe [ports_matching hop_channel]]
incr placed [place_edge_pins $modem east 0.0 [expr {$mid_y + 1.0}] [expr {$height - 1.0}]]

# Test: south edge, east quarter
set test [concat test_mode scan_en [ports_matching scan_in] [ports_matching scan_out]]
incr placed [place_edge_pins $test north 0.0 [expr {0.75 * $width + 1.0}] [expr {$width - 1.0}]]

# AXI4-Lite: south edge, middle half. The pins start at W/4, or east of the
# south weight macros' channel where that reaches further (see below).
set axi_write [concat [ports_matching {axi_aw[a-z]+}] [ports_matching {axi_w[a-z]+}] [ports_matching {axi_b[a-z]+}]]
set axi_read  [concat [ports_matching {axi_ar[a-z]+}] [ports_matching {axi_r[a-z]+}]]
set axi [concat $axi_write rst_cfg_n clk_cfg $axi_read]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every macro has its signal pins on the left edge (M4): R0 faces them west and
# MY east, towards the macro's own logic. Origins are kept on the 0.048 um M4
# and M5 track pitch, rounded away from the edge that the macro is flush with.
set halo    $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set pitch   0.048

# The Verilog reader keeps the escapes of names such as g_slice\[0\].
proc plain_name {inst} { return [string map {\\ ""} [$inst getName]] }

proc find_macro {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" [plain_name $inst]]} { return $inst }
  }
  error "no $master matches $pattern"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc snap {value direction} {
  global pitch
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $pitch}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "Macro %-45s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set regfile fakeregfile_32x46
set coefram fakeram7_64x21
set wideram fakeram7_128x64

# Edges of the L-shaped core that macros sit flush with
set west   $low_x
set south  $low_y
set east   $high_x
set north  $high_y
set notch_x [expr {$mid_x - $margin}]
set notch_y [expr {$mid_y - $margin}]

# NW quarter, west part: decimator history flush with the north edge, each
# macro with its logic channel on its west side
set x [expr {$west + $channel}]
foreach unit {dec4 dec5} {
  foreach phase {even odd} {
    set inst [find_macro $regfile "u_$unit\\.u_hist_$phase\\.u_ram"]
    lassign [macro_size $inst] w h
    set x [snap $x up]
    put_macro $inst $x [snap [expr {$north - $h}] down] R0
    set x [expr {$x + $w + $channel}]
  }
}

# SW quarter: two weight macros flush with the west edge below the modem pins,
# with their pins east, and two flush with the south edge, back to back, with
# their pins facing out. The west pair's channel is shared with the first
# south macro's pins.
set weight0 [find_macro $wideram {u_lms\.g_weight\[0\]\.u_weight\.u_ram}]
set weight1 [find_macro $wideram {u_lms\.g_weight\[1\]\.u_weight\.u_ram}]
set weight2 [find_macro $wideram {u_lms\.g_weight\[2\]\.u_weight\.u_ram}]
set weight3 [find_macro $wideram {u_lms\.g_weight\[3\]\.u_weight\.u_ram}]
lassign [macro_size $weight0] w h
set x [snap $west up]
set y [snap [expr {$notch_y - $halo - $h}] down]
put_macro $weight0 $x $y MY
put_macro $weight1 $x [snap [expr {$y - 2 * $halo - $h}] down] MY
set x [snap [expr {$x + $w + $channel + $halo}] up]
set y [snap $south up]
put_macro $weight2 $x $y R0
set x [snap [expr {$x + $w + 2 * $halo}] up]
put_macro $weight3 $x $y MY
set axi_start [expr {max(0.25 * $width, $x + $w + $channel)}]

# SE quarter: the tuning macro in the inside corner, flush with the notch's
# south edge and with its pins west towards the mixer, then one column a slice
# from west to east, history over coefficients, the last one flush with the
# east edge
set tune [find_macro $wideram {u_retune\.u_tune\.u_ram}]
lassign [macro_size $tune] w h
put_macro $tune [snap $notch_x up] [snap [expr {$notch_y - $h}] down] R0

set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^u_chf\.g_slice\[([0-9]+)\]\.u_slice\.u_hist\.u_ram$} [plain_name $inst] -> k]} { lappend slices $k }
}
set slices [lsort -integer $slices]
lassign [macro_size [find_macro $regfile {u_chf\.g_slice\[0\]\.u_slice\.u_hist\.u_ram}]] hist_w hist_h
set first [expr {$notch_x + $w + 2 * $halo + $channel}]
set last  [expr {$east - $hist_w}]
set step  [expr {[llength $slices] > 1 ? ($last - $first) / ([llength $slices] - 1) : 0.0}]
if {$step < $hist_w + $channel} { error "channel filter columns overlap: $step um apart" }
foreach k $slices {
  set hist [find_macro $regfile "u_chf\\.g_slice\\\[$k\\\]\\.u_slice\\.u_hist\\.u_ram"]
  set coef [find_macro $coefram "u_chf\\.g_slice\\\[$k\\\]\\.u_slice\\.u_coef\\.u_ram"]
  set x [expr {$k == [lindex $slices end] ? [snap $last down] : [snap [expr {$first + $k * $step}] up]}]
  set y [snap [expr {$notch_y - $hist_h}] down]
  put_macro $hist $x $y R0
  lassign [macro_size $coef] coef_w coef_h
  put_macro $coef $x [snap [expr {$y - 2 * $halo - $coef_h}] down] R0
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} { error "macro [$inst getName] has no place in the floorplan" }
    incr macros
  }
}
puts "Macros placed: $macros"

incr placed [place_edge_pins $axi north 0.0 [expr {$axi_start + 1.0}] [expr {0.75 * $width - 1.0}]]
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] ports have a side"
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# The halo is cut out of the rows, which keeps cells off the macro edges and
# gives the short rows beside macros their own end taps.
tapcell \
  -distance         $::env(TAP_DISTANCE) \
  -tapcell_master   $::env(TAP_CELL_NAME) \
  -endcap_master    $::env(TAP_CELL_NAME) \
  -halo_width_x     $halo \
  -halo_width_y     $halo

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# DFFHQN and SDFH both drive QN with the inverse of the captured bit, so D,
# CLK and QN move over unchanged. SE goes to scan_en, except on synchronizer
# stages, which stay out of the chains with SE and SI tied low.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set tie_master  [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set swapped 0
set tied    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+_)} $master_name {SDF\1\2} scan_name]} continue
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }

  if {[regexp {(^|\.)stage[12](\[[0-9]+\])?\$} [string map {\\ ""} $name]]} {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$tied"]
    set low [odb::dbNet_create $block "scan_low_$tied"]
    [$tie findITerm L] connect $low
    [$scan findITerm SE] connect $low
    [$scan findITerm SI] connect $low
    incr tied
  } else {
    [$scan findITerm SE] connect $scan_enable
  }
  incr swapped
}
puts "Scan flops: $swapped swapped, $tied synchronizer stages tied off"

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------
# Synthesis leaves one tie cell per constant, whose net would reach hundreds
# of pins across the die and break the slew limit (run 05). Each load gets a
# tie cell of its own, which global placement puts beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
report_design_area
write_db $::env(FLOW_BUILD)/floorplan.odb
