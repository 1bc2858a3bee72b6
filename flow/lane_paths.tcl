# ----------------------------------------------------------------------------
# lane_paths.tcl  Worst setup paths that the lane count creates
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $::env(PATHS_DB)
read_sdc sdc/func.sdc
source $platform_dir/setRC.tcl
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Placement estimates before the tree, propagated clocks after it
if {[info exists ::env(PATHS_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(PATHS_SPEF)
} elseif {[llength [get_cells -quiet clkbuf*]] || [llength [get_cells -quiet clkload*]]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Path classes
# ============================================================================

set lane_flops  [get_pins -quiet u_core.u_conv_array.g_lane*/D]
set tap_word    [get_pins -quiet -of_objects [get_cells -quiet {u_core.u_conv_array.tap_i* u_core.u_conv_array.tap_q* u_core.u_conv_array.tap_word*}] -filter "direction == output"]
set rotation    [get_pins -quiet -of_objects [get_cells -quiet {u_core.u_conv_array.data_rotation* u_core.u_conv_array.access_rotation* u_core.u_conv_array.word_bank*}] -filter "direction == output"]
set bank_words  [get_cells -quiet u_core.u_bank_*.u_macro]
set lane_out    [get_pins -quiet -of_objects [get_cells -quiet u_core.u_conv_array.g_lane*] -filter "direction == output"]
set magnitude   [get_pins -quiet u_core.u_magnitude.*/D]

set classes [list \
  "tap word to lanes"        $tap_word   $lane_flops \
  "rotation to lanes"        $rotation   $lane_flops \
  "bank read"                $bank_words {} \
  "lanes to magnitude"       $lane_out   $magnitude \
  "any path into lanes"      {}          $lane_flops \
  "any path into magnitude"  {}          $magnitude]

set report [open $::env(PATHS_RPT) w]
puts $report [format "%-26s %8s  %s" "class" "slack" "worst endpoint"]
foreach {name from to} $classes {
  if {($to eq {} && $from eq {}) || ($to ne {} && ![llength $to]) || ($from ne {} && ![llength $from])} {
    error "lane_paths: no pins for '$name'"
  }
  if {$from eq {}} {
    set paths [find_timing_paths -path_delay max -corner slow -to $to -group_path_count 1]
  } elseif {$to eq {}} {
    set paths [find_timing_paths -path_delay max -corner slow -from $from -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -corner slow -from $from -to $to -group_path_count 1]
  }
  if {![llength $paths]} {
    error "lane_paths: no path for '$name'"
  }
  set path [lindex $paths 0]
  puts $report [format "%-26s %8.3f  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts $report [format "%-26s %8.3f" "design (clk)" [worst_slack -max -corner slow]]
close $report
puts [exec cat $::env(PATHS_RPT)]
