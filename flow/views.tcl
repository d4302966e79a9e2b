# ==============================================================================
# views.tcl : hand-off views of the finished block
# ==============================================================================
# One session per corner and per kind of view: with several corners loaded,
# the fast model took the slow clock-to-output. VIEW_KIND is "parasitics"
# (SPEF and port transitions of VIEW_CORNER, and at the slow corner the
# abstract and netlist), "model" (timing model of VIEW_MODE at VIEW_CORNER),
# "driven" (the model's port timing as the block is signed off) or
# "constraints" (the mode's SDC as read, for the integrator).
set kind   $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set prefix $::env(VIEW_NAME)
set work   $views/work
file mkdir $work

# With test_mode and scan_en held at 1, the kit's ICG views pass no rising
# edge in OpenSTA, so shift sessions read the edited copies in VIEW_ICG_DIR.
set libraries $::env([string toupper $corner]_LIB_FILES)
if {[info exists ::env(VIEW_ICG_DIR)] && $::env(VIEW_ICG_DIR) ne ""} {
  set edited {}
  foreach lib $libraries {
    set tail [file tail $lib]
    if {[string match asap7sc7p5t_SEQ_* $tail]} { set lib [file join $::env(VIEW_ICG_DIR) [regsub {\.gz$} $tail ""]] }
    lappend edited $lib
  }
  if {$edited eq $libraries} {
    puts "Error: no sequential view to replace from $::env(VIEW_ICG_DIR)"
    exit 1
  }
  set libraries $edited
}
foreach lib $libraries { read_liberty $lib }
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Parasitics and port transitions
# ------------------------------------------------------------------------------
# The kit has one extraction rule set, which serves every corner. The port
# transitions are those of the specification's port driver into each port,
# which the model's arcs are written from in place of the driver itself.
if {$kind eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${prefix}_$corner.spef
  read_spef $views/${prefix}_$corner.spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set file [open $work/port_transitions_$corner.tcl w]
  foreach port [all_inputs] {
    foreach side {max min} {
      foreach transition {rise fall} {
        set slew [get_property $port slew_${side}_$transition]
        puts $file [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $transition $side $slew [get_full_name $port]]
      }
    }
  }
  close $file
  puts "Port transitions: [llength [all_inputs]] inputs at $corner"
}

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

if {$kind eq "parasitics" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$prefix.lef
  write_verilog $views/$prefix.v

  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set parts [list [list 0 0 $width [expr {$height / 2.0}]] [list 0 [expr {$height / 2.0}] [expr {$width / 2.0}] $height]]

  set file [open $views/$prefix.lef]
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
  set file [open $views/$prefix.lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "Abstract: $cut obstructions cut to the L outline"
}
if {$kind eq "parasitics"} { exit }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The parasitics are read first, so that the registers that the port budgets
# count from are chosen on the routed block, as in sign-off.
set mode $::env(VIEW_MODE)
read_spef $views/${prefix}_$corner.spef

if {$kind eq "constraints"} {
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${prefix}_$mode.sdc
  exit
}

# ------------------------------------------------------------------------------
# Port timing as signed off
# ------------------------------------------------------------------------------
# The mode's SDC as it stands, with the derates and the specification's
# driving cell at every input. The figures count from each driver's input,
# and scripts/model_views.py takes off the delay that a top computes for the
# same driver into the model's pin capacitance. A port net's wire then counts
# as in the block: at hop_channel[6] of run 14, whose port net runs 13 fF to
# a repeater, the driver's delay into the wire was 9 ps more than into the
# same capacitance lumped, and the model written from the port transitions
# alone read 7 ps optimistic for hold there.
set name [expr {$mode eq "func" ? "${prefix}_$corner" : "${prefix}_${mode}_$corner"}]
source [file join [file dirname [info script]] .. scripts model_measure.tcl]
if {$kind eq "driven"} {
  # The port load stays on the inputs, where the drivers see it, and is
  # taken off the outputs, whose arcs the model gives over their load.
  set file [open $::env(VIEW_SDC)]
  set text [read $file]
  close $file
  if {[regsub -all -line {^(\s*set_load\s+\S+\s+)\[get_ports \*\]\s*$} $text {\1[all_inputs]} text] != 1} {
    puts "Error: $::env(VIEW_SDC) must hold one set_load line on every port"
    exit 1
  }
  set sdc $work/${mode}_driven_$corner.sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach clock [model_measure::port_clocks] {
    if {[lindex [[get_clocks $clock] waveform] 0] != 0} {
      puts "Error: $clock does not rise at 0, which the driven measurement counts from"
      exit 1
    }
  }
  model_measure::measure $work/$name.driven.txt
  puts "Model: port timing of $name as signed off written to $work"
  exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The port driver is replaced by its transition at each port, since
# write_timing_model would count the driver into every arc and the top adds
# its own. The port load is left to the top too, or the model's pins would
# carry it in their capacitance.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set drivers [regsub -all -line {^\s*set_driving_cell\M.*$} $text "source $work/port_transitions_$corner.tcl" text]
set loads [regsub -all -line {^\s*set_load\M.*$} $text "" text]
if {$drivers != 1 || $loads != 1} {
  puts "Error: $::env(VIEW_SDC) must hold one set_driving_cell and one set_load line, not $drivers and $loads"
  exit 1
}
set sdc $work/${mode}_model_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $name -cell_name btrx $work/$name.tool.lib

# write_timing_model sets the derates aside, so its arcs are nominal. The
# same figures are taken here without them, and scripts/model_views.py
# checks them against the tool's arcs before it writes the late and early
# models from the driven session's figures.
unset_timing_derate
model_measure::measure $work/$name.nominal.txt
puts "Model: $name written with its measurements in $work"
