# ----------------------------------------------------------------------------
# handoff_views.tcl  Pad list, keep-out and physical netlist
# ----------------------------------------------------------------------------

set database $::env(HANDOFF_DB)
set out_dir  $::env(HANDOFF_OUT)

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Pads and bond pads
# ============================================================================

set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  } elseif {[string match bondpad_* [[$inst getMaster] getName]]} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] == 0 || [llength $pads] != [llength $bond_pads]} {
  error "handoff: [llength $pads] pad cells against [llength $bond_pads] bond pads"
}

# Each pad takes the nearest bond pad, and no bond pad may serve two pads.
set rows {}
set taken {}
foreach pad $pads {
  lassign [center [$pad getBBox]] pad_x pad_y
  set best NULL
  set best_distance 0
  foreach bond $bond_pads {
    lassign [center [$bond getBBox]] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $bond
      set best_distance $distance
    }
  }
  if {[dict exists $taken $best]} {
    error "handoff: [$best getName] is nearest to both [dict get $taken $best] and [$pad getName]"
  }
  dict set taken $best [$pad getName]

  # The bond pad's net carries the port, or the supply for a supply pad.
  set net [[$best findITerm pad] getNet]
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[llength $ports] != 1} {
    error "handoff: [$best getName] is on net [$net getName] with ports {$ports}"
  }

  set to_west  [expr {$pad_x - [$die xMin]}]
  set to_east  [expr {[$die xMax] - $pad_x}]
  set to_south [expr {$pad_y - [$die yMin]}]
  set to_north [expr {[$die yMax] - $pad_y}]
  set side [lindex [lsort -integer -index 1 [list [list west $to_west] [list south $to_south] \
                                                  [list east $to_east] [list north $to_north]]] 0 0]
  set along [expr {$side in {west east} ? $pad_y : $pad_x}]

  set master [[$pad getMaster] getName]
  set drive ""
  regexp {([0-9]+)mA$} $master -> drive

  lassign [center [$best getBBox]] bond_x bond_y
  lappend rows [list [lindex $ports 0] [$pad getName] $side $along [um $bond_x] [um $bond_y] $master $drive]
}

# West and east run from the bottom, south and north from the left.
set csv [open $out_dir/pads.csv w]
puts $csv "name,instance,side,order,bond_x_um,bond_y_um,pad_cell,drive_ma"
foreach side {west south east north} {
  set order 0
  foreach row [lsort -integer -index 3 [lsearch -all -inline -index 2 $rows $side]] {
    incr order
    lassign $row name instance - - x y master drive
    puts $csv [join [list $name $instance $side $order $x $y $master $drive] ,]
  }
}
close $csv
puts "handoff: [llength $rows] pads written to $out_dir/pads.csv"

# ============================================================================
# Keep-out
# ============================================================================

# The keep-out is the largest hard placement blockage, and every routing
# obstruction on exactly that box belongs to it.
set keepout NULL
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {$keepout eq "NULL" || [$box getDX] * double([$box getDY]) > [$keepout getDX] * double([$keepout getDY])} {
    set keepout $box
  }
}
if {$keepout eq "NULL"} {
  error "handoff: no hard placement blockage in $database"
}
set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]

set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
    lappend layers [[$box getTechLayer] getName]
  }
}

set csv [open $out_dir/keepout.csv w]
puts $csv "kind,layer,llx_um,lly_um,urx_um,ury_um"
puts $csv [join [list placement - {*}[lmap value $keepout_box {um $value}]] ,]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] in $layers} {
    puts $csv [join [list routing [$layer getName] {*}[lmap value $keepout_box {um $value}]] ,]
  }
}
close $csv
puts "handoff: keep-out [lmap value $keepout_box {um $value}] um, obstructed on [join $layers {, }]"

# ============================================================================
# Supply wires by the keep-out
# ============================================================================

# Every supply wire within reach of the keep-out, as drawn, so that assembly
# can choose where to join the core ring or the straps that stop at the box.
set reach [expr {round(20.0 * $dbu)}]
lassign $keepout_box keepout_llx keepout_lly keepout_urx keepout_ury
set wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[$box xMax] < $keepout_llx - $reach || [$box xMin] > $keepout_urx + $reach} continue
      if {[$box yMax] < $keepout_lly - $reach || [$box yMin] > $keepout_ury + $reach} continue
      lappend wires [list [$net getName] [[$box getTechLayer] getRoutingLevel] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set csv [open $out_dir/keepout_supply.csv w]
puts $csv "net,layer,llx_um,lly_um,urx_um,ury_um"
foreach wire [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 4 $wires]]]] {
  lassign $wire net - layer llx lly urx ury
  puts $csv [join [list $net $layer [um $llx] [um $lly] [um $urx] [um $ury]] ,]
}
close $csv
puts "handoff: [llength $wires] supply wires within 20 um of the keep-out"

