# ----------------------------------------------------------------------------
# eco.tcl  One repair session on the routed database
# ----------------------------------------------------------------------------

# flow/eco.sh runs this script once a session. ECO_STEP names the step
# (clock, func, shift, antenna or report), ECO_IN and ECO_OUT the databases
# and ECO_PARASITICS the sign-off command's parasitics of ECO_IN, so that the
# repair sees the slacks that sign-off will read (run eco-03: -0.299 ns here
# with the flow's own extraction, -0.775 ns at sign-off on the same layout).

source flow/setup.tcl
source flow/macro_diodes.tcl

# Where the rows beside an SRAM are full, the legalizer puts a new diode up
# to 100 um from its pin. A diode within 150 um therefore counts from here on,
# or every session would add another to the same pin (run eco-10: 1,335 in
# one shift session).
set diode_reach 150.0
set step $::env(ECO_STEP)
set mode [expr {$step eq "shift" ? "shift" : "func"}]
if {[info exists ::env(ECO_MODE)]} {
  set mode $::env(ECO_MODE)
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# With both corners in one session, vid_clk's latency mixes them, so the
# video outputs are left to the sign-off command, which times them one
# corner at a time.
set_false_path -to [get_ports {vid_data[*] vid_valid}]

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set route_args [list \
  -output_drc          $flow_dir/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter     64 \
  -verbose             1]

set setup_margin    0.10
set hold_margin     0.05
set max_wire_length 1000

if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
}

proc timing_summary {label} {
  global flow_dir step mode
  set line [format "%-34s setup WNS %7.3f TNS %9.3f (slow)   hold WNS %7.3f TNS %8.3f (fast)" "$label, $step, $mode" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts $line
  set report [open $flow_dir/eco.rpt a]
  puts $report $line
  close $report
}

# Each net's pins with their cells' positions, so that a net whose pins
# changed or moved can be found after the repair.
proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Wires of nets that gained, lost or moved a pin are removed, so that the
# router connects them afresh; new nets have no wire yet.
proc reroute_changed {before} {
  global block route_args
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  if {$rerouted > 0} {
    set_thread_count 8
    detailed_route {*}$route_args
    set_thread_count 4
  }
  return $rerouted
}

proc write_status {clean} {
  set file [open $::env(ECO_OUT).status w]
  puts $file $clean
  close $file
}

# ============================================================================
# Clock buffers over the fanout limit
# ============================================================================

# The tree builder left root buffers of some gated branches with 16 loads,
# against Liberty's limit of 8 (run eco-02, signoff electrical). Each gets a
# twin of the same size beside it on the same input, which takes half of its
# loads, so the branch delay stays nearly as it was.
proc split_clock_fanout {limit} {
  global block
  set changed {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clkdly_* $name]} continue
    set output [$inst findITerm X]
    set input  [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
    }
    if {[llength $loads] <= $limit} continue
    # Loads are split by position, west half to the twin.
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    set twin  [odb::dbInst_create $block [$inst getMaster] ${name}_twin]
    set twin_net [odb::dbNet_create $block ${name}_twin_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm X] connect $twin_net
    foreach iterm [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
      $iterm disconnect
      $iterm connect $twin_net
    }
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    lappend changed [$input getNet] $net
    puts "eco: $name drove [llength $loads] loads, half now on ${name}_twin"
    incr count
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $count
}

# ============================================================================
# Leaf levelling
# ============================================================================

# The tree is levelled at the clock stage on placement estimates, and the
# routed gated branches then arrive up to 0.4 ns late (run signoff-01: 0.771
# ns of skew over the clk registers). Each leaf buffer, one that drives
# registers and macros only, gets delay buffers in front of it until its
# registers' mean arrival on the extracted parasitics is within the margin
# of the target, 0.22 ns before the latest leaf of its clock, which keeps
# the spread of the registers' arrivals inside the 0.30 ns skew limit.
proc clock_leaves {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clkdly_* $name]} continue
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match {sg13g2_*df*} [$master getName]]} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {$leaf && [llength $sinks]} {
      lappend leaves [list $inst $sinks]
    }
  }
  return $leaves
}

