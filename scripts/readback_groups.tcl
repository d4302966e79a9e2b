# ==============================================================================
# readback_groups.tcl : worst slack of each port group
# ==============================================================================
# Sourced by readback_model.tcl and readback_block.tcl, so that both sessions
# judge the same ports the same way. Each group line is
# "group side slack_ps startpoint endpoint" and each port line
# "port name side slack_ps clock", the clock that captures an input or
# launches an output. The worst path of each group goes to the path report.

if {[info exists ::env(READBACK_MODE)] && $::env(READBACK_MODE) eq "shift"} {
  set readback_groups {
    scan_in  scan_in*  input
    scan_out scan_out* output
  }
} else {
  set readback_groups {
    adc_in  adc_*  input
    hop_in  hop_*  input
    mdm_out mdm_*  output
    axi_in  axi_*  input
    axi_out axi_*  output
  }
}

proc group_ports {pattern direction} {
  set found {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq $direction} { lappend found $port }
  }
  return $found
}

# The worst path through the ports, as {slack startpoint endpoint clock}.
proc worst_path {end ports side} {
  set worst {}
  foreach path [find_timing_paths $end $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      # A path to a maximum delay has no endpoint clock, so an input takes
      # the clock of the check at its end.
      set clock [expr {$end eq "-from" ? [$path target_clk] : [get_property $path startpoint_clock]}]
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]] [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]]
    }
  }
  return $worst
}

# An empty result is written as "none", which the comparison fails.
proc write_group_slacks {file report} {
  global readback_groups
  set out [open $file w]
  close [open $report w]
  foreach {group pattern direction} $readback_groups {
    set ports [group_ports $pattern $direction]
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set name [expr {$side eq "max" ? "setup" : "hold"}]
      set worst [expr {[llength $ports] ? [worst_path $end $ports $side] : {}}]
      if {$worst eq ""} {
        puts $out "$group $name none - -"
        puts "INFO $group $name: no constrained path"
        continue
      }
      lassign $worst slack start finish
      puts $out [format "%s %s %.2f %s %s" $group $name $slack $start $finish]
      puts [format "INFO %-8s %-5s %8.2f ps  %s -> %s" $group $name $slack $start $finish]
      report_checks $end $ports -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2 >> $report
      foreach port $ports {
        set worst [worst_path $end $port $side]
        if {$worst eq ""} {
          puts $out "port [get_full_name $port] $name none -"
        } else {
          puts $out [format "port %s %s %.2f %s" [get_full_name $port] $name [lindex $worst 0] [lindex $worst 3]]
        }
      }
    }
  }
  close $out
}
