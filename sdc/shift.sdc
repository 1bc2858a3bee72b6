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

# The tester holds rst_n high for the whole of a shift. In test mode rst_n
# reaches every flop's reset directly, past the bypassed synchronizers, so a
# reset pulse during shift would clear every chain; its release is timed in
# func and mbist, through the synchronizers (run signoff r2: held free here,
# its release from a tester edge at 0 ns missed removal by 3.35 ns on 1,686
# flops, a case that shift never has).
set_case_analysis 1 [get_ports rst_n]

source sdc/common.sdc

# ============================================================================
# Tester ports (clk)
# ============================================================================

set tester_inputs  [get_ports {adc_data[*] rst_n trig ring_sel ring_di scan_en test_mode}]
set tester_outputs [get_ports {vid_data[*] vid_valid ring_do}]

set_input_delay  -clock clk -max 20.0 $tester_inputs
set_input_delay  -clock clk -min 0.0  $tester_inputs
set_output_delay -clock clk -max 20.0 $tester_outputs
set_output_delay -clock clk -min 0.0  $tester_outputs

# The vid_clk divider is a falling-edge scan flop in shift, so its pad
# changes after each falling clk edge and is strobed against that edge, with
# the same 20 ns budget. Against the rising edge it had 5 ns of the 25 ns
# half period to reach the pad (run signoff r2: -4.41 ns).
set_output_delay -clock clk -clock_fall -max 20.0 [get_ports vid_clk]
set_output_delay -clock clk -clock_fall -min 0.0  [get_ports vid_clk]

# ============================================================================
# Functional data pins
# ============================================================================

# scan_en is held high here, so every scan flop loads SCD and its D pin is
# not observed (the cell's function is SCE ? SCD : D). The kit's Liberty puts
# no SCE condition on the D checks, so without this the functional paths
# between the in-phase tester clocks would be held to a shift they never
# make. Setup on D stays timed, and so does hold from the tester's ports,
# which keep their hold check as every clocked port must. The scan flush
# simulation of the final netlist shows every chained flop loading SCD in
# this mode.
set functional_d_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"] -filter "name == D"]
set_false_path -hold -from [all_registers] -to $functional_d_pins
