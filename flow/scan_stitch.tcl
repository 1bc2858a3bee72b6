# ----------------------------------------------------------------------------
# scan_stitch.tcl  Four scan chains ordered by placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report_dir build/flow
foreach name {FLOW_DIR RESULTS_DIR} {
  if {[info exists ::env($name)]} {
    set report_dir $::env($name)
    break
  }
}

# ============================================================================
# Helpers
# ============================================================================

# Clock domain of a flop: the clock pad reached through buffers, inverters
# and clock gates, with _fall added after an odd number of inversions.
proc scan_clock_domain {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no clock"
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set domain [string range [$inst getName] [string length u_pad_] end]
      return [expr {$inverted ? "${domain}_fall" : $domain}]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master [$inst getName]"
    }
  }
  return "clock loop"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders units {x y flops} in horizontal strips of alternate direction. An
# even strip count brings the segment back to the west side, where the scan
# pads and the scan-out muxes sit.
proc scan_serpentine {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]

  # About two flops across a strip keeps the hops short both ways.
  set pitch  [expr {2.0 * sqrt(double($width) * $height / [llength $units])}]
  set strips [expr {max(2, 2 * int(round($height / $pitch / 2.0)))}]
  set strip_height [expr {double($height + 1) / $strips}]

  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set low  [expr {[lindex $ys 0] + $strip * $strip_height}]
    set high [expr {$low + $strip_height}]
    set row {}
    foreach unit $units {
      set y [lindex $unit 1]
      if {$y >= $low && ($y < $high || $strip == $strips - 1)} {
        lappend row $unit
      }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer -index 0 $direction $row]
  }
  return $ordered
}

proc scan_q_net {flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# ============================================================================
# Scan flops and their domains
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set domain_of {}
set unknown {}
foreach flop $flops {
  set domain [scan_clock_domain [[$flop findITerm CLK] getNet]]
  dict set domain_of $flop $domain
  if {[string match "* *" $domain]} {
    lappend unknown "[$flop getName]: $domain"
  }
}
if {[llength $unknown] > 0} {
  error "scan_stitch: flops with no clock pad behind them:\n[join [lrange $unknown 0 19] \n]"
}

# ============================================================================
# Synchronizer pairs
# ============================================================================

# A first stage is stitched straight into its own second stage, so that its
# output feeds one flop only and no chain can end on it.
set partner {}
set second_stages {}
foreach flop $flops {
  if {![string match *stage1_q* [$flop getName]]} continue
  set loads {}
  foreach pin [[scan_q_net $flop] getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $next]} continue
  if {[dict get $domain_of $next] ne [dict get $domain_of $flop]} continue
  dict set partner $flop $next
  dict set second_stages $next 1
}

# ============================================================================
# Units by domain
# ============================================================================

set units_of {}
set count_of {}
foreach flop $flops {
  if {[dict exists $second_stages $flop]} continue
  set members [list $flop]
  if {[dict exists $partner $flop]} {
    lappend members [dict get $partner $flop]
  }
  set domain [dict get $domain_of $flop]
  dict lappend units_of $domain [list {*}[scan_center $flop] $members]
  dict incr count_of $domain [llength $members]
}

# The largest domain (clk) fills the chains around the small ones.
set domains [lsort -integer -decreasing -stride 2 -index 1 $count_of]
set main_domain [lindex $domains 0]
set total [llength $flops]

# ============================================================================
# Chain assignment
# ============================================================================

set chain_count 4
set segments {}
set loads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set segments $chain {}
  dict set loads $chain 0
}

