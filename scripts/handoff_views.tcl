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
