# ==============================================================================
# readback_block.tcl : port-group slack of the routed block
# ==============================================================================
# The block's own figures, against which the timing model is read back.
# Environment: READBACK_CORNER (slow, typ or fast), READBACK_MODE, READBACK_ODB,
# READBACK_SPEF, READBACK_SDC, READBACK_VIEW_SDC (the views' SDC of the mode),
# READBACK_OUT, READBACK_ICG_DIR in shift mode and the corner's
# <CORNER>_LIB_FILES from the flow settings.

foreach name {READBACK_CORNER READBACK_ODB READBACK_SPEF READBACK_SDC READBACK_VIEW_SDC READBACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL block timing: $name is not set"
    exit 1
  }
}
set corner $::env(READBACK_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)

# With test_mode and scan_en held at 1, the kit's ICG views pass no rising
# edge in OpenSTA, so shift mode reads the edited copies, as the views did.
if {[info exists ::env(READBACK_ICG_DIR)] && $::env(READBACK_ICG_DIR) ne ""} {
  set edited {}
  foreach lib $libraries {
    set tail [file tail $lib]
    if {[string match asap7sc7p5t_SEQ_* $tail]} { set lib [file join $::env(READBACK_ICG_DIR) [regsub {\.gz$} $tail ""]] }
    lappend edited $lib
  }
  if {$edited eq $libraries} {
    puts "FAIL block timing: no sequential view to replace from $::env(READBACK_ICG_DIR)"
    exit 1
  }
  set libraries $edited
}
foreach file [concat $::env(READBACK_ODB) $::env(READBACK_SPEF) $::env(READBACK_SDC) $::env(READBACK_VIEW_SDC) $libraries] {
  if {![file readable $file]} {
    puts "FAIL block timing: $file can't be read"
    exit 1
  }
}

# The kit's views warn of timing groups on output pins, which are harmless.
suppress_message STA 1212
foreach lib $libraries { read_liberty $lib }
read_db $::env(READBACK_ODB)
read_spef $::env(READBACK_SPEF)

# The SDC's port budgets are measured on the built tree.
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] readback_groups.tcl]
write_group_slacks $::env(READBACK_OUT) [file rootname $::env(READBACK_OUT)]_paths.rpt

# ------------------------------------------------------------------------------
# Reference registers of the port budgets
# ------------------------------------------------------------------------------
# The model session cannot see these, so the early and late arrival at the
# register that this session chose, and at the one named in the views' SDC,
# go beside the slacks.
proc rising {pin clock side} {
  set found {}
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { lappend found [sta::time_sta_ui $seconds] }
  }
  if {![llength $found]} { return NaN }
  return [tcl::mathfunc::$side {*}$found]
}

set registers {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lappend registers $clock session $label
}
set file [open $::env(READBACK_VIEW_SDC)]
foreach {-> clock label} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\] -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
  if {[lsearch -exact $registers $label] < 0} { lappend registers $clock views $label }
}
close $file

set out [open $::env(READBACK_OUT) a]
foreach {clock source label} $registers {
  set pin [get_pins $label]
  set early [rising $pin $clock min]
  set late  [rising $pin $clock max]
  set mean  [mean_clock_arrival $clock]
  puts $out [format "reference %s %s %.2f %.2f %.2f %s" $clock $source $early $late $mean $label]
  puts [format "INFO reference %-7s %-7s early %7.2f late %7.2f ps at %s, mean over the registers %7.2f ps" $clock $source $early $late $label $mean]
}
close $out
puts "PASS block timing $corner: port groups written to $::env(READBACK_OUT)"
