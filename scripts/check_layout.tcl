# ----------------------------------------------------------------------------
# check_layout.tcl  Utilization, keep-out, decap, spares and clock checks
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(FLOW_DIR)/final.odb
}
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  exit 1
}

source flow/setup.tcl
read_db $database

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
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

proc area_of {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

proc center_of {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

# A spare cell is used once a metal change has wired it into logic: an input
# other than the clock on a net that no tie cell drives, a driven output, or
# a diode on any net.
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_used {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_tie*} $master]} {
    return 0
  }
  set diode [string match {sg13g2_antenna*} $master]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $diode} {
      if {$net ne "NULL"} {
        return 1
      }
    } elseif {$net eq "NULL" || ![tie_net $net]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Targets
# ============================================================================

set utilization_target  53.0
set utilization_band    2.0
set keepout_size        300.0
set decap_share_min     8.0
set decap_window        150.0
set spare_reach         150.0
set spare_share_band    {1.5 2.5}
set spare_kinds         {flop and2 or2 nand2 nor2 inv mux2 diode}
set insertion_share     0.5
set sram_offset_limit   0.15
set offset_stages_max   6
set ocv                 0.05
set adc_window          {-10.10 0.95}
set video_window        {-3.86 4.53}

# ============================================================================
# Cell census
# ============================================================================

set core         [$block getCoreArea]
set core_area    [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area    0.0
set macro_area   0.0
set decap_area   0.0
set spare_area   0.0
set logic_points {}
set decap_points {}
set flop_points  {}
set groups       [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore]} continue
  if {[string match sg13g2_decap* $name]} {
    set decap_area [expr {$decap_area + $area}]
    lappend decap_points [center_of $inst]
    continue
  }
  if {[string match sg13g2_fill* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  lappend logic_points [center_of $inst]

  set inst_name [$inst getName]
  if {[regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_\d+$} $inst_name -> row column kind]} {
    set used [spare_used $inst]
    if {!$used} {
      set spare_area [expr {$spare_area + $area}]
    }
    dict lappend groups "$row $column" [list $kind [center_of $inst] [$inst isDoNotTouch] $used]
    if {$used && [string match {sg13g2_*df*} $name]} {
      lappend flop_points [list $inst_name {*}[center_of $inst]]
    }
  } elseif {[string match {sg13g2_*df*} $name]} {
    lappend flop_points [list $inst_name {*}[center_of $inst]]
  }
}

# ============================================================================
# Utilization
# ============================================================================

set free_area   [expr {$core_area - $keepout_size * $keepout_size}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
  [format "%.1f%% (target %.0f +- %.0f), cells %.0f um2, macros %.0f um2" \
    $utilization $utilization_target $utilization_band $cell_area $macro_area]

# ============================================================================
# Keep-out
# ============================================================================

set keepout_llx [expr {[$core xMax] - round($keepout_size * $dbu)}]
set keepout_lly [expr {[$core yMax] - round($keepout_size * $dbu)}]
set keepout_urx [$core xMax]
set keepout_ury [$core yMax]

proc inside_keepout {llx lly urx ury} {
  global keepout_llx keepout_lly keepout_urx keepout_ury
  expr {$urx > $keepout_llx && $llx < $keepout_urx && $ury > $keepout_lly && $lly < $keepout_ury}
}

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "row [$row getName]"
  }
}

