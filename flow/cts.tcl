# ----------------------------------------------------------------------------
# cts.tcl  Spare cells, clock trees and post-tree timing repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $flow_dir/place.odb
read_sdc sdc/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# ============================================================================
# Spare cells
# ============================================================================

# Spares come before the tree, so that their flops are clocked like any other.
source flow/spares.tcl

# ============================================================================
# Clock trees
# ============================================================================

repair_clock_inverters

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. NDRs are left off, because repair_timing on a tree with them
# stops with ODB-0445.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  60 \
  -distance_between_buffers      200 \
  -buf_list                      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf                      sg13g2_buf_16 \
  -apply_ndr                     none \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Large clock gates at the root
# ============================================================================

# The tree builder hangs every clock gate at a leaf, level with the
# registers. The solver's gate then adds its own deep branch, with nested
# gates, below a full tree, and levelling delays every free register to
# match it (run signoff-01: 4.67 ns of insertion against 4.34). A gate with
# more than 256 registers below it takes its clock from the first branching
# net of its tree instead.
proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set below [[$inst findITerm GCLK] getNet]
    } elseif {[string match {sg13g2_buf_*} $master]} {
      set below [[$inst findITerm X] getNet]
    } else {
      incr count
      continue
    }
    if {$below ne "NULL"} {
      incr count [clock_sinks $below]
    }
  }
  return $count
}

proc branching_net {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm X] getNet]
  }
}

# The pad whose tree reaches a net through buffers alone, or nothing for a
# net behind a gate, so that nested gates stay where they are.
proc tree_pad {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match {sg13g2_IOPad*} $master]} {
      return [$driver getName]
    }
    if {![string match {sg13g2_buf_*} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set gate_sinks 256
foreach clock_pad {u_pad_clk u_pad_adc_clk u_pad_ring_clk} {
  set root [branching_net [[$block findITerm $clock_pad/p2c] getNet]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || $clock_net eq $root} continue
    if {[clock_sinks [[$inst findITerm GCLK] getNet]] <= $gate_sinks} continue
    if {[tree_pad $clock_net] ne $clock_pad} continue
    $clock_pin disconnect
    $clock_pin connect $root
    puts "clock gate [$inst getName] ([clock_sinks [[$inst findITerm GCLK] getNet]] registers) moved to [$root getName]"
  }
}

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Branch balancing
# ============================================================================

# The tree builder balances a gated branch against a free one only by its
# levels. The lane gate feeds thousands of flops through a deep subtree while
# the free flops and small gates hang a few levels below the root, about
# 1.9 ns apart at the slow corner. Branches are levelled here bottom-up: at
# every net, each load whose sinks arrive early gets a chain of buffers in
# front of it. SRAM clock pins count as sinks, so each macro ends up clocked
# with the registers that read it.
set delay_cell      sg13g2_buf_2
set stage_delay     0.11
set balance_margin  0.08
set delay_count     0

proc clock_arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_max_rise
}

# Buffers and clock gates pass the clock on. Inverters end the walk, so the
# falling-edge divider counts as a sink at the inverter input. The dummy
# loads that the tree builder adds drive nothing and are skipped.
proc clock_output {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    return [list [[$inst findITerm GCLK] getNet]]
  }
  if {![$master isBlock] && [string match {sg13g2_buf_*} [$master getName]]} {
    return [list [[$inst findITerm X] getNet]]
  }
  return {}
}

# Returns {count sum} of sink arrivals below a net after levelling it.
proc balance_net {net} {
  global balance_margin stage_delay
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set inst   [$iterm getInst]
    set output [clock_output $inst]
    if {[string match {sg13g2_inv_*} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    } elseif {[llength $output] == 0} {
      lassign [list 1 [clock_arrival $iterm]] count sum
    } elseif {[lindex $output 0] eq "NULL"} {
      continue
    } else {
      lassign [balance_net [lindex $output 0]] count sum
    }
    if {$count == 0} continue
    lappend loads [list $iterm $count $sum [expr {$sum / $count - [clock_arrival $iterm]}]]
  }
  if {[llength $loads] == 0} {
    return {0 0.0}
  }

  set deepest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 3}]]
  set total_count 0
  set total_sum   0.0
  foreach load $loads {
    lassign $load iterm count sum depth
    set missing [expr {$deepest - $depth}]
    # The falling-edge vid_clk divider is left early. Its paths into the
    # rising-edge video logic have half a period, and it sits at the chain
    # head by the scan-in pads, far from that logic (run cts-03: -0.05 ns
    # with it levelled). The forwarded vid_clk tolerates up to 5.2 ns early
    # and 4.3 ns late against the video data.
    if {[string match {sg13g2_inv_*} [[[$iterm getInst] getMaster] getName]]} {
      set missing 0.0
    }
    if {$missing > $balance_margin} {
      set stages [expr {int(round($missing / $stage_delay))}]
      if {$stages > 0} {
        delay_chain $iterm $stages
        set sum [expr {$sum + $count * $stages * $stage_delay}]
      }
    }
    incr total_count $count
    set total_sum [expr {$total_sum + $sum}]
  }
  return [list $total_count $total_sum]
}

