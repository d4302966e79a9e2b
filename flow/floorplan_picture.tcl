# ==============================================================================
# floorplan_picture.tcl : placed cells, macros and pin edges as MVG
# ==============================================================================
read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }

# ------------------------------------------------------------------------------
# Drawing settings
# ------------------------------------------------------------------------------
# Sizes are in pixels. Text widths are estimated from DejaVu Sans advances,
# since the script cannot measure the font that ImageMagick renders.
set image_width  [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set edge_gap     10
set font         DejaVu-Sans
set bold_font    DejaVu-Sans-Bold
set pin_size     11
set macro_size   10
set tick         7
set long_tick    11
set bin          1.0
set cell_tint    {70 95 130}
set cell_alpha   0.5
set macro_fill   #efe3c2
set macro_stroke #6a5520

set interfaces {
  converter    {^(adc_|clk_adc$)}     #c86400
  {modem, hop} {^(mdm_|hop_|clk_bt$)} #1b8048
  AXI4-Lite    {^(axi_|clk_cfg$)}     #1f58b8
  {scan, test} {^(scan_|test_mode$)}  #8236b8
  resets       {^rst_}                #cc1040
}

# Instance names, as regsub patterns, to macro labels
set macro_labels {
  {^u_lms\.g_weight\[([0-9]+)\]\..*$}                      {lms w\1}
  {^u_chf\.g_slice\[([0-9]+)\]\.u_slice\.u_(hist|coef)\..*$} {chf \2 \1}
  {^u_(dec[0-9]+)\.u_hist_(even|odd)\..*$}                   {\1 \2}
  {^u_retune\.u_tune\..*$}                                   {retune}
}

set advances [dict create \
  a 0.613 b 0.635 c 0.550 d 0.635 e 0.615 f 0.352 g 0.635 h 0.634 i 0.278 \
  j 0.278 k 0.579 l 0.278 m 0.974 n 0.634 o 0.612 p 0.635 q 0.635 r 0.411 \
  s 0.521 t 0.392 u 0.634 v 0.592 w 0.818 x 0.592 y 0.592 z 0.525 \
  " " 0.318 _ 0.500 , 0.318 . 0.318 : 0.337 - 0.361 ( 0.390 ) 0.390]

# Bold text is about an eighth wider.
proc text_width {text size {bold 0}} {
  set width 0.0
  foreach char [split $text ""] {
    if {[dict exists $::advances $char]} {
      set em [dict get $::advances $char]
    } elseif {[string is digit $char]} {
      set em 0.636
    } else {
      set em 0.74
    }
    set width [expr {$width + $em * $size}]
  }
  return [expr {$bold ? 1.13 * $width : $width}]
}

proc line_height {size} { return [expr {1.25 * $size}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [um [$point getX]] [um [$point getY]]
}
if {[lindex $outline 0] == [lindex $outline end-1] && [lindex $outline 1] == [lindex $outline end]} {
  set outline [lrange $outline 0 end-2]
}
set corners [expr {[llength $outline] / 2}]

set die      [$block getDieArea]
set die_x    [um [$die xMin]]
set die_y    [um [$die yMin]]
set die_w    [expr {[um [$die xMax]] - $die_x}]
set die_h    [expr {[um [$die yMax]] - $die_y}]

# The outward side of an edge follows from the outline's winding.
set twice_area 0.0
for {set i 0} {$i < $corners} {incr i} {
  lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
  lassign [lrange $outline [expr {2 * (($i + 1) % $corners)}] [expr {2 * (($i + 1) % $corners) + 1}]] x1 y1
  set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
}
set winding [expr {$twice_area > 0 ? 1 : -1}]

set edges {}
for {set i 0} {$i < $corners} {incr i} {
  lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
  lassign [lrange $outline [expr {2 * (($i + 1) % $corners)}] [expr {2 * (($i + 1) % $corners) + 1}]] x1 y1
  set normal_x [expr {$winding * ($y1 > $y0 ? 1 : ($y1 < $y0 ? -1 : 0))}]
  set normal_y [expr {-$winding * ($x1 > $x0 ? 1 : ($x1 < $x0 ? -1 : 0))}]
  lappend edges [list $x0 $y0 $x1 $y1 $normal_x $normal_y]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each signal pin is given its interface and the outline edge that its box
# touches. Pins without an interface or an edge stop the script.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  foreach {interface pattern color} $interfaces {
    if {[regexp $pattern $name]} {
      set group $interface
      break
    }
  }
  if {$group eq ""} { error "port $name belongs to no interface" }

  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
    error "port $name is not placed"
  }
  set low_x  [um [$box xMin]]
  set low_y  [um [$box yMin]]
  set high_x [um [$box xMax]]
  set high_y [um [$box yMax]]
  set side -1
  set index 0
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $low_x <= $x0 && $high_x >= $x0 \
        && $low_y >= min($y0, $y1) && $high_y <= max($y0, $y1)} {
      set side $index
      set along [expr {($low_y + $high_y) / 2.0}]
    } elseif {$y0 == $y1 && $low_y <= $y0 && $high_y >= $y0 \
        && $low_x >= min($x0, $x1) && $high_x <= max($x0, $x1)} {
      set side $index
      set along [expr {($low_x + $high_x) / 2.0}]
    }
    incr index
  }
  if {$side < 0} { error "port $name is on no edge of the outline" }
  lappend pins [list $name $group $side $along]
}
if {[llength $pins] == 0} { error "the block has no signal pins" }

