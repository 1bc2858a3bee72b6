# ----------------------------------------------------------------------------
# check_duty_sync.tcl  Half-cycle paths of clk at the duty extremes, and the
#                      hop from the first to the second stage of every
#                      synchronizer, on a final database
# ----------------------------------------------------------------------------
#
# One mode at one corner a session, so that no view of another corner mixes
# into the clock latencies:
#
#   CHECK_DB      final database
#   CHECK_SPEF    its extraction, or 'placement' for placement estimates on a
#                 database before routing
#   CHECK_MODE    func or mbist (the constraint file sdc/MODE.sdc)
#   CHECK_CORNER  slow or fast
#
# halfcycle_fr  The worst path from a falling to a rising edge of clk, timed
#               as the mode's constraints time it, and again with the falling
#               edge at 55% of the period (the uncertainty of that transfer
#               set to the mode's 0.26 ns plus 5% of the period). It fails if
#               the constraints give such a path more time than the 55% clock
#               does, or if the path misses at 55%.
# halfcycle_rf  The same from a rising to a falling edge, at 45%. It passes
#               with a note where no path of that kind is timed.
# sync_hops     For every register whose name holds stage1_q, each register
#               whose D pin its output reaches. Each hop must be timed by a
#               clock check (not an exception) for setup and for hold, and
#               meet both at this corner.
#
# The last line is 'check_duty_sync: N checks failed'; exit code 1 on any
# failure.

foreach name {CHECK_DB CHECK_SPEF CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup           $name is not set"
    puts "check_duty_sync: 1 checks failed"
    exit 1
  }
}
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
foreach file [concat [list $database sdc/$mode.sdc] [expr {$spef eq "placement" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    puts "FAIL setup           $file is missing"
    puts "check_duty_sync: 1 checks failed"
    exit 1
  }
}
if {$corner ni {slow fast}} {
  puts "FAIL setup           corner $corner is not slow or fast"
  puts "check_duty_sync: 1 checks failed"
  exit 1
}

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS %-16s %s" $name $detail]
  } else {
    puts [format "FAIL %-16s %s" $name $detail]
    incr failures
  }
}

# ============================================================================
# Views of the one corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set srams        {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set views [dict create \
  slow {cells slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
  fast {cells fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]
set view [dict get $views $corner]

set_thread_count 4
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $view cells].lib
read_liberty -corner $corner $io_dir/lib/sg13g2_io_[dict get $view io].lib
foreach sram $srams {
  read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $view sram].lib
}
read_db $database

read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $spef
}
puts "note: mode $mode, corner $corner, [file tail $database] with [file tail $spef]"

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}
proc endpoints_of {path_end} {
  return "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
}

# ============================================================================
# Half-cycle paths at the duty extremes
# ============================================================================

set clk          [get_clocks clk]
set period       [get_property $clk period]
set base_setup   0.26
set duty_shift   [expr {0.05 * $period}]

# worst_half FROM_FLAG TO_FLAG: the worst setup or recovery check between the
# two edges of clk over every path group, as a path end, or an empty string.
# A path bounded by an exception is not a clock check and is left out.
proc worst_half {from_flag to_flag} {
  global clk
  set worst ""
  foreach path_end [find_timing_paths $from_flag $clk $to_flag $clk -path_delay max -group_path_count 1] {
    if {[$path_end is_check] && ![$path_end is_path_delay]
        && ($worst eq "" || [$path_end slack] < [$worst slack])} {
      set worst $path_end
    }
  }
  return $worst
}

foreach {name from_flag to_flag duty} {
  halfcycle_fr -fall_from -rise_to 55
  halfcycle_rf -rise_from -fall_to 45
} {
  set path_end [worst_half $from_flag $to_flag]
  if {$path_end eq ""} {
    if {$name eq "halfcycle_fr"} {
      result $name 0 "no path from a falling to a rising edge of clk is timed ($mode, $corner)"
    } else {
      result $name 1 "no path from a rising to a falling edge of clk is timed ($mode, $corner)"
    }
    continue
  }
  set as_constrained [ns [$path_end slack]]
  set where [endpoints_of $path_end]
  # The duty extreme: this transfer's setup uncertainty is the mode's own
  # plus the shift of the falling edge.
  set_clock_uncertainty -setup [expr {$base_setup + $duty_shift}] $from_flag $clk $to_flag $clk
  set path_end [worst_half $from_flag $to_flag]
  set at_extreme [ns [$path_end slack]]
  set optimism [expr {$as_constrained - $at_extreme}]
  set passed [expr {$optimism <= 0.0005 && $at_extreme >= 0}]
  result $name $passed [format "worst %s at %d%% duty %+.3f ns, as constrained %+.3f ns (%s%.3f ns optimistic), %s (%s, %s)" \
    [expr {$name eq "halfcycle_fr" ? "fall to rise" : "rise to fall"}] $duty $at_extreme $as_constrained \
    [expr {$optimism > 0.0005 ? "" : "not "}] [expr {max($optimism, 0.0)}] [endpoints_of $path_end] $mode $corner]
}

