# ==============================================================================
# readback_model.tcl : btrx Liberty timed in a top of its own
# ==============================================================================
# Run in sta. Environment: READBACK_CORNER, READBACK_LIBS (the kit's Liberty
# of the corner), READBACK_MODEL (btrx_<corner>.lib), READBACK_WRAPPER,
# READBACK_SDC (the views' btrx_func.sdc), READBACK_TOP_SDC (written here) and
# READBACK_OUT.

foreach name {READBACK_CORNER READBACK_LIBS READBACK_MODEL READBACK_WRAPPER READBACK_SDC READBACK_TOP_SDC READBACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL model timing: $name is not set"
    exit 1
  }
}
set corner $::env(READBACK_CORNER)
foreach file [concat $::env(READBACK_LIBS) $::env(READBACK_MODEL) $::env(READBACK_WRAPPER) $::env(READBACK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL model timing: $file can't be read"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Top of one btrx
# ------------------------------------------------------------------------------
# The kit's views warn of timing groups on output pins, which are harmless.
suppress_msg 1212
foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
read_liberty $::env(READBACK_MODEL)
read_verilog $::env(READBACK_WRAPPER)
link_design btrx_top

# ------------------------------------------------------------------------------
# Clock insertion of the model
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the block's registers.
# The model gives only the earliest and latest arrival (min_clock_tree_path
# and max_clock_tree_path), so the budget is counted from their midpoint,
# behind the model's clock pin.
set file [open $::env(READBACK_MODEL)]
set text [read $file]
close $file
set insertion {}
foreach clock {clk_adc clk_bt clk_cfg} {
  set start [string first "pin(\"$clock\")" $text]
  set end   [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  set times {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {$start < 0 || ![regexp $pattern $block -> value]} {
      puts "FAIL model timing: no ${kind}_clock_tree_path of $clock in $::env(READBACK_MODEL)"
      exit 1
    }
    lappend times $value
  }
  dict set insertion $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  puts [format "INFO model %s: clock tree %.2f to %.2f ps, budgets from %.2f ps" $clock {*}$times [dict get $insertion $clock]]
}

# ------------------------------------------------------------------------------
# Top constraints from the views' SDC
# ------------------------------------------------------------------------------
# What an integrator keeps: the port clocks, the port budgets moved from the
# block's reference register to the model's clock pin plus its insertion, and
# the port conditions and exceptions. The divided clocks and the crossings
# between them live inside the block. The derates are left out, since the
# model's arcs were written with them.
set file [open $::env(READBACK_SDC)]
set commands {}
set command ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1] " "
    continue
  }
  lappend commands [string trim "$command$line"]
  set command ""
}
close $file

set internal {}
foreach command $commands {
  if {[regexp {^create_generated_clock .*-name (\S+)} $command -> name]} { lappend internal $name }
}

set kept {}
set moved 0
set dropped 0
foreach command $commands {
  regexp {^\S+} $command verb
  set drop [expr {$verb in {create_generated_clock current_design set_timing_derate}}]
  foreach name $internal {
    if {[regexp "\\m$name\\M" $command]} { set drop 1 }
  }
  # The supply ports of the block's netlist are no ports of the top.
  foreach port [regexp -all -inline {get_ports \{[^\}]*\}} $command] {
    if {![llength [get_ports -quiet [lindex $port 1]]]} { set drop 1 }
  }
  if {$drop} {
    incr dropped
    continue
  }
  if {$verb in {set_input_delay set_output_delay} && [regexp {^(\S+) (\S+) -clock \[get_clocks \{(\w+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $command -> verb value clock middle ports]} {
    if {![dict exists $insertion $clock]} {
      puts "FAIL model timing: a port budget on $clock, which the model gives no insertion for"
      exit 1
    }
    set sign [expr {$verb eq "set_input_delay" ? 1 : -1}]
    set value [format %.4f [expr {$value + $sign * [dict get $insertion $clock]}]]
    set command "$verb $value -clock \[get_clocks {$clock}\] ${middle}-reference_pin \[get_pins {u_btrx/$clock}\] $ports"
    incr moved
  }
  if {[regexp {reference_pin} $command] && ![regexp {u_btrx/} $command]} {
    puts "FAIL model timing: a reference pin that could not be moved: $command"
    exit 1
  }
  lappend kept $command
}
if {$moved == 0} {
  puts "FAIL model timing: no port budget with a reference pin in $::env(READBACK_SDC)"
  exit 1
}
set file [open $::env(READBACK_TOP_SDC) w]
puts $file [join $kept "\n"]
close $file
puts "INFO top SDC: [llength $kept] commands kept, $moved budgets moved to the model's clock pins, $dropped on derates, internal clocks or supplies left out"

read_sdc $::env(READBACK_TOP_SDC)

source [file join [file dirname [info script]] readback_groups.tcl]
write_group_slacks $::env(READBACK_OUT) [file rootname $::env(READBACK_OUT)]_paths.rpt
puts "PASS model timing $corner: port groups written to $::env(READBACK_OUT)"
