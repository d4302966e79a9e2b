# ==============================================================================
# readback_abstract.tcl : btrx.lef placed in an empty top
# ==============================================================================
# Environment: READBACK_LEF, READBACK_WRAPPER and READBACK_PORTS (from
# readback_wrapper.py), READBACK_DEF (the signed-off DEF, for the die),
# READBACK_DIR for the routing reports, and the platform's settings from the
# flow (TECH_LEF, SC_LEF, ADDITIONAL_LEFS, PLACE_SITE, MAKE_TRACKS).

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} { puts "PASS $message" }

foreach name {READBACK_LEF READBACK_WRAPPER READBACK_PORTS READBACK_DEF READBACK_DIR TECH_LEF SC_LEF} {
  if {![info exists ::env($name)] || ![file readable [lindex $::env($name) 0]]} {
    puts "FAIL abstract: $name is not set or can't be read"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Block outline from the signed-off DEF
# ------------------------------------------------------------------------------
# Only the header is read, up to the die's polygon.
set file [open $::env(READBACK_DEF)]
set units 0
set outline {}
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA (.*);} $line -> points]} {
    foreach {x y} [regsub -all {[()]} $points ""] { lappend outline [expr {$x / double($units)}] [expr {$y / double($units)}] }
    break
  }
}
close $file
if {$units == 0 || [llength $outline] != 12} {
  puts "FAIL abstract: no L-shaped DIEAREA of six corners in $::env(READBACK_DEF)"
  exit 1
}
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set die_width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

# The notch is the corner of the bounding box that no corner of the L sits on.
set notch {}
foreach corner [list [list 0 0] [list $die_width 0] [list 0 $die_height] [list $die_width $die_height]] {
  set on_outline 0
  foreach {x y} $outline { if {$x == [lindex $corner 0] && $y == [lindex $corner 1]} { set on_outline 1 } }
  if {!$on_outline} { lappend notch $corner }
}
if {[llength $notch] != 1} {
  puts "FAIL abstract: the die polygon is not an L ([llength $notch] corners of its box are free)"
  exit 1
}
# The inner corner of the L is the one corner inside the bounding box.
foreach {x y} $outline {
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} { set inner [list $x $y] }
}
lassign [lindex $notch 0] free_x free_y
lassign $inner inner_x inner_y
set notch_box [list [expr {min($free_x, $inner_x)}] [expr {min($free_y, $inner_y)}] \
                    [expr {max($free_x, $inner_x)}] [expr {max($free_y, $inner_y)}]]
puts [format "Block die: %.2f x %.2f um, notch %.2f %.2f %.2f %.2f" $die_width $die_height {*}$notch_box]

# ------------------------------------------------------------------------------
# Libraries and top
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_lef $::env(READBACK_LEF)
read_verilog $::env(READBACK_WRAPPER)
link_design btrx_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set master [$db findMaster btrx]
if {$master eq "NULL"} {
  puts "FAIL abstract: btrx.lef holds no macro btrx"
  exit 1
}

# ------------------------------------------------------------------------------
# Size and class
# ------------------------------------------------------------------------------
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001} {
  pass [format "abstract size %.2f x %.2f um, equal to the block's die" $width $height]
} else {
  fail [format "abstract size %.2f x %.2f um, the block's die is %.2f x %.2f" $width $height $die_width $die_height]
}
if {[$master getType] eq "BLOCK"} {
  pass "abstract class BLOCK"
} else {
  fail "abstract class [$master getType], not BLOCK"
}

# ------------------------------------------------------------------------------
# Pins against the block's ports
# ------------------------------------------------------------------------------
set file [open $::env(READBACK_PORTS)]
set ports {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name direction
  dict set ports $name [string toupper $direction]
}
close $file

set signals {}
set supplies {}
set unshaped {}
set outside {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
  } else {
    dict set signals $name [$mterm getIoType]
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      lassign $notch_box nx0 ny0 nx1 ny1
      if {$x1 > $nx0 && $x0 < $nx1 && $y1 > $ny0 && $y0 < $ny1} { lappend outside $name }
    }
  }
  if {$shapes == 0} { lappend unshaped $name }
}