# ============================================================================
# Synchronizer hops
# ============================================================================

# hop_check FROM_CELL TO_PIN DELAY: the hop's check as 'slack kind', where
# kind is clock, exception or untimed
proc hop_check {from_cell to_pin delay} {
  set path_ends [find_timing_paths -from $from_cell -to $to_pin -path_delay $delay -unconstrained]
  if {[llength $path_ends] == 0} {
    return {0 untimed}
  }
  set path_end [lindex $path_ends 0]
  if {[$path_end is_unconstrained]} {
    return {0 untimed}
  }
  if {[$path_end is_path_delay] || ![$path_end is_check]} {
    return [list [ns [$path_end slack]] exception]
  }
  return [list [ns [$path_end slack]] clock]
}

set first_stages {}
foreach cell [get_cells -quiet *stage1_q*] {
  if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]]} {
    lappend first_stages $cell
  }
}
set hops 0
set bad {}
set worst_hold 1e9
set worst_hold_hop ""
set worst_setup 1e9
set unchecked {}
foreach stage1 $first_stages {
  set stage1_name [get_full_name $stage1]
  set targets {}
  set outputs [get_pins -of_objects $stage1 -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "D"} {
      lappend targets $pin
    }
  }
  if {[llength $targets] == 0} {
    lappend bad "$stage1_name reaches no D pin"
    continue
  }
  foreach target $targets {
    incr hops
    set hop "$stage1_name to [get_full_name $target]"
    lassign [hop_check $stage1 $target min] hold hold_kind
    lassign [hop_check $stage1 $target max] setup setup_kind
    if {$hold_kind ne "clock"} {
      lappend unchecked "$hop hold $hold_kind"
    } elseif {$hold < 0} {
      lappend bad [format "%s hold %+.3f ns" $hop $hold]
    }
    if {$setup_kind ne "clock"} {
      lappend unchecked "$hop setup $setup_kind"
    } elseif {$setup < 0} {
      lappend bad [format "%s setup %+.3f ns" $hop $setup]
    }
    if {$hold_kind eq "clock" && $hold < $worst_hold} {
      set worst_hold $hold
      set worst_hold_hop $hop
    }
    if {$setup_kind eq "clock"} {
      set worst_setup [expr {min($worst_setup, $setup)}]
    }
    puts [format "hop %-70s hold %s setup %s" $hop \
      [expr {$hold_kind eq "clock" ? [format "%+.3f" $hold] : $hold_kind}] \
      [expr {$setup_kind eq "clock" ? [format "%+.3f" $setup] : $setup_kind}]]
  }
}
if {[llength $first_stages] == 0} {
  result sync_hops 0 "no register named stage1_q ($mode, $corner)"
} else {
  result sync_hops [expr {[llength $bad] == 0 && [llength $unchecked] == 0}] \
    [format "%d hops from %d first stages, %d checks not made by a clock, worst hold %s%s, worst setup %s (%s, %s)%s%s" \
      $hops [llength $first_stages] [llength $unchecked] \
      [expr {$worst_hold < 1e9 ? [format "%+.3f ns" $worst_hold] : "none"}] \
      [expr {$worst_hold_hop ne "" ? " ($worst_hold_hop)" : ""}] \
      [expr {$worst_setup < 1e9 ? [format "%+.3f ns" $worst_setup] : "none"}] $mode $corner \
      [expr {[llength $unchecked] ? ", not by a clock: [lrange $unchecked 0 5]" : ""}] \
      [expr {[llength $bad] ? ", [llength $bad] failing: [lrange $bad 0 3]" : ""}]]
}

puts "check_duty_sync: $failures checks failed"
exit [expr {$failures > 0}]
