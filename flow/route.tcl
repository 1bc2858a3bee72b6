# ----------------------------------------------------------------------------
# route.tcl  Global route, antenna repair, decap and detailed route
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/macro_diodes.tcl

set route_stage global
if {[info exists ::env(ROUTE_STAGE)]} {
  set route_stage $::env(ROUTE_STAGE)
}

set ::clock_tree_built 1
if {$route_stage eq "detailed"} {
  read_db $flow_dir/grt.odb
} else {
  read_db $flow_dir/cts.odb
}
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# With both corners in one session, vid_clk's latency mixes them and the
# video outputs read over 2 ns of false hold slack. They are left out of
# repair and timed one corner at a time in sign-off.
set_false_path -to [get_ports {vid_data[*] vid_valid}]

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

proc timing_summary {label} {
  puts [format "%-22s setup WNS %7.3f TNS %9.3f (slow)   hold WNS %7.3f TNS %8.3f (fast)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# ============================================================================
# Global route
# ============================================================================

if {$route_stage ne "detailed"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  # Crowding Metal2 slows the detailed router most, so it gets the largest cut.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $flow_dir/grt_congestion.rpt -verbose

  estimate_parasitics -global_routing
  timing_summary "global route"
  report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $flow_dir/grt_setup_before.rpt

  # ============================================================================
  # Repair at global route
  # ============================================================================

  # Slew, capacitance, setup and hold are repaired, and the moved cells
  # rerouted. Nets that the router takes round a macro row are longer than
  # their placement estimate, so setup is repaired here too.
  global_route -start_incremental
  repair_design -max_wire_length 1000 -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 50
  repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
  macro_diodes
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/grt_congestion_repair.rpt

  estimate_parasitics -global_routing
  timing_summary "global route repaired"

  # ============================================================================
  # Antennas
  # ============================================================================

  # The long Metal5 bank buses are the usual offenders. The ratio margin keeps
  # the detailed router's detours from pushing a repaired net back over.
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $flow_dir/grt_antennas.rpt

  # ============================================================================
  # Decap
  # ============================================================================

  # Decap is placed now, before detailed routing, which then routes around it
  # cleanly. Fill after routing holds no decap.
  source flow/decap.tcl
  check_placement -verbose

  write_db $flow_dir/grt.odb
  write_guides $flow_dir/grt.guide

  if {$route_stage eq "global"} {
    exit
  }
}

# ============================================================================
# Detailed route
# ============================================================================

set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set route_args [list \
  -output_drc          $flow_dir/route_drc.rpt \
  -output_maze         $flow_dir/route_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter     64 \
  -verbose             1]

detailed_route {*}$route_args

# Rerouted nets can break the rule again, so the repair repeats at most twice.
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $flow_dir/route_antennas.rpt

set_thread_count 4

write_db $flow_dir/route.odb