proc delay_chain {iterm stages} {
  global delay_cell delay_count dbu
  set pin_name [$iterm getName]
  lassign [[$iterm getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkdly_$delay_count -net_name clkdly_net_$delay_count
    incr delay_count
  }
}

# Two passes: the first uses the nominal stage delay, the second corrects
# what the placed chains really give.
foreach pass {1 2} {
  foreach clock_pad {u_pad_clk u_pad_adc_clk u_pad_ring_clk} {
    balance_net [[$block findITerm $clock_pad/p2c] getNet]
  }
  detailed_placement
  estimate_parasitics -placement
  puts "balance pass $pass: $delay_count delay buffers so far"
}

# ============================================================================
# vid_clk divider
# ============================================================================

# The falling-edge divider launches half-cycle paths into the rising-edge
# video logic. clk's falling edge leaves the clock pad about 0.7 ns after its
# rising edge at the slow corner, and at a duty cycle of 55% the half period
# is 3.906 ns, so a divider clocked at a leaf like its loads misses setup on
# them (-0.33 ns at this stage with it there). Its inverter takes the clock
# from the root net of the clk tree instead, through sg13g2_buf_8 repeaters
# at most 400 um apart on the line from the root buffer, so that the divider
# is clocked before the registers and gates whose data or enable it drives.
# The forwarded vid_clk then leads the video data by more, which the video
# window of specification 7.5 has room for.
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set divider ""
foreach cell [get_cells -quiet u_core.u_video_out.vid_clk*] {
  if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]]} {
    set divider $cell
  }
}
if {$divider eq ""} {
  error "vid_clk divider: no register named u_core.u_video_out.vid_clk*"
}
set divider_clock [get_pins -of_objects $divider -filter "lib_pin_name == CLK"]
set inverter ""
foreach iterm [[[sta::sta_to_db_pin $divider_clock] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set inverter [$iterm getInst]
  }
}
if {$inverter eq "" || ![string match {sg13g2_inv_*} [[$inverter getMaster] getName]]} {
  error "vid_clk divider: its clock pin is not driven by an inverter"
}
set inverter_input [$inverter findITerm A]

set clock_root  [branching_net [[$block findITerm u_pad_clk/p2c] getNet]]
set root_buffer ""
foreach iterm [$clock_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
$inverter_input disconnect
$inverter_input connect $clock_root
estimate_parasitics -placement

set repeater_pitch 400.0
lassign [$root_buffer getLocation] root_x root_y
lassign [$inverter getLocation] inverter_x inverter_y
set distance  [expr {(abs($root_x - $inverter_x) + abs($root_y - $inverter_y)) / double($dbu)}]
set repeaters [expr {int(ceil($distance / $repeater_pitch)) - 1}]
set load_pin  [get_pins [$inverter_input getName]]
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set x [expr {($inverter_x + $fraction * ($root_x - $inverter_x)) / double($dbu)}]
  set y [expr {($inverter_y + $fraction * ($root_y - $inverter_y)) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pin -location [list $x $y] \
    -buffer_name vidclk_tap_$index -net_name vidclk_tap_net_$index
  set load_pin [get_pins vidclk_tap_$index/A]
}
detailed_placement
estimate_parasitics -placement

set load_clocks {}
foreach pin [get_fanout -from [get_pins -of_objects $divider -filter "direction == output"] -endpoints_only -flat] {
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni {D GATE}} continue
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] {
    lappend load_clocks [get_property $clock_pin arrival_max_rise]
  }
}
if {[llength $load_clocks] == 0} {
  error "vid_clk divider: it drives no register or clock gate"
}
puts [format "vid_clk divider: clock from %s over %.0f um with %d repeaters, %.3f ns after the falling edge; its %d loads clocked %.3f to %.3f ns" \
  [$clock_root getName] $distance $repeaters [expr {[get_property $divider_clock arrival_max_rise] - $half_period}] \
  [llength $load_clocks] [tcl::mathfunc::min {*}$load_clocks] [tcl::mathfunc::max {*}$load_clocks]]

# ============================================================================
# Timing repair
# ============================================================================

# The SDC is read again now that the tree exists, so that port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# With both corners in one session, vid_clk's latency mixes them, and the
# video outputs read over 2 ns of false hold slack. They are left out of
# repair here and timed one corner at a time in sign-off, where both setup
# and hold have more than 3 ns to spare.
set_false_path -to [get_ports {vid_data[*] vid_valid}]

estimate_parasitics -placement

repair_design -max_wire_length 1000 -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50

# Setup repair strings dozens of rebuffer cells along side paths and then
# fails on them. Every rebuffer that drives only another rebuffer is removed
# and the paths are sized again without new buffers. The list is checked,
# because remove_buffers with no argument strips every buffer, the tree too.
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
  if {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]} {
    lappend chained [get_name $inst]
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50 -skip_buffering
}
puts "removed [llength $chained] chained rebuffer cells"

repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_dir/cts.odb

# ============================================================================
# Reports
# ============================================================================

set report [open $flow_dir/cts.rpt w]
puts $report [format "%-28s %12d" "clock delay buffers" $delay_count]
puts $report [format "%-28s %12.3f ns" "setup WNS (slow)" [worst_slack -max -corner slow]]
puts $report [format "%-28s %12.3f ns" "setup TNS (slow)" [total_negative_slack -max -corner slow]]
puts $report [format "%-28s %12.3f ns" "hold WNS (fast)" [worst_slack -min -corner fast]]
puts $report [format "%-28s %12.3f ns" "hold TNS (fast)" [total_negative_slack -min -corner fast]]
close $report
puts [exec cat $flow_dir/cts.rpt]

report_cts -out_file $flow_dir/cts_tree.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $flow_dir/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  > $flow_dir/cts_hold.rpt
