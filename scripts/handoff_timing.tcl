# ----------------------------------------------------------------------------
# handoff_timing.tcl  Timing summary of one mode at one corner
# ----------------------------------------------------------------------------

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# ============================================================================
# Libraries of the corner
# ============================================================================

# The kit's fast SRAM models are characterized at -55 C, not -40 C.
set io_corners {
  slow_1p08V_125C  slow_1p08V_3p0V_125C
  typ_1p20V_25C    typ_1p2V_3p3V_25C
  fast_1p32V_m40C  fast_1p32V_3p6V_m40C
}
set sram_corners {
  slow_1p08V_125C  slow_1p08V_125C
  typ_1p20V_25C    typ_1p20V_25C
  fast_1p32V_m40C  fast_1p32V_m55C
}
if {![dict exists $io_corners $corner]} {
  error "handoff: unknown corner $corner"
}

read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $io_dir/lib/sg13g2_io_[dict get $io_corners $corner].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}

# ============================================================================
# Layout, parasitics and constraints
# ============================================================================

read_db   $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The session runs in the hand-off folder, so the SDC sources its handed-off
# neighbours (sdc/common.sdc) and not the repository's.
read_sdc  sdc/$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Summary
# ============================================================================

set row [format "%-6s %-16s %14.3f %13.3f %14d %14.3f %12.3f %13d" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
  [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]

set summary [open $::env(HANDOFF_ROW) w]
puts $summary $row
close $summary
puts $row

report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $::env(HANDOFF_REPORT)
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $::env(HANDOFF_REPORT)

# ============================================================================
# Sticky overflow flop of the ECO layout
# ============================================================================

# The flop that drives eco_sticky_q is timed on its own, into its D pin and
# from its clock pin, so that its slack is not hidden behind the worst path.
set sticky_net [get_nets -quiet eco_sticky_q]
if {[llength $sticky_net] > 0} {
  set driver [get_pins -of_objects $sticky_net -filter "direction==output"]
  set flop   [get_full_name [get_cells -of_objects $driver]]
  set row [format "%-6s %-16s %-22s" $mode $corner $flop]
  foreach {through delay} [list to max to min from max from min] {
    if {$through eq "to"} {
      set paths [find_timing_paths -to [get_pins $flop/D] -path_delay $delay]
    } else {
      set paths [find_timing_paths -from [get_pins $flop/CLK] -path_delay $delay]
    }
    if {[llength $paths] == 0} {
      append row [format " %12s" "untimed"]
    } else {
      append row [format " %12.3f" [get_property [lindex $paths 0] slack]]
    }
  }
  set sticky [open $::env(HANDOFF_ROW).sticky w]
  puts $sticky $row
  close $sticky
  report_checks -to [get_pins $flop/D] -path_delay min_max -digits 3 >> $::env(HANDOFF_REPORT)
  report_checks -from [get_pins $flop/CLK] -path_delay min_max -digits 3 >> $::env(HANDOFF_REPORT)
}

# ============================================================================
# Timing model
# ============================================================================

# vid_clk is generated on its own output port, so the model would time that
# port against itself. Without the clock the port is timed from the falling
# clk edge that toggles the divider, as the video bus is from the rising one.
if {[info exists ::env(HANDOFF_MODEL)] && $::env(HANDOFF_MODEL) ne ""} {
  if {[llength [get_clocks -quiet vid_clk]] > 0} {
    delete_generated_clock [get_clocks vid_clk]
  }
  write_timing_model -library_name amf_chip_${mode}_$corner -cell_name amf_chip $::env(HANDOFF_MODEL)
}
