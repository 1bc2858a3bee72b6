# ----------------------------------------------------------------------------
# finish.tcl  Filler cells, final views and extracted timing
# ----------------------------------------------------------------------------

source flow/setup.tcl
# The stage that the finish starts from: the vid_clk divider's delay stage
# after the closing rounds, or the touched-up or routed database in a first
# pass (FINISH_INPUT, set by the Makefile).
read_db $flow_dir/$::env(FINISH_INPUT).odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# As in the tree and routing stages, the video outputs are left to the
# sign-off command, which times them one corner at a time: with both corners
# in one session vid_clk's latency mixes them.
set_false_path -to [get_ports {vid_data[*] vid_valid}]

set block [ord::get_db_block]

# ============================================================================
# Filler
# ============================================================================

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# global_connect passes over cells with dont_touch, which the spare groups'
# gates and ties carry, so their supply pins are joined with it lifted.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
puts "global_connect: [llength $untouched] dont_touch cells joined to their supplies"

# ============================================================================
# Final views
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches from the database in memory.
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $flow_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_decap_*} $flow_dir/final_pg.v

# ============================================================================
# Extracted timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.spef
}

set report [open $flow_dir/final.rpt w]
puts $report [format "%-28s %12.3f ns" "setup WNS (slow)" [worst_slack -max -corner slow]]
puts $report [format "%-28s %12.3f ns" "setup TNS (slow)" [total_negative_slack -max -corner slow]]
puts $report [format "%-28s %12.3f ns" "hold WNS (fast)" [worst_slack -min -corner fast]]
puts $report [format "%-28s %12.3f ns" "hold TNS (fast)" [total_negative_slack -min -corner fast]]
puts $report [format "%-28s %12d" "antenna violations" [check_antennas]]
close $report
puts [exec cat $flow_dir/final.rpt]

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $flow_dir/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  > $flow_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final_electrical.rpt