set missing  [lsort [lmap name [dict keys $ports] { if {[dict exists $signals $name]} continue; set name }]]
set extra    [lsort [lmap name [dict keys $signals] { if {[dict exists $ports $name]} continue; set name }]]
set turned   [lsort [lmap name [dict keys $ports] {
  if {![dict exists $signals $name] || [dict get $signals $name] eq [dict get $ports $name]} continue
  set name
}]]
if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
  pass "abstract pins: [dict size $signals] signal pins, equal in name and direction to the [dict size $ports] port bits of btrx.v"
} else {
  if {[llength $missing]} { fail "abstract pins: [llength $missing] ports of btrx.v have no pin: [lrange $missing 0 9]" }
  if {[llength $extra]}   { fail "abstract pins: [llength $extra] pins are no port of btrx.v: [lrange $extra 0 9]" }
  if {[llength $turned]}  { fail "abstract pins: [llength $turned] pins differ in direction: [lrange $turned 0 9]" }
}
if {[lsort $supplies] eq {VDD VSS}} {
  pass "abstract supply pins VDD and VSS"
} else {
  fail "abstract supply pins are '[lsort $supplies]', not VDD and VSS"
}
if {[llength $unshaped]} {
  fail "abstract pins without a shape: [lrange [lsort -unique $unshaped] 0 9]"
}
if {[llength $outside]} {
  fail "abstract pin shapes in the notch: [lrange [lsort -unique $outside] 0 9]"
} else {
  pass "abstract pin shapes all lie on the L"
}

# ------------------------------------------------------------------------------
# Obstructions and the notch
# ------------------------------------------------------------------------------
set layers {}
set in_notch {}
lassign $notch_box nx0 ny0 nx1 ny1
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr layers $layer
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x1 > $nx0 && $x0 < $nx1 && $y1 > $ny0 && $y0 < $ny1} {
    lappend in_notch [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
  }
}
if {![dict size $layers]} {
  fail "abstract has no obstruction"
} elseif {[llength $in_notch]} {
  fail "abstract obstructs the notch with [llength $in_notch] rectangles, first [lindex $in_notch 0]"
} else {
  pass "abstract obstructions on [dict size $layers] layers leave the notch free"
}

# ------------------------------------------------------------------------------
# Top die with the abstract placed
# ------------------------------------------------------------------------------
# A margin of 80 placement-site widths on every side leaves room for the pins.
set margin 21.6
set top_width  [expr {$width + 2 * $margin}]
set top_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] \
    -core_area [list 0 0 $top_width $top_height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set inst [$block findInst u_btrx]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "btrx"} {
  puts "FAIL abstract: the top has no instance u_btrx of btrx"
  exit 1
}
$inst setOrient R0
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set placed [format "%.2f %.2f %.2f %.2f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
set wanted [format "%.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $die_width}] [expr {$margin + $die_height}]]
if {$placed eq $wanted && [$inst getPlacementStatus] eq "FIRM"} {
  pass "abstract placed FIRM at $placed in a top of [format %.2f $top_width] x [format %.2f $top_height] um"
} else {
  fail "abstract placed at $placed ([$inst getPlacementStatus]), wanted $wanted FIRM"
}

# ------------------------------------------------------------------------------
# Routing to the abstract's pins
# ------------------------------------------------------------------------------
if {$failures} {
  puts "FAIL abstract: $failures checks failed, so the top was not routed"
  exit 1
}

# The top's ports go where place_pins puts them, and each net joins a port to
# its pin of the abstract.
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
set_routing_layers -signal M2-M7

# Global routing is allowed to end congested, because the abstract's pins lie
# inside its obstruction, so the routing cells along its edge have no
# capacity. Congestion there is reported, any other fails, and the detailed
# route judges.
set congestion $::env(READBACK_DIR)/abstract_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion

set edges {}
set corners [concat $outline [lrange $outline 0 1]]
for {set index 0} {$index < 12} {incr index 2} {
  lassign [lrange $corners $index [expr {$index + 3}]] x0 y0 x1 y1
  lappend edges [list [expr {min($x0, $x1) + $margin}] [expr {min($y0, $y1) + $margin}] \
                      [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]]
}
set on_edge 0
set elsewhere {}
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]] {
    set near 0
    set reach [expr {max($x1 - $x0, $y1 - $y0)}]
    foreach edge $edges {
      lassign $edge ex0 ey0 ex1 ey1
      if {$x1 >= $ex0 - $reach && $x0 <= $ex1 + $reach && $y1 >= $ey0 - $reach && $y0 <= $ey1 + $reach} { set near 1 }
    }
    if {$near} { incr on_edge } else { lappend elsewhere [list $x0 $y0 $x1 $y1] }
  }
  close $file
}
if {[llength $elsewhere]} {
  fail "global route over the top: [llength $elsewhere] congested cells away from the abstract's edge, first [lindex $elsewhere 0]"
} else {
  puts "INFO global route over the top: $on_edge congested cells, all on the abstract's edge"
}

detailed_route -output_drc $::env(READBACK_DIR)/abstract_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {$violations == 0 && ![llength $open_nets]} {
  pass "detailed route over the top: [llength [$block getNets]] nets to the abstract's pins, 0 violations"
} else {
  fail "detailed route over the top: $violations violations, [llength $open_nets] nets without a wire [lrange $open_nets 0 4]"
}

if {$failures} {
  puts "FAIL abstract: $failures checks failed"
  exit 1
}
puts "PASS abstract: btrx.lef reads, places and routes as the block"