# Signal wires are decoded shape by shape only where the net's box reaches
# the keep-out.
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # The wire's bounding box comes back as an optional that Tcl cannot read,
  # so every shape of every routed net is walked.
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  set hit 0
  while {!$hit && [$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set piece [odb::dbWirePathShape_shape_get $shape]
      if {[inside_keepout [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend intruders "wire of [$net getName]"
  }
}
result keepout_empty [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] objects inside, first [lrange $intruders 0 2]" : "no cell, row or wire on any layer"}]

# ============================================================================
# Decap
# ============================================================================

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set decap_share [expr {100.0 * $decap_area / $row_area}]
result decap_share [expr {$decap_share >= $decap_share_min}] \
  [format "%.2f%% of %.0f um2 of rows (at least %.0f%%)" $decap_share $row_area $decap_share_min]

# Every 150 um window, slid in 25 um steps, that holds logic must hold decap.
set bin      25.0
set span     [expr {int($decap_window / $bin)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set columns  [expr {int(ceil([$core dx] / ($bin * $dbu)))}]
set rows     [expr {int(ceil([$core dy] / ($bin * $dbu)))}]

proc bin_counts {points} {
  global bin core_llx core_lly
  set counts [dict create]
  foreach point $points {
    lassign [lrange $point end-1 end] x y
    dict incr counts [list [expr {int(($x - $core_llx) / $bin)}] [expr {int(($y - $core_lly) / $bin)}]]
  }
  return $counts
}
set logic_bins [bin_counts $logic_points]
set decap_bins [bin_counts $decap_points]

set empty_windows {}
set logic_windows 0
for {set column 0} {$column + $span <= $columns} {incr column} {
  for {set row 0} {$row + $span <= $rows} {incr row} {
    set logic 0
    set decap 0
    for {set i $column} {$i < $column + $span} {incr i} {
      for {set j $row} {$j < $row + $span} {incr j} {
        if {[dict exists $logic_bins [list $i $j]]} {
          incr logic [dict get $logic_bins [list $i $j]]
        }
        if {[dict exists $decap_bins [list $i $j]]} {
          incr decap [dict get $decap_bins [list $i $j]]
        }
      }
    }
    if {$logic == 0} continue
    incr logic_windows
    if {$decap == 0} {
      lappend empty_windows [format "(%.0f, %.0f)" [expr {$core_llx + $column * $bin}] [expr {$core_lly + $row * $bin}]]
    }
  }
}
result decap_coverage [expr {[llength $empty_windows] == 0}] \
  [format "%d of %d windows with logic have no decap%s" [llength $empty_windows] $logic_windows \
    [expr {[llength $empty_windows] ? ", first at [lrange $empty_windows 0 2] um" : ""}]]

# ============================================================================
# Spare cells
# ============================================================================

set incomplete {}
set exposed    {}
set spent      {}
set centers    {}
dict for {key members} $groups {
  set kinds {}
  set x 0.0
  set y 0.0
  set used_kinds {}
  foreach member $members {
    lassign $member kind point protected used
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
    if {$used} {
      lappend used_kinds $kind
      continue
    }
    lappend kinds $kind
    if {$kind ni {flop tielo} && !$protected} {
      lappend exposed "$key $kind"
    }
  }
  if {[llength $used_kinds]} {
    lappend spent "spare_[join $key _] ([join [lsort $used_kinds] {, }])"
  }

  # Every group is built with every kind. A group counts for reach only
  # while every kind is still free in it.
  set complete 1
  foreach kind $spare_kinds {
    if {$kind ni $kinds && $kind ni $used_kinds} {
      lappend incomplete "$key lacks $kind"
    }
    if {$kind ni $kinds} {
      set complete 0
    }
  }
  if {$complete} {
    lappend centers [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
}
if {[llength $spent]} {
  puts "note: spare cells in use in [llength $spent] groups: [join $spent {; }]"
}

set spare_share [expr {100.0 * $spare_area / $cell_area}]
lassign $spare_share_band share_low share_high
result spare_share [expr {[dict size $groups] > 0 && $spare_share >= $share_low && $spare_share <= $share_high}] \
  [format "%d groups, %.0f um2 free, %.2f%% of cell area (band %.1f to %.1f%%)" \
    [dict size $groups] $spare_area $spare_share $share_low $share_high]
result spare_groups [expr {[dict size $groups] > 0 && [llength $incomplete] == 0 && [llength $exposed] == 0}] \
  [expr {[llength $incomplete] + [llength $exposed] ? "[lrange [concat $incomplete $exposed] 0 3]" : "every group built with every kind, [llength $centers] of [dict size $groups] with every kind free, combinational spares dont_touch"}]

set far {}
set farthest 0.0
foreach flop $flop_points {
  lassign $flop name x y
  set nearest 1e9
  foreach center $centers {
    set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $spare_reach} {
    lappend far $name
  }
}
result spare_reach [expr {[llength $flop_points] > 0 && [llength $far] == 0}] \
  [format "%d flops, farthest %.0f um from a complete group (at most %.0f)%s" [llength $flop_points] $farthest $spare_reach \
    [expr {[llength $far] ? ", [llength $far] beyond, first [lindex $far 0]" : ""}]]

# ============================================================================
# Clock arrivals
# ============================================================================

# Late arrivals stand for the slow corner and early ones for the fast corner.
# With a SPEF beside the database both corners read that one extraction.
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# CHECK_SPEF names the extraction to use, and then it must exist.
set spef [file rootname $database].spef
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    result parasitics 0 "$spef is missing"
    puts "check_layout: $failures checks failed"
    exit 1
  }
}
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "note: clock figures on the extracted parasitics of [file tail $spef]"
} else {
  estimate_parasitics -placement
  puts "note: clock figures on placement estimates, since [file tail $spef] is missing"
}

proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# A register's latency is its clock pin's arrival less the time of the edge
# that clocks it, so the falling-edge vid_clk divider counts from 4.34 ns.
set late_latency  [dict create]
set early_latency [dict create]
set clock_iterm   [dict create]
set domain        [dict create]
foreach clock {clk adc_clk ring_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2}]
    foreach pin [get_pins -quiet -of_objects [all_registers -${edge}_clock $clock -edge_triggered] -filter "is_clock==1"] {
      set register [instance_of [get_full_name $pin]]
      dict set late_latency  $register [expr {[get_property $pin arrival_max_rise] - $edge_time}]
      dict set early_latency $register [expr {[get_property $pin arrival_min_rise] - $edge_time}]
      dict set clock_iterm   $register [sta::sta_to_db_pin $pin]
      if {$edge eq "rise"} {
        dict lappend domain $clock $register
      }
    }
  }
}

# ============================================================================
# Useful-skew chains
# ============================================================================

# The ECO stage delays chosen leaves on purpose with chains of clkskew_*
# buffers. A chain's offset is the late arrival at the pin that it drives
# less the one at its first input, and a register's offset is the sum over
# the chains on its clock path.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc latest_load {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set latest [expr {max($latest, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
  }
  return $latest
}