proc level_leaves {stage_delay spread margin max_stages} {
  global block
  set means {}
  foreach leaf [clock_leaves] {
    lassign $leaf inst sinks
    set clocks [get_property [get_pins [[lindex $sinks 0] getName]] clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name $clocks]
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
    }
    lappend means [list $inst $clock [expr {$sum / [llength $sinks]}]]
  }
  set by_clock [dict create]
  foreach entry $means {
    lassign $entry inst clock mean
    dict lappend by_clock $clock $mean
  }
  set target [dict create]
  dict for {clock values} $by_clock {
    dict set target $clock [expr {[tcl::mathfunc::max {*}$values] - $spread}]
  }
  set changed {}
  set added 0
  foreach entry $means {
    lassign $entry inst clock mean
    set missing [expr {[dict get $target $clock] - $mean}]
    if {$missing <= $margin} continue
    set stages [expr {min($max_stages, int(round($missing / $stage_delay)))}]
    set input [$inst findITerm A]
    lappend changed [$input getNet]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$input getName]] \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name clkdly_eco_$added -net_name clkdly_eco_net_$added
      incr added
    }
  }
  dict for {clock values} $by_clock {
    puts [format "eco: %s leaves %.3f to %.3f ns, target %.3f ns" $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $target $clock]]
  }
  puts "eco: $added delay buffers in front of [llength [lsort -unique $changed]] leaves"
  return $added
}

# ============================================================================
# Macro outputs
# ============================================================================

# The resizer leaves nets driven by an SRAM output alone, and a read register
# placed 300 um along the macro's edge put 74 fF on a pin limited to 64 fF
# (run eco-06, sign-off electrical). A macro output whose load lies farther
# than the reach gets a buffer beside the pin.
proc buffer_macro_outputs {reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_box [$iterm getBBox]
      set far {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_box [[$load getInst] getBBox]
        set distance [expr {abs([$load_box xMin] - [$pin_box xMin]) + abs([$load_box yMin] - [$pin_box yMin])}]
        if {$distance > $reach * $dbu} {
          lappend far [$load getName]
        }
      }
      if {[llength $far] == 0} continue
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads [get_pins [$load getName]]
        }
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]] \
        -buffer_name macro_out_[file rootname [file tail $::env(ECO_OUT)]]_$count -net_name macro_out_net_[file rootname [file tail $::env(ECO_OUT)]]_$count
      incr count
    }
  }
  puts "eco: $count macro outputs buffered"
  return $count
}

# ============================================================================
# Useful skew
# ============================================================================

# Deep logic into a register whose clock leaf arrives early, such as the MAC's
# product registers (run eco-06: launch at 3.76 ns, capture at 3.37 ns), is
# helped more by a later capture clock than by sizing. A leaf that holds a
# failing endpoint gets delay in front of it, as much as the setup of the
# paths launched from its registers and the hold of the paths into them
# allow, less a margin.
proc skew_failing_leaves {stage_delay margin max_stages} {
  global block
  set done {}
  set added 0
  set session [file rootname [file tail $::env(ECO_OUT)]]

  # The paths are read first, since the netlist changes below.
  set failing {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_property $path endpoint]
    if {[llength [get_cells -quiet -of_objects $endpoint]] == 0} continue
    lappend failing [list [sta::sta_to_db_inst [get_cells -of_objects $endpoint]] [get_full_name $endpoint] [expr {-[get_property $path slack]}]]
  }
  foreach entry $failing {
    lassign $entry inst endpoint missing
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf NULL
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "NULL" || [$leaf getName] in $done} continue
    if {![string match {sg13g2_buf_*} [[$leaf getMaster] getName]]} continue
    lappend done [$leaf getName]
    set room_setup 1e9
    set room_hold  1e9
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set register [$iterm getInst]
      if {![string match {sg13g2_*df*} [[$register getMaster] getName]]} {
        set room_setup -1
        break
      }
      set name [$register getName]
      foreach pin [get_pins -quiet $name/Q] {
        set room_setup [expr {min($room_setup, [get_property $pin slack_max])}]
      }
      foreach pin [get_pins -quiet [list $name/D $name/SCD]] {
        set room_hold [expr {min($room_hold, [get_property $pin slack_min])}]
      }
    }
    set delay [expr {min($missing + $margin, $room_setup - $margin, $room_hold - $margin)}]
    set stages [expr {min($max_stages, int(floor($delay / $stage_delay)))}]
    if {$stages <= 0} continue
    set input [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$input getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkskew_${session}_$added -net_name clkskew_net_${session}_$added
      incr added
    }
    puts [format "eco: %s late by %.3f ns for %s (%.3f ns short)" [$leaf getName] [expr {$stages * $stage_delay}] $endpoint $missing]
  }
  puts "eco: $added skew buffers"
  return $added
}

