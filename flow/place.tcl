# ----------------------------------------------------------------------------
# place.tcl  Placement repair at two corners
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $flow_dir/global.odb
read_sdc sdc/func.sdc
source $platform_dir/setRC.tcl

# Test controls stay free during repair, as in global placement.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# Nets over 1,000 um are buffered from here on, and the ECO rounds rebuffer
# shorter ones on the sign-off parasitics. At 400 um the repeaters alone made
# a 1.5 mm tap-memory enable 0.94 ns late (run eco-06), and the resizer's own
# optimum for a strong driver is 1,471 um.
repair_design -max_wire_length 1000 -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# Repair can leave long strings of rebuffer cells on a side path. Those that
# drive another rebuffer are removed, and the paths are sized again without
# new buffers. An empty list would make remove_buffers strip every buffer.
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
  if {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]} {
    lappend chained [get_name $inst]
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
}

# ============================================================================
# SRAM diodes
# ============================================================================

source flow/macro_diodes.tcl
macro_diodes 0
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

write_db $flow_dir/place.odb

# Reports are for the functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area  [expr {$core_area - 300.0 * 300.0}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set flops      0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match {sg13g2_sdf*} [$master getName]]} {
      incr scan_flops
    }
    if {[string match {sg13g2_df*} [$master getName]]} {
      incr flops
    }
  }
}

set report [open $flow_dir/place.rpt w]
puts $report [format "%-28s %12d" "placed cells" $cells]
puts $report [format "%-28s %12d" "scan flops" $scan_flops]
puts $report [format "%-28s %12d" "plain flops" $flops]
puts $report [format "%-28s %12.0f um2" "cell area" $cell_area]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $free_area}]]
puts $report [format "%-28s %12.3f ns" "setup WNS (slow)" [worst_slack -max -corner slow]]
puts $report [format "%-28s %12.3f ns" "setup TNS (slow)" [total_negative_slack -max -corner slow]]
puts $report [format "%-28s %12.3f ns" "hold WNS (fast)" [worst_slack -min -corner fast]]
puts $report [format "%-28s %12.3f ns" "hold TNS (fast)" [total_negative_slack -min -corner fast]]
close $report
puts [exec cat $flow_dir/place.rpt]

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $flow_dir/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  > $flow_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place_electrical.rpt
