# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed database against floorplan and scan targets
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(FLOW_DIR)/place.odb
}
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  exit 1
}
read_db $database

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS %-14s %s" $name $detail]
  } else {
    puts [format "FAIL %-14s %s" $name $detail]
    incr failures
  }
}

proc overlaps {box llx lly urx ury} {
  expr {[$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury}
}

# ============================================================================
# Targets
# ============================================================================

set utilization_target 53.0
set utilization_band   2.0
# Cell area after routing over cell area at global placement (runs place-03
# and cts-02: 728,300 um2 globally placed, 854,800 um2 after the tree).
set growth_to_routed   1.18
set keepout_size       300.0
set signal_layers      Metal2-Metal5

set pad_sides {
  W {adc_clk adc_data_* vdd_w vss_w}
  S {vid_clk vid_valid vid_data_* vdd_s vss_s iovdd_s? iovss_s?}
  E {clk rst_n trig ring_clk ring_sel ring_di ring_do scan_en test_mode vdd_e vss_e iovdd_e iovss_e}
  N {vdd_n? vss_n? iovdd_n iovss_n}
}
set pad_count 60

set orientations {
  *u_bank_a?.u_macro R0
  *u_bank_b?.u_macro MX
  *u_taps?.u_macro   MX
  *u_vec?.u_macro    R0
}
set macro_count 12

# ============================================================================
# Utilization
# ============================================================================

set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area  [expr {$core_area - $keepout_size * $keepout_size}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match {sg13g2_fill*} [$master getName]] \
              && ![string match {sg13g2_decap*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]

# The target holds on the routed database. Before the clock tree the cell
# area is projected forward by the growth that the tree, its repair and the
# spare groups gave in the latest full run; from the tree on, it is taken as
# it stands.
set has_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set has_tree 1
    break
  }
}
set growth [expr {$has_tree ? 1.0 : $growth_to_routed}]
set projected [expr {100.0 * ($cell_area * $growth + $macro_area) / $free_area}]
result utilization [expr {abs($projected - $utilization_target) <= $utilization_band}] \
  [format "%.1f%% projected with growth %.2f, %.1f%% as placed (target %.0f +- %.0f)" \
    $projected $growth $utilization $utilization_target $utilization_band]

# ============================================================================
# Keep-out
# ============================================================================

set keepout_llx [expr {[$core xMax] - round($keepout_size * $dbu)}]
set keepout_lly [expr {[$core yMax] - round($keepout_size * $dbu)}]
set keepout_urx [$core xMax]
set keepout_ury [$core yMax]

proc covers {box} {
  global keepout_llx keepout_lly keepout_urx keepout_ury
  expr {[$box xMin] <= $keepout_llx && [$box yMin] <= $keepout_lly && [$box xMax] >= $keepout_urx && [$box yMax] >= $keepout_ury}
}

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set hard 1
  }
}
result keepout_place $hard "hard placement blockage over the 300 x 300 um northeast corner"

set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set found 0
  foreach obstruction [$block getObstructions] {
    if {[$obstruction getBBox] ne "NULL" && [[$obstruction getBBox] getTechLayer] eq $layer && [covers [$obstruction getBBox]]} {
      set found 1
    }
  }
  if {!$found} {
    lappend missing [$layer getName]
  }
}
result keepout_route [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "no routing blockage on $missing" : "routing blockage on every routing layer"}]

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_llx $keepout_lly $keepout_urx $keepout_ury]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_llx $keepout_lly $keepout_urx $keepout_ury]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $box $keepout_llx $keepout_lly $keepout_urx $keepout_ury]} {
        lappend intruders "[$net getName] supply wire"
        break
      }
    }
  }
}
result keepout_empty [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] objects inside, first [lrange $intruders 0 2]" : "no cells, rows or supply wires inside"}]

# ============================================================================
# Pads
# ============================================================================

