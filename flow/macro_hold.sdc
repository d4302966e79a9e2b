# ==============================================================================
# macro_hold.sdc : flow-only hold margin at the macro inputs
# ==============================================================================
# The flow's hold repair read up to 10 ps more slack at the macro inputs than
# sign-off did (release 1.1: 15 ps margin in the flow, +5.5 ps at sign-off).
# The macro clock pins therefore carry 12 ps more hold uncertainty than
# clk_d4's 8 ps. A pin's uncertainty replaces its clock's, so setup is given
# clk_d4's own value again. Sign-off's constraints don't read this file.
set macro_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regsub {.*/} [get_full_name $pin] ""] in {clk rclk wclk}} { lappend macro_clock_pins $pin }
  }
}
set_clock_uncertainty -setup 113.0 $macro_clock_pins
set_clock_uncertainty -hold  20.0  $macro_clock_pins