set net_offsets [dict create]
proc net_offset {net} {
  global net_offsets
  set name [$net getName]
  if {[dict exists $net_offsets $name]} {
    return [dict get $net_offsets $name]
  }
  set offset 0.0
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set input [clock_input $driver]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set offset [net_offset [$input getNet]]
      if {[string match clkskew_* [$driver getName]]} {
        set arrival [get_property [get_pins [$input getName]] arrival_max_rise]
        set offset [expr {$offset + [latest_load $net] - $arrival}]
      }
    }
  }
  dict set net_offsets $name $offset
  return $offset
}

# Chains are read from their last buffer, the one that drives no other
# clkskew buffer.
set chain_count    0
set chain_buffers  0
set longest_chain  0
set largest_offset 0.0
foreach inst [$block getInsts] {
  if {![string match clkskew_* [$inst getName]]} continue
  incr chain_buffers
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set last 1
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [string match clkskew_* [[$iterm getInst] getName]]} {
      set last 0
    }
  }
  if {!$last} continue
  set stages 0
  set first $inst
  set stage $inst
  while {$stage ne "NULL" && [string match clkskew_* [$stage getName]]} {
    incr stages
    set first $stage
    set stage [net_driver [[$stage findITerm A] getNet]]
  }
  set offset [expr {[latest_load $output] - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
  incr chain_count
  set longest_chain  [expr {max($longest_chain, $stages)}]
  set largest_offset [expr {max($largest_offset, $offset)}]
}
result useful_skew [expr {$longest_chain <= $offset_stages_max}] \
  [format "%d chains of %d buffers, longest %d stages (at most %d), largest offset %.3f ns" \
    $chain_count $chain_buffers $longest_chain $offset_stages_max $largest_offset]

# ============================================================================
# Spread and insertion
# ============================================================================

# The spread is recorded with and without the useful-skew offsets. It is not
# a limit, because only the skew between registers that share a path counts.
# The falling-edge divider is left out here and judged against vid_clk below.
foreach clock {clk adc_clk ring_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    result skew_spread_$clock 0 "no clock $clock in sdc/func.sdc"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set latencies {}
  set levelled  {}
  if {[dict exists $domain $clock]} {
    foreach register [dict get $domain $clock] {
      set latency [dict get $late_latency $register]
      set net [[dict get $clock_iterm $register] getNet]
      set offset [expr {$net ne "NULL" ? [net_offset $net] : 0.0}]
      lappend latencies $latency
      lappend levelled [expr {$latency - $offset}]
    }
  }
  if {[llength $latencies] == 0} {
    result skew_spread_$clock 0 "no registers on $clock"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest   [tcl::mathfunc::max {*}$latencies]
  set tree_earliest [tcl::mathfunc::min {*}$levelled]
  set tree_latest   [tcl::mathfunc::max {*}$levelled]
  set tree_mean     [expr {[tcl::mathop::+ {*}$levelled] / [llength $levelled]}]
  result skew_spread_$clock 1 \
    [format "%.3f ns over %d registers, %.3f ns without useful-skew offsets (recorded)" \
      [expr {$latest - $earliest}] [llength $latencies] [expr {$tree_latest - $tree_earliest}]]

  # The tree alone is held to the limit, since the offsets are bounded by
  # the slack of the paths that they move.
  result insertion_$clock [expr {$tree_latest <= $insertion_share * $period}] \
    [format "mean %.3f ns, %.3f to %.3f ns without offsets (at most %.2f), latest %.3f ns with them" \
      $tree_mean $tree_earliest $tree_latest [expr {$insertion_share * $period}] $latest]
}

# ============================================================================
# Local skew
# ============================================================================

# Local skew is the capture register's latency less the launch register's,
# on the worst path into every endpoint of the three clock groups. Skew is
# adverse when it is negative for setup and positive for hold, and it then
# exceeds the path's room wherever the path misses its check.
foreach {check delay corner latencies} {setup max slow late_latency hold min fast early_latency} {
  set latency [set $latencies]
  set count   0
  set worst   {}
  set over    {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group {clk adc_clk ring_clk} \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set launch  [instance_of [get_full_name [get_property $path startpoint]]]
    set capture [instance_of [get_full_name [get_property $path endpoint]]]
    if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
    incr count
    set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
    set adverse [expr {$check eq "setup" ? -$skew : $skew}]
    set slack [get_property $path slack]
    if {$worst eq "" || $adverse > [lindex $worst 0]} {
      set worst [list $adverse $launch $capture $slack]
    }
    if {$adverse > 0 && $slack < 0} {
      lappend over [format "%s to %s %+.3f ns, slack %.3f ns" $launch $capture $skew $slack]
    }
  }
  if {$count == 0} {
    result skew_local_$check 0 "no register paths timed at the $corner corner"
    continue
  }
  lassign $worst adverse launch capture slack
  result skew_local_$check [expr {[llength $over] == 0}] \
    [format "%d paths at the %s corner, most adverse %.3f ns from %s to %s (slack %.3f ns), %d beyond their room%s" \
      $count $corner $adverse $launch $capture $slack [llength $over] \
      [expr {[llength $over] ? ", first [lindex $over 0]" : ""}]]
}

# ============================================================================
# Port registers
# ============================================================================

# ADC bus: the capture offset of each bus register is its adc_clk latency
# less the data delay from its pad to D. Setup bounds it from below at the
# slow corner, hold from above at the fast corner, and the window narrows by
# the OCV of both delays.
lassign $adc_window adc_low adc_high
set offsets {}
set outside {}
foreach {delay corner latencies} {max slow late_latency min fast early_latency} {
  set latency [set $latencies]
  foreach path [find_timing_paths -from [get_ports {adc_data[*]}] -path_delay $delay -corner $corner \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match */D $endpoint]} continue
    set register [instance_of $endpoint]
    if {![dict exists $latency $register]} continue
    set points [get_property $path points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock_latency [dict get $latency $register]
    set offset [expr {$clock_latency - $data}]
    set allowance [expr {$ocv * ($clock_latency + $data)}]
    lappend offsets $offset
    if {($delay eq "max" && $offset - $allowance < $adc_low) || ($delay eq "min" && $offset + $allowance > $adc_high)} {
      lappend outside [format "%s %+.3f ns (%s)" $register $offset $corner]
    }
  }
}
if {[llength $offsets] == 0} {
  result port_adc 0 "no register captures adc_data"
} else {
  result port_adc [expr {[llength $outside] == 0}] \
    [format "%d captures, offsets %+.3f to %+.3f ns (window %+.2f to %+.2f less 5%% OCV)%s" [expr {[llength $offsets] / 2}] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $adc_low $adc_high \
      [expr {[llength $outside] ? ", [llength $outside] outside: [lrange $outside 0 2]" : ""}]]
}

# Video bus: each output register's latency against the vid_clk divider's,
# at both corners, with the OCV of both branches. Positive is data later
# than the forwarded clock.
lassign $video_window video_low video_high
set dividers [get_fanin -to [get_ports vid_clk] -startpoints_only -only_cells -flat]
set video_registers {}
foreach path [find_timing_paths -to [get_ports {vid_data[*] vid_valid}] -path_delay max -corner slow \
                -group_path_count 100 -endpoint_path_count 1] {
  lappend video_registers [instance_of [get_full_name [get_property $path startpoint]]]
}
set video_registers [lsort -unique $video_registers]
if {[llength $dividers] != 1 || ![dict exists $late_latency [get_full_name $dividers]]} {
  result port_video 0 "vid_clk is not driven by exactly one clk register"
} elseif {[llength $video_registers] == 0} {
  result port_video 0 "no register drives vid_data or vid_valid"
} else {
  set divider [get_full_name $dividers]
  set skews {}
  set outside {}
  foreach register $video_registers {
    foreach {latencies corner} {late_latency slow early_latency fast} {
      set latency [set $latencies]
      if {![dict exists $latency $register]} {
        lappend outside "$register unclocked"
        continue
      }
      set skew [expr {[dict get $latency $register] - [dict get $latency $divider]}]
      set allowance [expr {$ocv * ([dict get $latency $register] + [dict get $latency $divider])}]
      lappend skews $skew
      if {$skew - $allowance < $video_low || $skew + $allowance > $video_high} {
        lappend outside [format "%s %+.3f ns (%s)" $register $skew $corner]
      }
    }
  }
  result port_video [expr {[llength $outside] == 0 && [llength $skews] > 0}] \
    [format "%d registers against %s, %+.3f to %+.3f ns (window %+.2f to %+.2f less 5%% OCV)%s" [llength $video_registers] $divider \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $video_low $video_high \
      [expr {[llength $outside] ? ", [llength $outside] outside: [lrange $outside 0 2]" : ""}]]
}

# Each SRAM is clocked with the registers that capture its read data. They
# are found from its data outputs through at most three gates.
proc read_registers {macro} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match {sg13g2_*df*} [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict keys $found]
}

set offsets {}
set worst_offset 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getName]
  set arrivals {}
  foreach reader [read_registers $inst] {
    lappend arrivals [get_property [get_pins $reader/CLK] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    lappend offsets "$macro has no read registers"
    continue
  }
  set offset [expr {[get_property [get_pins $macro/A_CLK] arrival_max_rise] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  if {abs($offset) > $sram_offset_limit} {
    lappend offsets [format "%s %+.3f ns" $macro $offset]
  }
}
result sram_clock [expr {[llength $offsets] == 0}] \
  [format "worst macro clock against its read registers %+.3f ns (at most %.2f)%s" $worst_offset $sram_offset_limit \
    [expr {[llength $offsets] ? ", [llength $offsets] off: [lrange $offsets 0 2]" : ""}]]

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_layout: $failures checks failed"
  exit 1
}
puts "check_layout: all checks passed"
