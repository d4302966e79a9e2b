# ==============================================================================
# readback_spef.tcl : btrx_<corner>.spef read into the hand-off netlist
# ==============================================================================
# Run in sta. Environment: READBACK_CORNER, READBACK_LIBS (the kit's Liberty
# of the corner), READBACK_NETLIST (btrx.v) and READBACK_SPEF.

foreach name {READBACK_CORNER READBACK_LIBS READBACK_NETLIST READBACK_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL spef: $name is not set"
    exit 1
  }
}
set corner $::env(READBACK_CORNER)
foreach file [concat $::env(READBACK_LIBS) $::env(READBACK_NETLIST) $::env(READBACK_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL spef $corner: $file can't be read"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Explained warnings
# ------------------------------------------------------------------------------
# Each entry is the message number, a pattern of its text and the reason. Any
# other warning or error fails the check.
set explained {
  1212 {asap7sc7p5t_SIMPLE_S?LVT_[A-Z]+_nldm_211120\.lib\.gz line [0-9]+, timing group from output port}
       "FAx1 and HAxp5 of the kit time outputs from their own output CON, which sta skips"
  198  {module (DECAPx[0-9]+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|SL|R) not found}
       "physical-only cells have no Liberty view and no connection in btrx.v, so they link as empty black boxes"
}

# ------------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------------------------
# The session's output is captured so that every warning can be judged, and
# printed again below.
sta::redirect_string_begin
set crashed [catch {
  foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
  read_verilog $::env(READBACK_NETLIST)
  link_design btrx
  set spef_read [read_spef $::env(READBACK_SPEF)]
} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$crashed} {
  puts "FAIL spef $corner: the reads stopped with: $message"
  exit 1
}
if {$spef_read != 1} {
  puts "FAIL spef $corner: read_spef reported a failure on $::env(READBACK_SPEF)"
  exit 1
}

set counts {}
set unexplained {}
foreach line [split $output "\n"] {
  if {![regexp {^(Warning|Error)\s*([0-9]*):\s*(.*)$} $line -> kind number text]} continue
  set known 0
  if {$kind eq "Warning"} {
    foreach {id pattern reason} $explained {
      if {$number eq $id && [regexp $pattern $text]} {
        dict incr counts $id
        set known 1
        break
      }
    }
  }
  if {!$known} { lappend unexplained $line }
}
foreach {id pattern reason} $explained {
  set count [expr {[dict exists $counts $id] ? [dict get $counts $id] : 0}]
  puts "INFO spef $corner: warning $id seen $count times, explained: $reason"
}
if {[llength $unexplained]} {
  puts "FAIL spef $corner: [llength $unexplained] unexplained warnings or errors, first: [lindex $unexplained 0]"
  exit 1
}

# ------------------------------------------------------------------------------
# Annotation report
# ------------------------------------------------------------------------------
sta::redirect_string_begin
set crashed [catch { report_parasitic_annotation -report_unannotated } message]
set report [sta::redirect_string_end]
if {$crashed} {
  puts "FAIL spef $corner: report_parasitic_annotation stopped with: $message"
  exit 1
}

# The report lists the unannotated drivers one per line, then the partially
# annotated ones, each followed by its loads without parasitics.
set lines [split [string trimright $report "\n"] "\n"]
set unannotated {}
set partial {}
set section ""
set found {}
foreach line $lines {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found unannotated $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend unannotated $pin
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend partial $pin
  } elseif {!($section eq "partial" && [regexp {^  \S+$} $line])} {
    puts "FAIL spef $corner: unparsed line of report_parasitic_annotation: '$line'"
    exit 1
  }
}
if {[dict size $found] != 2 || [dict get $found unannotated] != [llength $unannotated]
    || [dict get $found partial] != [llength $partial]} {
  puts "FAIL spef $corner: report_parasitic_annotation counts do not match its lists"
  exit 1
}
if {[llength $partial]} {
  puts "FAIL spef $corner: [llength $partial] drivers with loads left out of their parasitics, first: [lindex $partial 0]"
  exit 1
}

# ------------------------------------------------------------------------------
# Nets by connection
# ------------------------------------------------------------------------------
# A net needs parasitics when it has a driver and a load. Input ports drive
# and output ports load. Nets of the tie cells are routed like any other and
# are counted among the signal nets.
set kinds [dict create "outputs with no net" 0 "nets with a driver and no load" 0 \
               "nets with loads and no driver" 0 "nets with no pin" 0]
set unknown 0
set signal_drivers {}
set no_load_drivers {}
set tie_nets 0
set nets [get_nets *]
foreach net $nets {
  set drivers {}
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    switch [get_property $pin direction] {
      output - tristate { lappend drivers $pin }
      input             { incr loads }
      bidirect          { lappend drivers $pin; incr loads }
      default           { incr unknown }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    switch [get_property $port direction] {
      input    { lappend drivers $port }
      output   { incr loads }
      default  { lappend drivers $port; incr loads }
    }
  }
  if {![llength $drivers] && !$loads} {
    dict incr kinds "nets with no pin"
  } elseif {![llength $drivers]} {
    dict incr kinds "nets with loads and no driver"
  } elseif {!$loads} {
    dict incr kinds "nets with a driver and no load"
    foreach pin $drivers { dict set no_load_drivers [get_full_name $pin] 1 }
  } else {
    foreach pin $drivers {
      dict set signal_drivers [get_full_name $pin] [get_full_name $net]
      if {[regexp {/[HL]$} [get_full_name $pin]]
          && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr tie_nets
      }
    }
  }
}
set signal_nets [llength [lsort -unique [dict values $signal_drivers]]]
if {$signal_nets == 0} {
  puts "FAIL spef $corner: no net of btrx.v has both a driver and a load"
  exit 1
}
# A pin of unknown direction is a black box that still has a connection.
if {$unknown} {
  puts "FAIL spef $corner: $unknown pins of btrx.v have no direction, so a cell did not link"
  exit 1
}

# ------------------------------------------------------------------------------
# Unannotated drivers
# ------------------------------------------------------------------------------
# Every unannotated driver must be an output that drives no net or drives a
# net with no load.
set missing {}
foreach name $unannotated {
  if {[dict exists $signal_drivers $name]} {
    lappend missing [dict get $signal_drivers $name]
    continue
  }
  if {[dict exists $no_load_drivers $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [$pin net] ne "NULL"} {
    puts "FAIL spef $corner: unannotated driver $name is neither unconnected nor on a net of btrx.v"
    exit 1
  }
  dict incr kinds "outputs with no net"
}
set missing [lsort -unique $missing]
set annotated [expr {$signal_nets - [llength $missing]}]

set excluded {}
dict for {kind count} $kinds { lappend excluded "$count $kind" }
puts "INFO spef $corner: [llength $nets] nets in btrx.v, $signal_nets with a driver and a load, $tie_nets of them driven by tie cells"
puts "INFO spef $corner: left out of the count: [join $excluded {, }]"
if {[llength $missing]} {
  puts "FAIL spef $corner: $annotated of $signal_nets nets annotated, no parasitics for [llength $missing]: [join [lrange $missing 0 9] {, }]"
  exit 1
}
puts "PASS spef $corner: $annotated of $signal_nets nets annotated"