# ------------------------------------------------------------------------------
# Image size
# ------------------------------------------------------------------------------
# Labels of pins on the bounding box's west and east edges need a column of
# their own, those on its south and north edges two rows.
set margin [dict create west $edge_gap east $edge_gap south $edge_gap north $edge_gap]
set widest [dict create]
foreach pin $pins {
  lassign $pin name group side
  foreach label [list $name $group] {
    set width [expr {[dict exists $widest $side] ? [dict get $widest $side] : 0}]
    dict set widest $side [expr {max($width, [text_width $label $pin_size 1])}]
  }
}
dict for {side width} $widest {
  lassign [lindex $edges $side] x0 y0 x1 y1 normal_x normal_y
  if {$normal_x < 0 && $x0 == $die_x} {
    dict set margin west [expr {$long_tick + $width + 2 * $edge_gap}]
  } elseif {$normal_x > 0 && $x0 == $die_x + $die_w} {
    dict set margin east [expr {$long_tick + $width + 2 * $edge_gap}]
  } elseif {$normal_y < 0 && $y0 == $die_y} {
    dict set margin south [expr {$long_tick + 2 * [line_height $pin_size] + 2 * $edge_gap}]
  } elseif {$normal_y > 0 && $y0 == $die_y + $die_h} {
    dict set margin north [expr {$long_tick + 2 * [line_height $pin_size] + 2 * $edge_gap}]
  }
}
set scale [expr {($image_width - [dict get $margin west] - [dict get $margin east]) / $die_w}]
set image_height [expr {round([dict get $margin north] + $scale * $die_h + [dict get $margin south])}]

proc px {x} { return [expr {[dict get $::margin west] + $::scale * ($x - $::die_x)}] }
proc py {y} { return [expr {[dict get $::margin north] + $::scale * ($::die_y + $::die_h - $y)}] }

set outline_px {}
foreach {x y} $outline { lappend outline_px [px $x] [py $y] }

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------
proc inside_outline {x y} {
  set inside 0
  set count [expr {[llength $::outline_px] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $::outline_px [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $::outline_px [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# A box is inside or outside the outline, or crosses it.
proc box_place {box} {
  lassign $box x0 y0 x1 y1
  set seen {}
  set steps_x [expr {max(1, int(($x1 - $x0) / 3.0))}]
  set steps_y [expr {max(1, int(($y1 - $y0) / 3.0))}]
  for {set i 0} {$i <= $steps_x} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($steps_x)}]
    dict set seen [inside_outline $x $y0] 1
    dict set seen [inside_outline $x $y1] 1
  }
  for {set i 0} {$i <= $steps_y} {incr i} {
    set y [expr {$y0 + ($y1 - $y0) * $i / double($steps_y)}]
    dict set seen [inside_outline $x0 $y] 1
    dict set seen [inside_outline $x1 $y] 1
  }
  if {[dict size $seen] > 1} { return crossing }
  return [expr {[dict exists $seen 1] ? "inside" : "outside"}]
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { return 1 }
  }
  return 0
}

proc on_canvas {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x0 >= 1 && $y0 >= 1 && $x1 <= $::image_width - 1 && $y1 <= $::image_height - 1}]
}