# ============================================================================
# Spare groups
# ============================================================================

# A spare cell is in use once an output drives a net, or an input leaves the
# group's tie nets. The spare flops hang on the clk tree from the start, so
# their clock pins do not count. A tie cell is in use once its net reaches a
# cell outside the group.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}

proc spare_in_use {inst group} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[string match sg13g2_tielo [[$inst getMaster] getName]]} {
      foreach load [$net getITerms] {
        if {![string match ${group}_* [[$load getInst] getName]]} {
          return 1
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      return 1
    } elseif {![string match ${group}_tie_* [$net getName]]} {
      return 1
    }
  }
  return 0
}

set used_groups 0
set csv [open $out_dir/spares.csv w]
puts $csv "group,x_um,y_um,cells,cells_in_use"
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set llx {}
  set lly {}
  set urx {}
  set ury {}
  set in_use 0
  foreach inst $members {
    set box [$inst getBBox]
    lappend llx [$box xMin]
    lappend lly [$box yMin]
    lappend urx [$box xMax]
    lappend ury [$box yMax]
    incr in_use [spare_in_use $inst $group]
  }
  set x [expr {([tcl::mathfunc::min {*}$llx] + [tcl::mathfunc::max {*}$urx]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$lly] + [tcl::mathfunc::max {*}$ury]) / 2}]
  puts $csv [join [list $group [um $x] [um $y] [llength $members] $in_use] ,]
  if {$in_use > 0} {
    incr used_groups
  }
}
close $csv
puts "handoff: [dict size $groups] spare groups, $used_groups in use"

# ============================================================================
# Netlist with supplies and physical cells
# ============================================================================

write_verilog -include_pwr_gnd $out_dir/amf_chip_phys.v

# ============================================================================
# Abstract LEF
# ============================================================================

# write_abstract_lef puts one box over the occupied area of every layer in
# use, across the keep-out and the bond pads. The box is cut open over the
# keep-out on every layer, over each bond pad on its own layer, and on the top
# metals over a window out to the core rings, where the supply wires become
# ports of their pins so that assembly can join them.
set raw_lef $out_dir/amf_chip_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set file [open $raw_lef]
set lef [read $file]
close $file
file delete $raw_lef

set obs_start [string first "\n  OBS\n" $lef]
set obs_end   [string first "\n  END\nEND amf_chip" $lef]
if {$obs_start < 0 || $obs_end < 0} {
  error "handoff: no OBS section in the output of write_abstract_lef"
}

# The seal ring is drawn in the GDS only, so each occupied layer is
# obstructed over the whole die rather than over the box that the tool found.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set occupied {}
foreach line [split [string range $lef $obs_start $obs_end] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set occupied $layer [list $die_box]
  } elseif {[string trim $line] ni {"" OBS END} && ![regexp {^\s*RECT\s} $line]} {
    error "handoff: unexpected line in the OBS section: $line"
  }
}

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  expr {$u1 < $x2 && $u2 > $x1 && $v1 < $y2 && $v2 > $y1}
}

proc subtract {boxes hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set result {}
  foreach box $boxes {
    if {![overlaps $box $hole]} {
      lappend result $box
      continue
    }
    lassign $box x1 y1 x2 y2
    set low  [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$hy1 > $y1} { lappend result [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend result [list $x1 $hy2 $x2 $y2] }
    if {$hx1 > $x1} { lappend result [list $x1 $low $hx1 $high] }
    if {$hx2 < $x2} { lappend result [list $hx2 $low $x2 $high] }
  }
  return $result
}

proc lef_rect {indent box} {
  return "[string repeat { } $indent]RECT  [join [lmap value $box {um $value}] { }] ;"
}

# Window on the top metals
set window_layers {TopMetal1 TopMetal2}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}