# Gate pins named under a violation in a check_antennas report.
proc antenna_pins {report} {
  set pins {}
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

if {$step eq "clock"} {

  # ============================================================================
  # Clock fanout
  # ============================================================================

  set before [net_signatures]
  global_route -start_incremental
  split_clock_fanout 8
  level_leaves 0.11 0.22 0.05 10
  macro_diodes 1 $diode_reach
  global_connect
  detailed_placement
  reroute_changed $before
  write_db $::env(ECO_OUT)
  write_status 1
} elseif {$step eq "func"} {

  # ============================================================================
  # Functional repair
  # ============================================================================

  # Slew, capacitance, long wires, setup and hold of the functional mode. A
  # net whose incremental global route no longer reaches all its pins stops
  # the resizer (RSZ-0074, run eco-03); the round then ends with what it has
  # changed, which is legalized and routed as usual.
  timing_summary "[file rootname [file tail $::env(ECO_IN)]]"
  report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} > [file rootname $::env(ECO_OUT)]_setup.rpt
  set clean [expr {[worst_slack -max -corner slow] >= 0.05 && [worst_slack -min -corner fast] >= 0.0}]
  set before [net_signatures]
  global_route -start_incremental
  if {[catch {
    buffer_macro_outputs 150
    skew_failing_leaves 0.11 0.08 6
    repair_design -max_wire_length $max_wire_length -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  } message]} {
    puts "eco: repair stopped: $message"
  }
  macro_diodes 1 $diode_reach
  global_connect
  detailed_placement
  check_placement -verbose
  set changed [reroute_changed $before]
  write_db $::env(ECO_OUT)
  write_status [expr {$clean && $changed == 0}]
} elseif {$step eq "shift"} {

  # ============================================================================
  # Shift hold
  # ============================================================================

  # The scan paths are timed only here: the functional mode bounds each SCD
  # hop and leaves its hold to this mode, where scan_en selects SCD.
  timing_summary "[file rootname [file tail $::env(ECO_IN)]]"
  report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    > [file rootname $::env(ECO_OUT)]_hold.rpt
  set clean [expr {[worst_slack -min -corner fast] >= 0.0 && [worst_slack -min -corner slow] >= 0.0}]
  set before [net_signatures]
  global_route -start_incremental
  if {[catch {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  } message]} {
    puts "eco: repair stopped: $message"
  }
  macro_diodes 1 $diode_reach
  global_connect
  detailed_placement
  check_placement -verbose
  set changed [reroute_changed $before]
  write_db $::env(ECO_OUT)
  write_status [expr {$clean && $changed == 0}]
} elseif {$step eq "antenna"} {

  # ============================================================================
  # Antennas
  # ============================================================================

  # Repair buffers can join a clock net after the clock step, so the fanout
  # split is repeated before the last routing (run eco-06: a root branch
  # with 10 loads).
  set before [net_signatures]
  global_route -start_incremental
  if {[split_clock_fanout 8] > 0} {
    macro_diodes 1 $diode_reach
    global_connect
    detailed_placement
  }
  reroute_changed $before

  # Diodes first. A gate that two rounds of diodes leave over the ratio gets a
  # buffer beside it, so that only a short wire reaches its gate (run eco-01:
  # two nets kept ratios of 324 and 417 through three rounds of diodes; run
  # eco-02: after one buffer the same net broke the rule at another gate).
  set buffer_count 0
  for {set round 0} {$round < 5} {incr round} {
    if {[check_antennas -report_file $flow_dir/eco_antennas.rpt] == 0} break
    if {$round < 2} {
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    } else {
      set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
      global_route -start_incremental
      foreach name [antenna_pins $flow_dir/eco_antennas.rpt] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          error "eco: antenna pin $name not found"
        }
        set net  [$iterm getNet]
        set inst [$iterm getInst]
        set buffer [odb::dbInst_create $block $buffer_master antenna_buffer_$buffer_count]
        set short  [odb::dbNet_create $block antenna_buffer_net_$buffer_count]
        $iterm disconnect
        $iterm connect $short
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $short
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "eco: antenna buffer $buffer_count at $name"
        incr buffer_count
      }
      global_connect
      detailed_placement
      global_route -end_incremental
    }
    set_thread_count 8
    detailed_route {*}$route_args
    set_thread_count 4
  }
  check_antennas -report_file $flow_dir/eco_antennas.rpt
  write_db $::env(ECO_OUT)
  write_status 1
} elseif {$step eq "report"} {

  # ============================================================================
  # Report
  # ============================================================================

  timing_summary "[file rootname [file tail $::env(ECO_IN)]]"
  report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $flow_dir/eco_final_${mode}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    > $flow_dir/eco_final_${mode}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/eco_final_${mode}_electrical.rpt
} else {
  error "eco: unknown step $step"
}