# Every chain starts on adc_clk flops. The scan inputs come from the ADC bus
# pads, and in shift the tester drives them against the in-phase clocks with
# no minimum delay, so the head must have a short clock tree for the hold
# delay on its scan branch to fit (run signoff-01: -3.53 ns against clk heads
# behind 4 ns of tree). A falling-edge head shared its pad with an ADC bus
# flop whose shift hold delay then also delayed the head's scan input past
# the functional bound (run eco-06: -0.56 ns). The adc_clk domain is cut by
# height into one segment a chain.
set head_domain adc_clk
set head_chains {0 1 2 3}
if {![dict exists $units_of $head_domain]} {
  error "scan_stitch: no $head_domain flops to head chains $head_chains"
}
set head_units [lsort -integer -index 1 [dict get $units_of $head_domain]]
set head_target [expr {int(ceil(double([dict get $count_of $head_domain]) / [llength $head_chains]))}]
set head_segment {}
set position 0
foreach chain $head_chains {
  set group {}
  set size 0
  while {$position < [llength $head_units] && ($size < $head_target || $chain == [lindex $head_chains end])} {
    set unit [lindex $head_units $position]
    lappend group $unit
    incr size [llength [lindex $unit 2]]
    incr position
  }
  dict set head_segment $chain $group
  dict incr loads $chain $size
}

# Falling-edge domains go first so that they head their chains.
set small {}
foreach {domain count} $domains {
  if {$domain eq $main_domain || $domain eq $head_domain} continue
  if {[string match *_fall $domain]} {
    set small [linsert $small 0 $domain $count]
  } else {
    lappend small $domain $count
  }
}
foreach {domain count} $small {
  set lightest [lindex [lsort -integer -stride 2 -index 1 $loads] 0]
  dict lappend segments $lightest $domain
  dict incr loads $lightest $count
}

# The main domain is cut into bands by height, one band a chain, sized so
# that every chain ends up with the same number of flops.
set main_units [lsort -integer -index 1 [dict get $units_of $main_domain]]

