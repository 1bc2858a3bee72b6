# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints for amf_chip
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 8.68  [get_ports clk]
create_clock -name adc_clk  -period 17.36 [get_ports adc_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# The divider toggles on the falling edge of clk, so vid_clk rises at the
# first falling edge (4.34 ns). It is defined on the output port because the
# receiver times the video bus against the clock at that pin.
create_generated_clock -name vid_clk -source [get_ports clk] -edges {2 4 6} \
  [get_ports vid_clk]

# ============================================================================
# Mode
# ============================================================================

# Test controls are strapped low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source sdc/common.sdc

# ============================================================================
# ADC bus (adc_clk)
# ============================================================================

set_input_delay -clock adc_clk -max 7.0 [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -min 1.0 [get_ports {adc_data[*]}]

# ============================================================================
# Video output (vid_clk)
# ============================================================================

set video_ports [get_ports {vid_data[*] vid_valid}]

set_output_delay -clock vid_clk -max 7.8 $video_ports
set_output_delay -clock vid_clk -min 0.0 $video_ports

# The output registers load on the clk rise in the middle of the vid_clk high
# phase (8.68 ns), and the receiver captures at the next vid_clk rise
# (21.70 ns). Setup moves the launch back one clk cycle from the default
# (0 ns against 4.34 ns), and hold is checked against the 4.34 ns edge.
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to $video_ports
set_multicycle_path -hold  1 -start -from [get_clocks clk] -to $video_ports

# ============================================================================
# Register ring (ring_clk)
# ============================================================================

set_input_delay  -clock ring_clk -max 40.0 [get_ports {ring_sel ring_di}]
set_input_delay  -clock ring_clk -min 0.0  [get_ports {ring_sel ring_di}]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_do]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_do]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# trig is sampled by a two-flop synchronizer on adc_clk. The bound keeps the
# pad-to-synchronizer wire short, and hold has no meaning for an input that
# has no relation to the clock.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports trig]
set_false_path -hold -from [get_ports trig]

# rst_n asserts every domain asynchronously and is released by each domain's
# own reset synchronizer, so only its arrival at the synchronizers is bounded.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Crossings between adc_clk and clk
# ============================================================================

# Gray write pointer into the read-side synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks adc_clk] \
  -to [get_cells u_core.u_cdc_fifo.u_wr_pointer_sync.stage1_q*]
set_false_path -hold -from [get_clocks adc_clk] \
  -to [get_cells u_core.u_cdc_fifo.u_wr_pointer_sync.stage1_q*]

# Gray read pointer into the write-side synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_cells u_core.u_cdc_fifo.u_rd_pointer_sync.stage1_q*]
set_false_path -hold -from [get_clocks clk] \
  -to [get_cells u_core.u_cdc_fifo.u_rd_pointer_sync.stage1_q*]

# FIFO storage is read on clk without synchronizers. An entry is written at
# least two clk edges before its pointer is seen, so the bound of one core
# period keeps the data ahead of the pointer.
set_max_delay 8.68 -ignore_clock_latency \
  -from [get_cells u_core.u_cdc_fifo.storage_q*] -to [get_clocks clk]
set_false_path -hold \
  -from [get_cells u_core.u_cdc_fifo.storage_q*] -to [get_clocks clk]

# The datapath reset from the ring also clears the ADC domain through its own
# reset synchronizer, which releases on adc_clk.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_cells u_core.u_reset_adc.stage*_q*]
set_false_path -hold -from [get_clocks clk] \
  -to [get_cells u_core.u_reset_adc.stage*_q*]

# ============================================================================
# Crossings between ring_clk and clk
# ============================================================================

# Update request toggle into its clk synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks ring_clk] \
  -to [get_cells u_core.u_reg_ring.u_request_sync.stage1_q*]
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_cells u_core.u_reg_ring.u_request_sync.stage1_q*]

# Acknowledge toggle into its ring_clk synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_cells u_core.u_reg_ring.u_ack_sync.stage1_q*]
set_false_path -hold -from [get_clocks clk] \
  -to [get_cells u_core.u_reg_ring.u_ack_sync.stage1_q*]

# The configuration shadow is held from the update toggle until the clk side
# has loaded it, two synchronizer stages later, so it crosses unsynchronized.
set_max_delay 8.68 -ignore_clock_latency \
  -from [get_cells u_core.u_reg_ring.shadow_q*] -to [get_clocks clk]
set_false_path -hold \
  -from [get_cells u_core.u_reg_ring.shadow_q*] -to [get_clocks clk]

# The status snapshot is held from the acknowledge toggle until the ring side
# has loaded it, so it crosses unsynchronized as well.
set_max_delay 8.68 -ignore_clock_latency \
  -from [get_cells u_core.u_reg_ring.snapshot_q*] -to [get_clocks ring_clk]
set_false_path -hold \
  -from [get_cells u_core.u_reg_ring.snapshot_q*] -to [get_clocks ring_clk]

# ============================================================================
# Soft resets in the clk domain
# ============================================================================

# dp_reset and mbist_active clear the front-end and datapath reset
# synchronizers asynchronously, and the synchronizers release on clk. The
# clear is bounded to one period, and its removal check is replaced by the
# two-flop release. Only the stages' clear pins are named, so the hop from
# the first stage to the second keeps its setup and hold checks.
set soft_reset_clears [get_pins {u_core.u_reset_fe.stage*_q*/RESET_B u_core.u_reset_dp.stage*_q*/RESET_B}]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to $soft_reset_clears
set_false_path -hold -from [get_clocks clk] -to $soft_reset_clears

# The vid_clk divider is released by two falling-edge stages of its own.
# The release into their clear pins is resynchronized, so it is bounded to
# one period instead of the half period between the clk edges. The hop
# between the stages keeps its checks.
set divider_clears [get_pins u_core.u_video_out.divider_stage*_q*/RESET_B]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to $divider_clears
set_false_path -hold -from [get_clocks clk] -to $divider_clears

# ============================================================================
# Scan data pins
# ============================================================================

# A scan flop selects SCD only while scan_en is high, which this mode holds
# low, and the kit's Liberty puts no SCE condition on the SCD checks. Every
# chain hop between registers, those between clocks included, is bounded to
# one core period here, and its hold is checked in the shift mode, where SCD
# is selected. Equivalence with scan_en held low proves that no SCD pin
# reaches a register in this mode.
set_max_delay 8.68 -ignore_clock_latency -from [all_registers] -to [get_pins -hierarchical */SCD]
set_false_path -hold -to [get_pins -hierarchical */SCD]

# Every chain starts on an adc_clk flop, so adc_data reaches its SCD pin
# under the bus's own input delay, with room for the hold delay that shift
# needs on that branch.
