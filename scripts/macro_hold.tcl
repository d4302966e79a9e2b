# ==============================================================================
# macro_hold.tcl : hold and setup slack at every macro input
# ==============================================================================

proc fail {message} {
  puts "FAIL macro hold: $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return [string trim $::env($name)]
}

proc readable {files} {
  foreach file $files {
    if {![file isfile $file] || ![file readable $file]} { fail "$file can't be read" }
  }
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set odb_file    [require HOLD_ODB]
set spef_files  [dict create fast [require HOLD_SPEF_FAST] slow [require HOLD_SPEF_SLOW]]
set sdc_files   [require HOLD_SDC]
set mode        [require HOLD_MODE]
set margin      [require HOLD_MARGIN_PS]
set report_file [require HOLD_REPORT]

if {$mode ni {func shift}} { fail "HOLD_MODE is '$mode', not func or shift" }
if {![string is double -strict $margin]} { fail "HOLD_MARGIN_PS is '$margin', not a number of ps" }
if {![file isdirectory [file dirname $report_file]]} { fail "no folder for HOLD_REPORT $report_file" }

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_libs  [file join $flow_home platforms asap7 lib NLDM]
set icg_dir   [expr {[info exists ::env(HOLD_ICG_DIR)] ? $::env(HOLD_ICG_DIR) : "build/lib/icg"}]

# Sign-off's set: all three Vt flavours, the macros' typical views and, in both
# modes, the sequential views whose ICG keeps its clock arc under case analysis
# (scripts/icg_views.py). The kit's views lose every divided clock in shift.
proc libraries {corner} {
  set tag [dict get {fast FF slow SS} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      [file join $::kit_libs asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz] \
      [file join $::kit_libs asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz] \
      [file join $::kit_libs asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz] \
      [file join $::icg_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] \
      [file join $::kit_libs asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
  }
  foreach macro {fakeregfile_32x46 fakeram7_64x21 fakeram7_128x64} {
    lappend files [file join $::kit_libs $macro.lib]
  }
  return $files
}

readable [concat $odb_file [dict values $spef_files] $sdc_files [libraries fast] [libraries slow]]

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# Each corner is timed in its own session, started below with HOLD_CORNER set,
# because OpenSTA mixes the generated clocks' latencies of several corners
# in one timing graph. The session writes "pin slack" lines, or "pin constant".
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
  set side   [dict get {fast min slow max} $corner]
  set spef   [dict get $spef_files $corner]

  foreach lib [libraries $corner] { read_liberty $lib }
  read_db $odb_file

  # The SDC's port budgets count from the mean clock arrival, so the tree
  # and its parasitics must be in place before it is read.
  read_spef $spef
  set ::clock_tree_built 1
  foreach sdc $sdc_files { read_sdc $sdc }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # test_mode is held at 0 in func and at 1 in shift.
  set test_mode [sta::pin_sim_logic_value [sta::get_port_pin [get_ports test_mode]]]
  if {$test_mode ne [dict get {func 0 shift 1} $mode]} {
    fail "$corner $mode: test_mode is '$test_mode' under $sdc_files"
  }

  # The SPEF leaves out nets without a load (clkload outputs, unused macro
  # outputs and ports), so only the drivers of macro inputs are judged.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
    fail "$corner: can't read report_parasitic_annotation"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    set line [string map {\\ {}} [string trim $line]]
    if {$line ne "" && ![string match Found* $line]} { dict set unannotated $line 1 }
  }

  set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
  if {![llength $macros]} { fail "$corner: no macro in $odb_file" }
  set out [open $::env(HOLD_CORNER_FILE) w]
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin direction] ne "input" || [get_property [$pin liberty_port] is_clock]} continue
      set name [get_full_name $pin]
      set net  [get_nets -of_objects $pin]
      if {![llength $net]} { fail "$corner: $name has no net" }
      set drivers [concat [get_pins -of_objects $net -filter "direction == output"] \
                          [get_ports -of_objects $net -filter "direction == input"]]
      if {[llength $drivers] != 1} { fail "$corner: $name has [llength $drivers] drivers" }
      set driver [string map {\\ {}} [get_full_name $drivers]]
      if {[dict exists $unannotated $driver]} { fail "$corner: the net from $driver to $name has no parasitics in $spef" }
      set slack [get_property $pin slack_$side]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        puts $out "$name constant"
      } elseif {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts $out "$name none"
      } else {
        puts $out [format "%s %.3f" $name $slack]
      }
    }
  }
  close $out
  exit 0
}