# A core ring segment runs along a whole side of the keep-out and starts
# within 30 um of it, which leaves out the stripes that end 39 um west. The
# window reaches as far out as the outer edge of the farthest ring.
set ring_limit [expr {round(30.0 * $dbu)}]
set reach 0
foreach net $supply_nets {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $window_layers} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set along_x [expr {$x1 <= $keepout_llx && $x2 >= $keepout_urx}]
      set along_y [expr {$y1 <= $keepout_lly && $y2 >= $keepout_ury}]
      if {$along_x && $y1 >= $keepout_ury && $y1 - $keepout_ury <= $ring_limit} {
        set reach [expr {max($reach, $y2 - $keepout_ury)}]
      } elseif {$along_x && $y2 <= $keepout_lly && $keepout_lly - $y2 <= $ring_limit} {
        set reach [expr {max($reach, $keepout_lly - $y1)}]
      } elseif {$along_y && $x1 >= $keepout_urx && $x1 - $keepout_urx <= $ring_limit} {
        set reach [expr {max($reach, $x2 - $keepout_urx)}]
      } elseif {$along_y && $x2 <= $keepout_llx && $keepout_llx - $x2 <= $ring_limit} {
        set reach [expr {max($reach, $keepout_llx - $x1)}]
      }
    }
  }
}
if {$reach == 0} {
  error "handoff: no core ring within 30 um of the keep-out on [join $window_layers { or }]"
}
set window [list [expr {$keepout_llx - $reach}] [expr {$keepout_lly - $reach}] \
                 [expr {$keepout_urx + $reach}] [expr {$keepout_ury + $reach}]]

# Signal routing stays below the top metals, so inside the window only cells
# can add shapes there. A cell with top metal shapes in the window (a pad
# cell, once the rings move outward) would be lost from the abstract.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} continue
  set master [$inst getMaster]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $window_layers} {
      error "handoff: [$inst getName] has [[$shape getTechLayer] getName] shapes in the supply window"
    }
  }
}

# Supply wire pieces in the window become ports. A piece shorter than 2 um
# either way, such as a stripe end that just enters the window, stays an
# obstruction.
set minimum [expr {round(2.0 * $dbu)}]
set ports {}
set window_obstructions {}
foreach net $supply_nets {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer ni $window_layers || ![overlaps $shape $window]} continue
      lassign $window wx1 wy1 wx2 wy2
      lassign $shape x1 y1 x2 y2
      set piece [list [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}] [expr {min($x2, $wx2)}] [expr {min($y2, $wy2)}]]
      lassign $piece x1 y1 x2 y2
      if {$x2 - $x1 >= $minimum && $y2 - $y1 >= $minimum} {
        dict lappend ports [$net getName] [list $layer $piece]
      } else {
        dict lappend window_obstructions $layer $piece
      }
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $ports $net]} {
    error "handoff: no $net wire in the supply window"
  }
}

# Pins by bond pad
set pin_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Obstructions by layer
set obstructions {}
dict for {layer boxes} $occupied {
  set hole [expr {$layer in $window_layers ? $window : $keepout_box}]
  set boxes [subtract $boxes $hole]
  if {[dict exists $pin_shapes $layer]} {
    foreach shape [dict get $pin_shapes $layer] {
      set boxes [subtract $boxes $shape]
    }
  }
  if {[dict exists $window_obstructions $layer]} {
    lappend boxes {*}[dict get $window_obstructions $layer]
  }
  dict set obstructions $layer $boxes
}

# Ports into the supply pins, new OBS section
foreach net [dict keys $ports] {
  set text ""
  foreach port [dict get $ports $net] {
    lassign $port layer piece
    append text "    PORT\n      LAYER $layer ;\n[lef_rect 8 $piece]\n    END\n"
  }
  set end "  END $net\n"
  set at [string first $end $lef]
  if {$at < 0 || $at > [string first "\n  OBS\n" $lef]} {
    error "handoff: no pin $net in the output of write_abstract_lef"
  }
  set lef [string replace $lef $at [expr {$at + [string length $end] - 1}] "$text$end"]
}

set obs_start [string first "\n  OBS\n" $lef]
set obs_end   [string first "\n  END\nEND amf_chip" $lef]
set text "\n  OBS\n"
dict for {layer boxes} $obstructions {
  append text "    LAYER $layer ;\n"
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    append text "[lef_rect 6 $box]\n"
  }
}
set lef [string replace $lef $obs_start $obs_end [string trimright $text \n]\n]

set file [open $out_dir/amf_chip.lef w]
puts -nonewline $file $lef
close $file
puts "handoff: abstract LEF with a supply window of [um $reach] um around the keep-out, [llength [dict get $ports VDD]] VDD and [llength [dict get $ports VSS]] VSS ports in it"