# Spread label extents along one axis so that none overlap, each as near its
# anchor as the others allow, within low to high. items: {anchor size}.
proc spread {items low high gap} {
  set clusters {}
  set key 0
  foreach item [lsort -real -index 0 [lmap item $items {list {*}$item [incr key]}]] {
    lassign $item anchor size key
    set start [expr {max($low, min($anchor - $size / 2.0, $high - $size))}]
    lappend clusters [list $start $size [list [list $key $anchor $size]]]
    while {[llength $clusters] > 1} {
      lassign [lindex $clusters end-1] start_a length_a members_a
      lassign [lindex $clusters end] start_b length_b members_b
      if {$start_b >= $start_a + $length_a + $gap} break
      set members [concat $members_a $members_b]
      set offset 0.0
      set total  0.0
      foreach member $members {
        lassign $member key anchor size
        set total  [expr {$total + $anchor - $offset - $size / 2.0}]
        set offset [expr {$offset + $size + $gap}]
      }
      set length [expr {$offset - $gap}]
      set start  [expr {max($low, min($total / [llength $members], $high - $length))}]
      set clusters [lreplace $clusters end-1 end [list $start $length $members]]
    }
  }
  set centres {}
  foreach cluster $clusters {
    lassign $cluster start length members
    foreach member $members {
      lassign $member key anchor size
      dict set centres $key [expr {$start + $size / 2.0}]
      set start [expr {$start + $size + $gap}]
    }
  }
  return [lmap key [lsort -integer [dict keys $centres]] {dict get $centres $key}]
}

# ------------------------------------------------------------------------------
# Cell density
# ------------------------------------------------------------------------------
# Cell area is shared out over bins of 1 um and drawn as a faint tint, which
# ImageMagick smooths when it scales the bins up.
set columns [expr {int(ceil($die_w / $bin))}]
set rows    [expr {int(ceil($die_h / $bin))}]
set density [lrepeat [expr {$columns * $rows}] 0.0]
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set low_x  [expr {([um [$box xMin]] - $die_x) / $bin}]
  set high_x [expr {([um [$box xMax]] - $die_x) / $bin}]
  set low_y  [expr {($die_y + $die_h - [um [$box yMax]]) / $bin}]
  set high_y [expr {($die_y + $die_h - [um [$box yMin]]) / $bin}]
  for {set row [expr {int($low_y)}]} {$row < $high_y && $row < $rows} {incr row} {
    set share_y [expr {min($row + 1, $high_y) - max($row, $low_y)}]
    for {set column [expr {int($low_x)}]} {$column < $high_x && $column < $columns} {incr column} {
      set slot [expr {$row * $columns + $column}]
      set share [expr {$share_y * (min($column + 1, $high_x) - max($column, $low_x))}]
      lset density $slot [expr {[lindex $density $slot] + $share}]
    }
  }
  incr cells
}
if {$cells == 0} { error "the block has no placed cells" }
if {[llength $macros] == 0} { error "the block has no macros" }

set density_file [file rootname $::env(PICTURE_MVG)]_density.ppm
set file [open $density_file w]
puts $file "P3\n$columns $rows\n255"
foreach area $density {
  set alpha [expr {$cell_alpha * min(1.0, $area)}]
  puts $file [join [lmap tint $cell_tint {expr {round(255 - $alpha * (255 - $tint))}}]]
}
close $file

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
set mvg {}
proc draw {args} { lappend ::mvg [join $args] }
proc point {x y} { return [format "%.1f,%.1f" $x $y] }

# Text with a white halo, so that it reads over the cell tint
proc label {x y anchor size color text {font ""}} {
  if {$font eq ""} { set font $::font }
  draw "font $font"
  draw "font-size $size"
  draw "text-anchor $anchor"
  draw "fill white stroke white stroke-width 3"
  draw "text [point $x $y] '$text'"
  draw "fill $color stroke none"
  draw "text [point $x $y] '$text'"
}

# Baseline of a line of text whose box starts at top
proc baseline {top size} { return [expr {$top + 0.95 * $size}] }

draw "viewbox 0 0 $image_width $image_height"
draw "fill white"
draw "rectangle 0,0 $image_width,$image_height"
draw "image over [point [px $die_x] [py [expr {$die_y + $die_h}]]] [point [expr {$scale * $die_w}] [expr {$scale * $die_h}]] '[file normalize $density_file]'"

# Outline
draw "fill none stroke #303030 stroke-width 1.5"
draw "polygon [join [lmap {x y} $outline_px {point $x $y}]]"

set taken {}

