# ==============================================================================
# model_measure.tcl : port timing of the block for its timing model
# ==============================================================================
# Sourced by flow/views.tcl. Each proc mirrors what write_timing_model
# measures. Taken without derates at the tool's port transitions, the figures
# are compared with the tool's own arcs. Taken as the block is signed off,
# with the derates and the specification's driving cell at every input, they
# are what scripts/model_views.py writes the models from.

namespace eval model_measure {
  variable large 100000

  proc ps {seconds} { return [format %.5f [expr {$seconds * 1e12}]] }

  proc port_clocks {} {
    set names {}
    foreach clock [all_clocks] {
      if {![$clock is_generated] && ![$clock is_virtual]} { lappend names [get_name $clock] }
    }
    return $names
  }

  proc data_inputs {clocks} {
    set ports {}
    foreach port [all_inputs] {
      if {[get_name $port] ni $clocks} { lappend ports $port }
    }
    return $ports
  }

  # Setup and hold margins of one input to each port clock, in the form of
  # write_timing_model: the data delay from the port less the capture clock's
  # latency, plus the check, as the largest over every endpoint. Paths to an
  # output are the combinational arcs, which the tool times without the
  # output's constraint. A path's first point is the port's budget, before
  # its driving cell, so that the data delay holds the driver's delay where
  # the port has one, as the capture clock's latency holds the clock port's.
  proc input_checks {out port clocks outputs} {
    variable large
    set name [get_full_name $port]
    foreach side {max min} {
      foreach transition {rise fall} {
        set worst {}
        foreach path [find_timing_paths -${transition}_from $port -path_delay $side \
                        -group_path_count $large -endpoint_path_count 1] {
          if {[$path is_output_delay] || [$path is_unconstrained]} continue
          if {[get_full_name [get_property $path endpoint]] in $outputs} continue
          set clock [get_name [$path target_clk]]
          if {$clock ni $clocks || [[$path target_clk_edge] transition] ne "^"} continue
          set start [get_property [lindex [get_property $path points] 0] arrival]
          set data [expr {[$path data_arrival_time] * 1e12 - $start}]
          set latency [expr {[$path target_clk_delay] * 1e12}]
          set check [expr {[$path margin] * 1e12}]
          set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
          if {![dict exists $worst $clock] || $margin > [dict get $worst $clock]} { dict set worst $clock $margin }
        }
        dict for {clock margin} $worst {
          puts $out [format "check %s %s %s %s %.5f" $name $clock [expr {$side eq "max" ? "setup" : "hold"}] $transition $margin]
        }
      }
    }
  }

  # Latest and earliest arrival at an output from each port clock's rising
  # edge, with no load on the port, as the tool's arcs are written.
  proc output_arrivals {out port clocks} {
    variable large
    set name [get_full_name $port]
    foreach side {max min} {
      foreach transition {rise fall} {
        set found {}
        foreach path [find_timing_paths -${transition}_to $port -path_delay $side \
                        -group_path_count $large -endpoint_path_count $large] {
          set start [get_property $path startpoint_clock]
          if {$start eq "" || [get_name $start] ni $clocks} continue
          set clock [get_name $start]
          set arrival [expr {[$path data_arrival_time] * 1e12}]
          if {[dict exists $found $clock]} { set arrival [tcl::mathfunc::$side $arrival [dict get $found $clock]] }
          dict set found $clock $arrival
        }
        dict for {clock arrival} $found {
          puts $out [format "output %s %s %s %s %.5f" $name $clock $side $transition $arrival]
        }
      }
    }
  }

  # Early and late arrival of each port clock at the register that its port
  # budgets count from (at_mean_arrival in the mode's SDC).
  proc references {out} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock label
      set vertex [lindex [[get_pins $label] vertices] 0]
      foreach side {min max} {
        foreach transition {rise fall} {
          set times {}
          dict for {edge seconds} [::clock_arrival::edges $vertex $transition $side] {
            if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq $transition} { lappend times [expr {$seconds * 1e12}] }
          }
          if {![llength $times]} {
            puts "FAIL model measure: no $transition arrival of $clock at $label"
            exit 1
          }
          puts $out [format "tree %s %s %s %.5f %s" $clock $side $transition [tcl::mathfunc::$side {*}$times] $label]
        }
      }
    }
  }

  proc measure {file} {
    set clocks [port_clocks]
    set_load 0 [all_outputs]
    set out [open $file w]
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    foreach port [data_inputs $clocks] { input_checks $out $port $clocks $outputs }
    foreach port [all_outputs] { output_arrivals $out $port $clocks }
    references $out
    close $out
  }
}
