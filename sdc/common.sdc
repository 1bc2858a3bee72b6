# ----------------------------------------------------------------------------
# common.sdc  Margins, derates and board for every mode
# ----------------------------------------------------------------------------

# ============================================================================
# Margins
# ============================================================================

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# clk may have a duty cycle of 45% to 55%, so its falling edge may come 5% of
# the period earlier or later than the waveform's. A transfer between a rising
# and a falling edge of clk takes that on top of the margins above, and so
# does one from clk to vid_clk, whose edges are the falling edges of clk.
set clk_duty_allowance [expr {0.05 * [get_property [get_clocks clk] period]}]
foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
  set_clock_uncertainty -setup [expr {0.26 + $clk_duty_allowance}] $from [get_clocks clk] $to [get_clocks clk]
  set_clock_uncertainty -hold  [expr {0.05 + $clk_duty_allowance}] $from [get_clocks clk] $to [get_clocks clk]
}
foreach vid_clk [get_clocks -quiet vid_clk] {
  set_clock_uncertainty -setup [expr {0.26 + $clk_duty_allowance}] -from [get_clocks clk] -to $vid_clk
  set_clock_uncertainty -hold  [expr {0.05 + $clk_duty_allowance}] -from [get_clocks clk] -to $vid_clk
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Board
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