# ------------------------------------------------------------------------------
# Pin marks and labels
# ------------------------------------------------------------------------------
# Each pin is a tick outside its edge, resets and clocks a longer one. An
# interface is named beside its run of ticks, and each clock and reset pin by
# its own label.
proc interface_color {group} {
  foreach {interface pattern color} $::interfaces {
    if {$interface eq $group} { return $color }
  }
}

proc is_group {text} { return [expr {![regexp {^(clk|rst)_} $text]}] }

set index 0
foreach edge $edges {
  lassign $edge x0 y0 x1 y1 normal_x normal_y
  set edge_pins [lsearch -all -inline -exact -integer -index 2 $pins $index]
  incr index
  if {[llength $edge_pins] == 0} continue
  set vertical [expr {$x0 == $x1}]

  # Ticks
  set spans [dict create]
  set names {}
  foreach pin $edge_pins {
    lassign $pin name group side along
    set color [interface_color $group]
    set length [expr {[is_group $name] ? $tick : $long_tick}]
    if {$vertical} {
      set x [px $x0]
      set y [py $along]
      set box [list $x [expr {$y - 0.6}] [expr {$x + $normal_x * $length}] [expr {$y + 0.6}]]
    } else {
      set x [px $along]
      set y [py $y0]
      set box [list [expr {$x - 0.6}] $y [expr {$x + 0.6}] [expr {$y - $normal_y * $length}]]
    }
    lassign $box u0 v0 u1 v1
    set box [list [expr {min($u0, $u1)}] [expr {min($v0, $v1)}] [expr {max($u0, $u1)}] [expr {max($v0, $v1)}]]
    draw "fill $color stroke none"
    draw "rectangle [point {*}[lrange $box 0 1]] [point {*}[lrange $box 2 3]]"
    lappend taken $box

    set position [expr {$vertical ? $y : $x}]
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      dict set spans $group [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    } else {
      dict set spans $group [list $position $position]
    }
    if {![is_group $name]} { lappend names [list $name $position $color] }
  }

  # Clock pins also get a triangle pointing into the block.
  foreach pin $edge_pins {
    lassign $pin name group side along
    if {![regexp {^clk_} $name]} continue
    set color [interface_color $group]
    if {$vertical} {
      set x [px $x0]
      set y [py $along]
      set tip  [point [expr {$x + $normal_x * 1.0}] $y]
      set back [expr {$x + $normal_x * $long_tick}]
      set base "[point $back [expr {$y - 4}]] [point $back [expr {$y + 4}]]"
    } else {
      set x [px $along]
      set y [py $y0]
      set tip  [point $x [expr {$y - $normal_y * 1.0}]]
      set back [expr {$y - $normal_y * $long_tick}]
      set base "[point [expr {$x - 4}] $back] [point [expr {$x + 4}] $back]"
    }
    draw "fill $color stroke #202020 stroke-width 0.8"
    draw "polygon $tip $base"
  }

  # Labels: interface names without leaders, pin names with leaders
  set groups {}
  dict for {group span} $spans {
    if {$group eq "resets"} continue
    lassign $span low high
    lappend groups [list $group [expr {($low + $high) / 2.0}] [interface_color $group]]
  }
  set line [line_height $pin_size]
  if {$vertical} {
    set low  [expr {min([py $y0], [py $y1])}]
    set high [expr {max([py $y0], [py $y1])}]
    set lanes [list [concat $groups $names]]
  } else {
    set low  [expr {min([px $x0], [px $x1])}]
    set high [expr {max([px $x0], [px $x1])}]
    set lanes [lsearch -all -inline -not [list $names $groups] {}]
  }
  set lane_index 0
  foreach lane $lanes {
    set items {}
    foreach item $lane {
      lassign $item text position color
      set size [expr {$vertical ? $line : [text_width $text $pin_size [is_group $text]] + 4}]
      lappend items [list $position $size]
    }
    set centres [spread $items $low $high 2.0]
    foreach item $lane centre $centres {
      lassign $item text position color
      set width [text_width $text $pin_size [is_group $text]]
      set is_pin [expr {![is_group $text]}]
      if {$vertical} {
        set x [expr {[px $x0] + $normal_x * ($long_tick + 4)}]
        set anchor [expr {$normal_x > 0 ? "start" : "end"}]
        set box [list [expr {$normal_x > 0 ? $x : $x - $width}] [expr {$centre - $line / 2.0}] \
          [expr {$normal_x > 0 ? $x + $width : $x}] [expr {$centre + $line / 2.0}]]
        label $x [baseline [expr {$centre - $line / 2.0}] $pin_size] $anchor $pin_size $color $text \
          [expr {$is_pin ? $font : $bold_font}]
        if {$is_pin && abs($centre - $position) > 1.0} {
          draw "fill none stroke $color stroke-width 0.8"
          draw "line [point [expr {[px $x0] + $normal_x * $long_tick}] $position] [point [expr {$x - $normal_x * 1.5}] $centre]"
        }
      } else {
        set edge_y [py $y0]
        set top [expr {$edge_y - $normal_y * ($long_tick + 3 + $lane_index * $line)}]
        if {$normal_y > 0} { set top [expr {$top - $line}] }
        set box [list [expr {$centre - $width / 2.0}] $top [expr {$centre + $width / 2.0}] [expr {$top + $line}]]
        label $centre [baseline $top $pin_size] middle $pin_size $color $text [expr {$is_pin ? $font : $bold_font}]
        if {$is_pin && abs($centre - $position) > 1.0} {
          set near [expr {$normal_y < 0 ? $top : $top + $line}]
          draw "fill none stroke $color stroke-width 0.8"
          draw "line [point $position [expr {$edge_y - $normal_y * $long_tick}]] [point $centre $near]"
        }
      }
      lappend taken $box
    }
    incr lane_index
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macro_boxes {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set text ""
  foreach {pattern format} $macro_labels {
    if {[regsub $pattern $name $format text]} break
  }
  if {$text eq ""} { error "macro $name has no label" }
  set box [$inst getBBox]
  set box_px [list [px [um [$box xMin]]] [py [um [$box yMax]]] [px [um [$box xMax]]] [py [um [$box yMin]]]]
  lappend macro_boxes [list $text $box_px]
  draw "fill $macro_fill stroke $macro_stroke stroke-width 1"
  draw "rectangle [point {*}[lrange $box_px 0 1]] [point {*}[lrange $box_px 2 3]]"
}
set taken [concat $taken [lmap item $macro_boxes {lindex $item 1}]]

# Each label goes inside its macro if it fits, else in the first free place
# beside it, on one line before two. A label lies wholly inside or wholly
# outside the outline.
set placements {
  inside 1 middle  inside 2 middle
  below  1 middle  above  1 middle  below  2 middle  above  2 middle
  below  1 start   below  1 end     above  1 start   above  1 end
  below  2 start   below  2 end     above  2 start   above  2 end
  right  1 middle  left   1 middle
  right  1 top     left   1 top     right  1 bottom  left   1 bottom
}
set line [line_height $macro_size]
foreach item [lsort -real -index {1 0} $macro_boxes] {
  lassign $item text box
  lassign $box x0 y0 x1 y1
  set space [string last " " $text]
  set split [list $text]
  if {$space > 0} { set split [list [string range $text 0 $space-1] [string range $text $space+1 end]] }
  set placed 0
  foreach {where count align} $placements {
    set lines [expr {$count == 1 ? [list $text] : $split}]
    if {$count > [llength $lines]} continue
    set width  [expr {[tcl::mathfunc::max {*}[lmap part $lines {text_width $part $macro_size}]] + 2}]
    set height [expr {[llength $lines] * $line}]
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    switch $where {
      inside {
        if {$width > $x1 - $x0 - 2 || $height > $y1 - $y0 - 2} continue
        set left [expr {$centre_x - $width / 2.0}]
        set top  [expr {$centre_y - $height / 2.0}]
      }
      below - above {
        set top [expr {$where eq "below" ? $y1 + 2 : $y0 - 2 - $height}]
        set left [dict get [dict create middle [expr {$centre_x - $width / 2.0}] start $x0 end [expr {$x1 - $width}]] $align]
      }
      right - left {
        set left [expr {$where eq "right" ? $x1 + 3 : $x0 - 3 - $width}]
        set top [dict get [dict create middle [expr {$centre_y - $height / 2.0}] top $y0 bottom [expr {$y1 - $height}]] $align]
      }
    }
    set label_box [list $left $top [expr {$left + $width}] [expr {$top + $height}]]
    if {![on_canvas $label_box] || [box_place $label_box] eq "crossing"} continue
    set others [expr {$where eq "inside" ? [lsearch -all -inline -not -exact $taken $box] : $taken}]
    lassign $label_box u0 v0 u1 v1
    if {[overlaps [list [expr {$u0 - 2}] [expr {$v0 - 1}] [expr {$u1 + 2}] [expr {$v1 + 1}]] $others]} continue
    set line_top $top
    foreach part $lines {
      label [expr {$left + $width / 2.0}] [baseline $line_top $macro_size] middle $macro_size #3a2e10 $part
      set line_top [expr {$line_top + $line}]
    }
    lappend taken $label_box
    set placed 1
    break
  }
  if {!$placed} { error "no room for the label of macro $text" }
}

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------
proc format_count {count} {
  regsub -all {(\d)(?=(\d{3})+$)} $count {\1,} count
  return $count
}

# Top right if it is clear of the block and the labels there, else below the
# block, for which the canvas and its background (the first drawing lines)
# are made taller.
set title "[expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "btrx"}] floorplan, [file tail $::env(PICTURE_ODB)]"
set entries [list [list cells "[format_count $cells] cells, density"] [list macro "SRAM macro"] [list clock "clock pin"]]
foreach {interface pattern color} $interfaces {
  set count [llength [lsearch -all -index 1 -exact $pins $interface]]
  lappend entries [list $color "$interface, $count pins"]
}
set entry_line 15
set legend_w [expr {max([text_width $title 11 1], 24 + [tcl::mathfunc::max {*}[lmap entry $entries {text_width [lindex $entry 1] 10}]])}]
set legend_h [expr {18 + $entry_line * [llength $entries]}]
set legend_x [expr {$image_width - $edge_gap - $legend_w}]
set legend_y $edge_gap
set legend_box [list $legend_x $legend_y [expr {$legend_x + $legend_w}] [expr {$legend_y + $legend_h}]]
if {[box_place $legend_box] ne "outside" || [overlaps $legend_box $taken]} {
  set legend_x [expr {[dict get $margin west]}]
  set legend_y [expr {$image_height + 4}]
  set image_height [expr {round($legend_y + $legend_h + $edge_gap)}]
  lset mvg 0 "viewbox 0 0 $image_width $image_height"
  lset mvg 2 "rectangle 0,0 $image_width,$image_height"
}

label $legend_x [baseline $legend_y 11] start 11 #202020 $title $bold_font
set y [expr {$legend_y + 18}]
foreach entry $entries {
  lassign $entry key text
  set mid [expr {$y + $entry_line / 2.0 - 1}]
  switch $key {
    cells {
      set shade [format "#%02x%02x%02x" {*}[lmap tint $cell_tint {expr {round(255 - $cell_alpha * 0.8 * (255 - $tint))}}]]
      draw "fill $shade stroke none"
      draw "rectangle [point $legend_x [expr {$mid - 5}]] [point [expr {$legend_x + 16}] [expr {$mid + 5}]]"
    }
    macro {
      draw "fill $macro_fill stroke $macro_stroke stroke-width 1"
      draw "rectangle [point $legend_x [expr {$mid - 5}]] [point [expr {$legend_x + 16}] [expr {$mid + 5}]]"
    }
    clock {
      draw "fill #808080 stroke #202020 stroke-width 0.8"
      draw "polygon [point [expr {$legend_x + 3}] [expr {$mid - 5}]] [point [expr {$legend_x + 3}] [expr {$mid + 5}]] [point [expr {$legend_x + 13}] $mid]"
    }
    default {
      draw "fill $key stroke none"
      draw "rectangle [point $legend_x [expr {$mid - 2}]] [point [expr {$legend_x + 16}] [expr {$mid + 2}]]"
    }
  }
  label [expr {$legend_x + 24}] [baseline [expr {$mid - 5}] 10] start 10 #202020 $text
  set y [expr {$y + $entry_line}]
}

# ------------------------------------------------------------------------------
# Marked cells
# ------------------------------------------------------------------------------
# PICTURE_MARKS may give pairs of instance pattern and colour, drawn as rings
# over the rest (the cells that an ECO added, say).
if {[info exists ::env(PICTURE_MARKS)]} {
  foreach {pattern color} $::env(PICTURE_MARKS) {
    set marked 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      set x [px [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]]
      set y [py [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
      draw "fill none stroke $color stroke-width 2"
      draw "circle [point $x $y] [point [expr {$x + 6}] $y]"
      incr marked
    }
    if {!$marked} { error "no instance matches $pattern" }
    puts "Marked $marked instances of $pattern"
  }
}

set file [open $::env(PICTURE_MVG) w]
puts $file [join $mvg "\n"]
close $file
puts "Floorplan picture: $image_width x $image_height px, [llength $macros] macros, [llength $pins] pins, $cells cells"