set die [$block getDieArea]
set wrong {}
set pads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![string match u_pad_* [$inst getName]]} continue
  incr pads
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create \
    W [expr {$center_x - [$die xMin]}] E [expr {[$die xMax] - $center_x}] \
    S [expr {$center_y - [$die yMin]}] N [expr {[$die yMax] - $center_y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  set port [string range [$inst getName] 6 end]
  set expected ""
  dict for {edge patterns} $pad_sides {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend wrong "[$inst getName] on $side, wanted $expected"
  } elseif {$side eq "E" && [$box yMax] > $keepout_lly} {
    lappend wrong "[$inst getName] beside the keep-out"
  }
}
result pad_sides [expr {[llength $wrong] == 0 && $pads == $pad_count}] \
  [expr {[llength $wrong] ? "[lrange $wrong 0 3]" : "$pads pads on their edges"}]

# ============================================================================
# Macros
# ============================================================================

set grid [[ord::get_db_tech] getManufacturingGrid]
set wrong {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set expected ""
  foreach {pattern orientation} $orientations {
    if {[string match $pattern $name]} {
      set expected $orientation
    }
  }
  lassign [$inst getOrigin] x y
  if {[$inst getOrient] ne $expected} {
    lappend wrong "$name is [$inst getOrient], wanted $expected"
  } elseif {![$inst isFixed]} {
    lappend wrong "$name is not fixed"
  } elseif {$x % $grid || $y % $grid} {
    lappend wrong "$name is off the manufacturing grid"
  }
}
result macros [expr {[llength $wrong] == 0 && $macros == $macro_count}] \
  [expr {[llength $wrong] ? "[lrange $wrong 0 3]" : "$macros macros, orientations as planned"}]

# ============================================================================
# Scan
# ============================================================================

set scan_flops  0
set plain_flops {}
set stitched    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
result scan_flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops"
result scan_inputs [expr {$scan_flops > 0 && $stitched == $scan_flops}] "$stitched of $scan_flops scan inputs stitched"

# Each chain is traced back from its scan-out mux to its scan-in pad, through
# flops (SCD), lockup latches (D) and repair buffers.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

set chain_lengths {}
set chain_faults  {}
for {set chain 0} {$chain < 4} {incr chain} {
  set mux [$block findInst u_scan_out_mux_$chain]
  set length 0
  set fault  ""
  if {$mux eq "NULL"} {
    set fault "no u_scan_out_mux_$chain"
  } else {
    set net [[$mux findITerm A1] getNet]
    for {set step 0} {$step <= $scan_flops + 1000} {incr step} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        set fault "chain $chain undriven after $length flops"
        break
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getName] eq "u_pad_adc_data_$chain"} {
        break
      } elseif {[string match sg13g2_sdf* $master]} {
        incr length
        set net [[$inst findITerm SCD] getNet]
      } elseif {[string match sg13g2_dllrq* $master]} {
        set net [[$inst findITerm D] getNet]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set fault "chain $chain reaches [$inst getName] ($master) after $length flops"
        break
      }
    }
  }
  lappend chain_lengths $length
  if {$fault ne ""} {
    lappend chain_faults $fault
  }
}
set total    [tcl::mathop::+ {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest  [tcl::mathfunc::max {*}$chain_lengths]
set balanced [expr {$shortest > 0 && $longest - $shortest <= 0.02 * $longest}]
result scan_chains [expr {[llength $chain_faults] == 0 && $total == $scan_flops && $balanced}] \
  "lengths $chain_lengths, $total of $scan_flops flops [join $chain_faults {, }]"

# ============================================================================
# Routing layers
# ============================================================================

set settings {}
foreach script [glob flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)} $line -> layers]} {
      lappend settings "[file tail $script] $layers"
    }
  }
  close $file
}
set wrong [lsearch -all -inline -not -glob $settings "* $signal_layers"]
result route_layers [expr {[llength $settings] > 0 && [llength $wrong] == 0}] \
  [expr {[llength $settings] == 0 ? "no set_routing_layers in flow/" : [llength $wrong] ? "$wrong" : "signals on $signal_layers"}]

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
