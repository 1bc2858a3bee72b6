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
set skew_limit          0.30
set sram_offset_limit   0.15
set insertion_share     0.5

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
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups "$row $column" [list $kind [center_of $inst] [$inst isDoNotTouch]]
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
set centers    {}
dict for {key members} $groups {
  set kinds {}
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign $member kind point protected
    lappend kinds $kind
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
    if {$kind ni {flop tielo} && !$protected} {
      lappend exposed "$key $kind"
    }
  }
  foreach kind $spare_kinds {
    if {$kind ni $kinds} {
      lappend incomplete "$key lacks $kind"
    }
  }
  lappend centers [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

set spare_share [expr {100.0 * $spare_area / $cell_area}]
lassign $spare_share_band share_low share_high
result spare_share [expr {[dict size $groups] > 0 && $spare_share >= $share_low && $spare_share <= $share_high}] \
  [format "%d groups, %.0f um2, %.2f%% of cell area (band %.1f to %.1f%%)" \
    [dict size $groups] $spare_area $spare_share $share_low $share_high]
result spare_groups [expr {[dict size $groups] > 0 && [llength $incomplete] == 0 && [llength $exposed] == 0}] \
  [expr {[llength $incomplete] + [llength $exposed] ? "[lrange [concat $incomplete $exposed] 0 3]" : "every group complete, combinational spares dont_touch"}]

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
  [format "%d flops, farthest %.0f um from a group (at most %.0f)%s" [llength $flop_points] $farthest $spare_reach \
    [expr {[llength $far] ? ", [llength $far] beyond, first [lindex $far 0]" : ""}]]

# ============================================================================
# Clock skew and insertion delay
# ============================================================================

# Arrivals are the slow corner's late ones at the registers' active edges,
# from the extracted parasitics beside the database when there are some.
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

foreach clock {clk adc_clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -rise_clock $clock -edge_triggered] -filter "is_clock==1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    result clock_$clock 0 "no registers on $clock"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew     [expr {$latest - $earliest}]
  result skew_$clock [expr {$skew <= $skew_limit}] \
    [format "%.3f ns over %d registers (at most %.2f)" $skew [llength $arrivals] $skew_limit]
  result insertion_$clock [expr {$latest <= $insertion_share * $period}] \
    [format "mean %.3f ns, %.3f to %.3f ns (at most %.2f)" $mean $earliest $latest [expr {$insertion_share * $period}]]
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
