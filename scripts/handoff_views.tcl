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
# Netlist with supplies and physical cells
# ============================================================================

write_verilog -include_pwr_gnd $out_dir/amf_chip_phys.v
