# ==============================================================================
# readback_groups.tcl : worst slack of each port group
# ==============================================================================
# Sourced by readback_model.tcl and readback_block.tcl, so that both sessions
# judge the same ports the same way. Each line written is
# "group side slack_ps startpoint endpoint", and the worst path of each group
# goes to the path report.

set readback_groups {
  adc_in  adc_*  input
  hop_in  hop_*  input
  mdm_out mdm_*  output
  axi_in  axi_*  input
  axi_out axi_*  output
}

proc group_ports {pattern direction} {
  set found {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq $direction} { lappend found $port }
  }
  return $found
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
      set worst {}
      if {[llength $ports]} {
        foreach path [find_timing_paths $end $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          }
        }
      }
      set name [expr {$side eq "max" ? "setup" : "hold"}]
      if {$worst eq ""} {
        puts $out "$group $name none - -"
        puts "INFO $group $name: no constrained path"
      } else {
        lassign $worst slack start finish
        puts $out [format "%s %s %.2f %s %s" $group $name $slack $start $finish]
        puts [format "INFO %-7s %-5s %8.2f ps  %s -> %s" $group $name $slack $start $finish]
        report_checks $end $ports -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2 >> $report
      }
    }
  }
  close $out
}
