# ==============================================================================
# readback_model.tcl : btrx Liberty timed in a top of its own
# ==============================================================================
# Run in sta. Environment: READBACK_CORNER, READBACK_MODE, READBACK_LIBS (the
# kit's Liberty of the corner), READBACK_MODEL and READBACK_EARLY (the late
# and early models), READBACK_WRAPPER, READBACK_SDC (the views' SDC of the
# mode), READBACK_TOP_SDC (written here) and READBACK_OUT.

foreach name {READBACK_CORNER READBACK_MODE READBACK_LIBS READBACK_MODEL READBACK_EARLY READBACK_WRAPPER READBACK_SDC READBACK_TOP_SDC READBACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL model timing: $name is not set"
    exit 1
  }
}
set corner $::env(READBACK_CORNER)
foreach file [concat $::env(READBACK_LIBS) $::env(READBACK_MODEL) $::env(READBACK_EARLY) $::env(READBACK_WRAPPER) $::env(READBACK_SDC)] {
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
read_liberty -max $::env(READBACK_MODEL)
read_liberty -min $::env(READBACK_EARLY)
read_verilog $::env(READBACK_WRAPPER)
link_design btrx_top

# ------------------------------------------------------------------------------
# Reference arrival of the model
# ------------------------------------------------------------------------------
# The port budgets count from the clock arrival at the block's reference
# register, which the model gives as its clock tree paths: the late arrival
# (max_clock_tree_path) for setup and the early one for hold.
set file [open $::env(READBACK_MODEL)]
set text [read $file]
close $file
set reference {}
foreach clock {clk_adc clk_bt clk_cfg} {
  set start [string first "pin(\"$clock\")" $text]
  set end   [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {$start < 0 || ![regexp $pattern $block -> value]} {
      puts "FAIL model timing: no ${kind}_clock_tree_path of $clock in $::env(READBACK_MODEL)"
      exit 1
    }
    dict set reference $clock $kind $value
  }
  puts [format "INFO model %s: budgets from %.2f ps (hold) and %.2f ps (setup) behind the clock pin" $clock \
          [dict get $reference $clock min] [dict get $reference $clock max]]
}

# ------------------------------------------------------------------------------
# Top constraints from the views' SDC
# ------------------------------------------------------------------------------
# What an integrator keeps: the port clocks, the port budgets moved from the
# block's reference register to the model's clock pin plus its reference
# arrival, and the port conditions and exceptions. The divided clocks and the
# crossings between them live inside the block.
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

# OpenSTA times a maximum delay to an output from the clock's edge alone and
# leaves out the output delay's reference pin, in the block as at the top,
# so the late budget of such an output stays as the block's SDC gives it.
set bounded {}
foreach command $commands {
  if {[regexp {^set_max_delay\M.*-to } $command]} {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] { lappend bounded $port }
  }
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
    if {![dict exists $reference $clock]} {
      puts "FAIL model timing: a port budget on $clock, which the model gives no reference arrival for"
      exit 1
    }
    set sign [expr {$verb eq "set_input_delay" ? 1 : -1}]
    set port [lindex [regexp -inline {get_ports \{([^\}]*)\}} $ports] 1]
    foreach side {max min} {
      set shift [expr {$verb eq "set_output_delay" && $side eq "max" && $port in $bounded ? 0 : [dict get $reference $clock $side]}]
      set moved_value [format %.4f [expr {$value + $sign * $shift}]]
      lappend kept "$verb -$side $moved_value -clock \[get_clocks {$clock}\] ${middle}-reference_pin \[get_pins {u_btrx/$clock}\] $ports"
    }
    incr moved
    continue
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

# The top runs the block's own OCV on its cells and wires. The model's arcs
# carry that derate already, so the model's cell is exempt.
lappend kept "set_timing_derate -early 0.95 -cell_delay" "set_timing_derate -late 1.05 -cell_delay" \
  "set_timing_derate -early 0.95 -net_delay" "set_timing_derate -late 1.05 -net_delay" \
  "set_timing_derate -early 1.0 -cell_delay \[get_lib_cells */btrx\]" "set_timing_derate -late 1.0 -cell_delay \[get_lib_cells */btrx\]"

set file [open $::env(READBACK_TOP_SDC) w]
puts $file [join $kept "\n"]
close $file
puts "INFO top SDC: [llength $kept] commands kept, $moved budgets moved to the model's clock pins, $dropped on derates, internal clocks or supplies left out"

read_sdc $::env(READBACK_TOP_SDC)

source [file join [file dirname [info script]] readback_groups.tcl]
write_group_slacks $::env(READBACK_OUT) [file rootname $::env(READBACK_OUT)]_paths.rpt
puts "PASS model timing $corner: port groups written to $::env(READBACK_OUT)"
