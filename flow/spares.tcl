# ----------------------------------------------------------------------------
# spares.tcl  Tied-off spare cell groups on a grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Group contents
# ============================================================================

set spare_cells {
  flop   sg13g2_sdfrbpq_1
  and2   sg13g2_and2_1
  and2   sg13g2_and2_1
  or2    sg13g2_or2_1
  or2    sg13g2_or2_1
  nand2  sg13g2_nand2_1
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  nor2   sg13g2_nor2_1
  inv    sg13g2_inv_1
  inv    sg13g2_inv_1
  mux2   sg13g2_mux2_1
  diode  sg13g2_antennanp
  diode  sg13g2_antennanp
}
set spare_share    0.02
set spare_reach    150.0
# Groups displaced around the macros left one flop 151 um from its nearest
# group on an 11 x 8 grid (run cts-03), so columns are closer than rows.
set spare_pitch_x  185.0
set spare_pitch_y  200.0
set tie_fanout     8
set keepout_size   300.0

proc spare_area {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

set group_area 0.0
set inputs_per_group 0
foreach {kind cell} $spare_cells {
  set master [$db findMaster $cell]
  set group_area [expr {$group_area + [spare_area $master]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && $kind ne "diode" && [$mterm getName] ne "CLK"} {
      incr inputs_per_group
    }
  }
}
set tie_master [$db findMaster sg13g2_tielo]
set ties_per_group [expr {($inputs_per_group + $tie_fanout - 1) / $tie_fanout}]
set group_area [expr {$group_area + $ties_per_group * [spare_area $tie_master]}]

# ============================================================================
# Grid
# ============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
    set cell_area [expr {$cell_area + [spare_area $master]}]
  }
}

set core        [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# The grid is the finer of the one that gives the area share and the one
# whose cell half-diagonal stays within reach of every flop.
set columns [expr {int(ceil($core_width / $spare_pitch_x))}]
set rows    [expr {int(ceil($core_height / $spare_pitch_y))}]
set wanted  [expr {$spare_share * $cell_area / $group_area}]
while {$columns * $rows < $wanted} {
  if {$core_width / $columns >= $core_height / $rows} {
    incr columns
  } else {
    incr rows
  }
}
set column_pitch [expr {$core_width / $columns}]
set row_pitch    [expr {$core_height / $rows}]
if {hypot($column_pitch, $row_pitch) / 2 > $spare_reach} {
  error "spares: grid pitch $column_pitch x $row_pitch um leaves flops beyond $spare_reach um"
}

# ============================================================================
# Obstacles
# ============================================================================

# Macros, the keep-out and the macro channels, widened by a margin. The row
# slivers along a macro fill up with clock buffers, and a group there would
# leave no gap for decap.
set margin [expr {round(15.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc spare_blocked {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return 1
    }
  }
  return 0
}

# Nearest free point, searched on rings of growing radius
proc spare_free_point {x y} {
  global core dbu
  set step [expr {round(10.0 * $dbu)}]
  for {set radius 0} {$radius < 60} {incr radius} {
    set best {}
    for {set i -$radius} {$i <= $radius} {incr i} {
      foreach {dx dy} [list $i -$radius $i $radius -$radius $i $radius $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {$px < [$core xMin] + $step || $px > [$core xMax] - 4 * $step} continue
        if {$py < [$core yMin] + $step || $py > [$core yMax] - $step} continue
        if {[spare_blocked $px $py] || [spare_blocked [expr {$px + 3 * $step}] $py]} continue
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "spares: no free point near [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

# ============================================================================
# Clock and ties
# ============================================================================

# Spare flops sit on the free-running core clock, so that a flop taken by an
# ECO needs no new clock wiring. They are left free of dont_touch, because the
# tree builder stops on a dont_touch sink.
set clock_net [[$block findITerm u_pad_clk/p2c] getNet]

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# ============================================================================
# Groups
# ============================================================================

set groups 0
set spare_area_total 0.0
set row_height [expr {round(3.78 * $dbu)}]

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch * $dbu)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $row_pitch * $dbu)}]
    lassign [spare_free_point $x $y] x y
    set prefix spare_${row}_${column}

    set inputs {}
    set members {}
    set counts {}
    foreach {kind cell} $spare_cells {
      dict incr counts $kind
      set index [expr {[dict get $counts $kind] - 1}]
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_${index}]
      lappend members $inst
      if {$kind eq "diode"} continue
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        # The flop's clock pin has the CLOCK use in the LEF, not SIGNAL.
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
    }

    for {set tie 0} {$tie * $tie_fanout < [llength $inputs]} {incr tie} {
      set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tielo_${tie}]
      set tie_net  [odb::dbNet_create $block ${prefix}_tie_${tie}]
      [$tie_inst findITerm L_LO] connect $tie_net
      foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
        $iterm connect $tie_net
      }
      lappend members $tie_inst
    }

    # Cells go side by side on two rows around the grid point, and the
    # detailed placer legalizes them with the logic around.
    set cursor $x
    set lane 0
    foreach inst $members {
      $inst setLocation $cursor [expr {$y + $lane * $row_height}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
      if {$lane == 0 && $cursor - $x > 20 * $dbu} {
        set lane 1
        set cursor $x
      }
      set spare_area_total [expr {$spare_area_total + [spare_area [$inst getMaster]]}]
    }
    incr groups
  }
}

detailed_placement

# ============================================================================
# Protection
# ============================================================================

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  $inst setPlacementStatus FIRM
  if {![string match *_flop_* $name]} {
    set_dont_touch [get_cells $name]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

puts [format "spares: %d groups on a %d x %d grid (%.1f x %.1f um), %.0f um2, %.2f%% of cell area" \
  $groups $columns $rows $column_pitch $row_pitch $spare_area_total \
  [expr {100.0 * $spare_area_total / $cell_area}]]
