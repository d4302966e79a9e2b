# ==============================================================================
# views.tcl : hand-off views of the finished block
# ==============================================================================
# One session per corner and per kind of view: with several corners loaded,
# the fast model took the slow clock-to-output. VIEW_KIND is "model" (timing
# model and SPEF of VIEW_CORNER, and at the slow corner the abstract and
# netlist) or "constraints" (the mode's SDC as read, for the integrator).
set corner $::env(VIEW_CORNER)
set kind   $::env(VIEW_KIND)
set mode   $::env(VIEW_MODE)
set views  $::env(VIEW_DIR)
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# The timing model is read from the SDC without set_driving_cell, which
# write_timing_model would otherwise count into every arc.
set ::clock_tree_built 1
set sdc $::env(VIEW_SDC)
if {$kind eq "model"} {
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
  set sdc $views/${mode}_model_$corner.sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$kind eq "constraints"} {
  write_sdc -no_timestamp $views/btrx_$mode.sdc
  exit
}

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------
# The kit has one extraction rule set, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/btrx_$corner.spef
read_spef $views/btrx_$corner.spef
write_timing_model -library_name btrx_$corner -cell_name btrx $views/btrx_$corner.lib

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
# The abstract obstructs every layer that the block uses. The kit's
# technology LEF has no OVERLAP layer, so the notch is kept out of the
# obstructions instead: each one is cut to the two rectangles of the L.
proc clip {box part} {
  lassign $box x0 y0 x1 y1
  lassign $part u0 v0 u1 v1
  set clipped [list [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]]
  lassign $clipped x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} { return {} }
  return [list $clipped]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/btrx.lef
  write_verilog $views/btrx.v

  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set parts [list [list 0 0 $width [expr {$height / 2.0}]] [list 0 [expr {$height / 2.0}] [expr {$width / 2.0}] $height]]

  set file [open $views/btrx.lef]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obstruction 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces {}
      foreach part $parts { lappend pieces {*}[clip [list $x0 $y0 $x1 $y1] $part] }
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} { incr cut }
      foreach piece $pieces { lappend output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$piece] }
      continue
    }
    lappend output $line
  }
  set file [open $views/btrx.lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "Abstract: $cut obstructions cut to the L outline"
}