# ------------------------------------------------------------------------------
# Both corners
# ------------------------------------------------------------------------------
set slacks [dict create]
foreach corner {fast slow} {
  set corner_file $report_file.$corner
  file delete $corner_file
  set ::env(HOLD_CORNER)      $corner
  set ::env(HOLD_CORNER_FILE) $corner_file
  if {[catch { exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit [info script] \
                 >@ stdout 2>@ stderr }]} {
    fail "the $corner session stopped"
  }
  readable $corner_file

  set in [open $corner_file]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  foreach line $lines {
    if {[llength $line] != 2 || [lindex $line 1] ni {constant none} && ![string is double -strict [lindex $line 1]]} {
      fail "unparsed line in $corner_file: $line"
    }
    dict set slacks [lindex $line 0] $corner [lindex $line 1]
  }
  if {![llength $lines]} { fail "no macro input in $corner_file" }
}

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------
set rows      {}
set constants {}
set untimed   {}
dict for {pin values} $slacks {
  if {![dict exists $values fast] || ![dict exists $values slow]} {
    fail "$pin is timed at one corner only"
  }
  lassign [list [dict get $values fast] [dict get $values slow]] hold setup
  if {$hold eq "constant" && $setup eq "constant"} {
    lappend constants $pin
  } elseif {$hold in {constant none} || $setup in {constant none}} {
    lappend untimed $pin
  } else {
    lappend rows [list $pin $hold $setup]
  }
}
set rows [lsort -real -index 1 $rows]

set out [open $report_file w]
puts $out [format "%-56s %12s %12s" "# macro input" "hold FF (ps)" "setup SS (ps)"]
foreach row $rows { puts $out [format "%-56s %12.3f %12.3f" {*}$row] }
foreach pin [lsort $constants] { puts $out [format "%-56s %12s %12s" $pin constant constant] }
foreach pin [lsort $untimed] { puts $out [format "%-56s %12s %12s" $pin {*}[dict values [dict get $slacks $pin]]] }
close $out

set macro_count [llength [lsort -unique [lmap pin [dict keys $slacks] { file dirname $pin }]]]
puts [format "INFO %s: %d inputs of %d macros, %d timed, %d constant" \
  $mode [dict size $slacks] $macro_count [llength $rows] [llength $constants]]
set tied {}
foreach pin $constants { dict incr tied [regsub {\[\d+\]$} [file tail $pin] {}] }
dict for {name count} $tied { puts "INFO $mode: $count $name inputs are constant in this mode and have no path" }

if {[llength $untimed]} {
  fail "$mode: [llength $untimed] inputs without a timing path, first [lindex [lsort $untimed] 0]"
}
if {![llength $rows]} { fail "$mode: no timed macro input" }

lassign [lindex $rows 0] worst_pin worst_hold
set under 0
foreach row $rows { if {[lindex $row 1] < $margin} { incr under } }
lassign [lindex [lsort -real -index 2 $rows] 0] setup_pin _ worst_setup

puts [format "INFO %s: worst hold at FF %.2f ps into %s" $mode $worst_hold $worst_pin]
puts [format "INFO %s: worst setup at SS %.2f ps into %s" $mode $worst_setup $setup_pin]
puts [format "INFO %s: %d of %d timed inputs under %s ps at FF, report %s" $mode $under [llength $rows] $margin $report_file]

set summary [format "%s, %d macro inputs, worst hold %.2f ps at FF, worst setup %.2f ps at SS" \
  $mode [llength $rows] $worst_hold $worst_setup]
if {$under} {
  puts [format "FAIL macro hold: %d pins under %s ps (%s)" $under $margin $summary]
  exit 1
}
if {$worst_setup < 0} {
  puts "FAIL macro hold: setup is violated at SS ($summary)"
  exit 1
}
puts "PASS macro hold: every timed input at least $margin ps ($summary)"
