# ----------------------------------------------------------------------------
# shift.sdc  Scan shift constraints for amf_chip
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# The tester drives all three clocks in phase during shift.
create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name adc_clk  -period 50.0 [get_ports adc_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift holds the test controls high. Clock gates pass the clock through
# their test enable and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source sdc/common.sdc

# ============================================================================
# Tester ports (clk)
# ============================================================================

set tester_inputs  [get_ports {adc_data[*] rst_n trig ring_sel ring_di scan_en test_mode}]
# The vid_clk divider is a scan flop in shift, so its pad carries chain data.
set tester_outputs [get_ports {vid_data[*] vid_valid vid_clk ring_do}]

set_input_delay  -clock clk -max 20.0 $tester_inputs
set_input_delay  -clock clk -min 0.0  $tester_inputs
set_output_delay -clock clk -max 20.0 $tester_outputs
set_output_delay -clock clk -min 0.0  $tester_outputs