# A chain without a falling-edge head starts with the main-domain unit
# nearest its scan-in pad. The pad's input delay (7.0 ns against adc_clk)
# leaves about 1.4 ns of the one-period bound for the first hop, which a
# head deep in a band cannot meet. The falling-edge head of its chain is
# placed beside the pads by the global placement stage.
set head_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set falling 0
  foreach domain [dict get $segments $chain] {
    if {[string match *_fall $domain]} {
      set falling 1
    }
  }
  if {$falling || [dict exists $head_segment $chain]} continue
  lassign [scan_center [[$block findITerm u_pad_adc_data_$chain/p2c] getInst]] px py
  set best -1
  set best_distance 0
  set index 0
  foreach unit $main_units {
    set distance [expr {abs([lindex $unit 0] - $px) + abs([lindex $unit 1] - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set unit [lindex $main_units $best]
  set main_units [lreplace $main_units $best $best]
  dict set head_of $chain $unit
  dict incr loads $chain [llength [lindex $unit 2]]
}

set target [expr {int(ceil(double($total) / $chain_count))}]
set band_of {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set room [expr {$target - [dict get $loads $chain]}]
  set band {}
  while {$position < [llength $main_units] && ($room > 0 || $chain == $chain_count - 1)} {
    set unit [lindex $main_units $position]
    lappend band $unit
    incr room -[llength [lindex $unit 2]]
    incr position
  }
  dict set band_of $chain $band
}

# ============================================================================
# Stitching
# ============================================================================

set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]

set rows {}
set order {}
set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [[$block findITerm u_pad_adc_data_$chain/p2c] getNet]
  set mux_pin [$block findITerm u_scan_out_mux_$chain/A1]

  # Segment order: the adc_clk head, falling-edge segments, the main domain,
  # then the rest.
  set chain_domains {}
  if {[dict exists $head_segment $chain]} {
    lappend chain_domains $head_domain
  }
  foreach domain [dict get $segments $chain] {
    if {[string match *_fall $domain]} {
      lappend chain_domains $domain
    }
  }
  lappend chain_domains $main_domain
  foreach domain [dict get $segments $chain] {
    if {![string match *_fall $domain]} {
      lappend chain_domains $domain
    }
  }

  set source_net $scan_in
  set source_xy  [scan_center [[$block findITerm u_pad_adc_data_$chain/p2c] getInst]]
  set previous   NULL
  set length     0
  set latches    0
  set same_pulse 0
  set wire       0
  set crossed    {}
  foreach domain $chain_domains {
    if {$domain eq $main_domain} {
      set units [scan_serpentine [dict get $band_of $chain]]
      if {[dict exists $head_of $chain]} {
        set units [linsert $units 0 [dict get $head_of $chain]]
      }
    } elseif {$domain eq $head_domain} {
      # The segment starts at whichever end lies nearer the scan-in pad.
      set units [scan_serpentine [dict get $head_segment $chain]]
      lassign $source_xy px py
      set first [lindex $units 0]
      set last  [lindex $units end]
      if {abs([lindex $last 0] - $px) + abs([lindex $last 1] - $py) < abs([lindex $first 0] - $px) + abs([lindex $first 1] - $py)} {
        set units [lreverse $units]
      }
    } else {
      set units [scan_serpentine [dict get $units_of $domain]]
    }
    if {[llength $units] == 0} continue

    # Lockup latch on the launching clock, transparent while it is low, so
    # the next domain captures half a cycle late and skew between the trees
    # cannot cause a hold race. A hop into or out of a falling-edge segment
    # already has half a period and needs none. A latch there would open on
    # the capture edge and race it. A rising flop followed by a falling one
    # passes its bit on in the same pulse, so the chain shifts one cycle less
    # than its flop count.
    if {$previous ne "NULL"} {
      set previous_domain [dict get $domain_of $previous]
      lappend crossed "$previous_domain>$domain"
      if {![string match *_fall $previous_domain] && [string match *_fall $domain]} {
        incr same_pulse
      }
      if {![string match *_fall $previous_domain] && ![string match *_fall $domain]} {
        set first [lindex $units 0 2 0]
        set name  scan_lockup_${chain}_$latches
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
        set high  [odb::dbNet_create $block ${name}_high]
        set latch_q [odb::dbNet_create $block ${name}_q]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $source_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_q
        lassign [scan_center $previous] x0 y0
        lassign [scan_center $first] x1 y1
        foreach cell [list $latch $tie] {
          $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
          $cell setPlacementStatus PLACED
        }
        set source_net $latch_q
        lappend order [list $chain latch $name]
        incr latches
      }
    }

    foreach unit $units {
      foreach flop [lindex $unit 2] {
        set pin [$flop findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $source_net
        set xy [scan_center $flop]
        set wire [expr {$wire + abs([lindex $xy 0] - [lindex $source_xy 0]) + abs([lindex $xy 1] - [lindex $source_xy 1])}]
        set source_xy  $xy
        set source_net [scan_q_net $flop]
        set previous   $flop
        lappend order [list $chain flop [$flop getName] $domain]
        incr length
      }
    }
  }

  if {[string match *stage1_q* [$previous getName]]} {
    error "scan_stitch: chain $chain ends on synchronizer stage [$previous getName]"
  }

  # The scan-out mux input was tied low in RTL.
  set tie_net [$mux_pin getNet]
  $mux_pin disconnect
  $mux_pin connect $source_net
  if {$tie_net ne "NULL"} {
    set loads_left 0
    set drivers {}
    foreach pin [$tie_net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr loads_left
      }
    }
    if {$loads_left == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set xy [scan_center [$mux_pin getInst]]
  set wire [expr {$wire + abs([lindex $xy 0] - [lindex $source_xy 0]) + abs([lindex $xy 1] - [lindex $source_xy 1])}]

  incr latch_total $latches
  lappend rows [list $chain $length [expr {$length - $same_pulse}] $latches [expr {$wire / double($dbu)}] adc_data\[$chain\] vid_data\[$chain\] \
    [expr {[llength $crossed] ? [join $crossed ,] : "-"}]]
}

# ============================================================================
# Reports
# ============================================================================

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %8s %8s %8s %10s  %-12s %-12s %s" chain flops cycles latches wire_um scan_in scan_out crossings]
foreach row $rows {
  puts $report [format "%-6d %8d %8d %8d %10.0f  %-12s %-12s %s" {*}$row]
}
puts $report ""
foreach {domain count} $domains {
  puts $report [format "%-16s %8d flops" $domain $count]
}
puts $report [format "%-16s %8d" "lockup latches" $latch_total]
puts $report [format "%-16s %8d" "sync pairs" [dict size $partner]]
close $report

# One line per chain element in shift order, scan_in first.
set listing [open $report_dir/scan_chains.lst w]
foreach element $order {
  puts $listing [join $element " "]
}
close $listing

puts [exec cat $report_dir/scan_chains.rpt]
