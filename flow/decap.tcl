# ----------------------------------------------------------------------------
# decap.tcl  Decap cells spread over every tile of rows
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set decap_share  0.12
set tile_size    25.0
set decap_large  [$db findMaster sg13g2_decap_8]
set decap_small  [$db findMaster sg13g2_decap_4]

set core     [$block getCoreArea]
set tile_dbu [expr {round($tile_size * $dbu)}]

proc decap_tile {x y} {
  global core tile_dbu
  list [expr {($x - [$core xMin]) / $tile_dbu}] [expr {($y - [$core yMin]) / $tile_dbu}]
}

# ============================================================================
# Occupied intervals of each row
# ============================================================================

set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# ============================================================================
# Gaps and tile targets
# ============================================================================

# Each gap is {row x_start x_end y orientation}. The target of a tile is a
# share of the row area that lies in it.
set gaps {}
set targets [dict create]
set row_area 0.0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set y    [$box yMin]
  set step [[$row getSite] getWidth]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]

  set tile_row     [expr {($y - [$core yMin]) / $tile_dbu}]
  set first_column [expr {([$box xMin] - [$core xMin]) / $tile_dbu}]
  set last_column  [expr {([$box xMax] - 1 - [$core xMin]) / $tile_dbu}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set left  [expr {max([$box xMin], [$core xMin] + $column * $tile_dbu)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $tile_dbu)}]
    set share [expr {$decap_share * ($right - $left) * double([$box dy]) / ($dbu * $dbu)}]
    set tile  [list $column $tile_row]
    dict set targets $tile [expr {[dict exists $targets $tile] ? [dict get $targets $tile] + $share : $share}]
  }

  set intervals {}
  if {[dict exists $occupied $y]} {
    set intervals [lsort -integer -index 0 [dict get $occupied $y]]
  }
  set cursor [$box xMin]
  foreach interval [concat $intervals [list [list [$box xMax] [$box xMax]]]] {
    lassign $interval start end
    if {$end <= [$box xMin] || $start > [$box xMax]} continue
    set start [expr {min($start, [$box xMax])}]
    # A gap is split at tile edges, so that each piece counts for its own tile.
    set first [expr {[$box xMin] + (($cursor - [$box xMin] + $step - 1) / $step) * $step}]
    while {$start - $first >= [$decap_small getWidth]} {
      set edge [expr {[$core xMin] + (($first - [$core xMin]) / $tile_dbu + 1) * $tile_dbu}]
      set edge [expr {min($start, [$box xMin] + (($edge - [$box xMin]) / $step) * $step)}]
      if {$edge - $first >= [$decap_small getWidth]} {
        lappend gaps [list $first $edge $y [$row getOrient]]
      }
      set first [expr {max($edge, $first + $step)}]
    }
    set cursor [expr {max($cursor, $end)}]
  }
}

# ============================================================================
# Placement
# ============================================================================

# Rounds of one cell per gap spread the decap along the rows of a tile
# instead of packing the first rows that are visited.
set placed [dict create]
set count 0
set decap_area 0.0
for {set round 0} {$round < 20} {incr round} {
  set progress 0
  set next_gaps {}
  foreach gap $gaps {
    lassign $gap start end y orientation
    set tile [decap_tile $start $y]
    set done [expr {[dict exists $placed $tile] ? [dict get $placed $tile] : 0.0}]
    if {$done >= [dict get $targets $tile]} {
      continue
    }
    set master $decap_large
    if {$end - $start < [$decap_large getWidth]} {
      set master $decap_small
    }
    set inst [odb::dbInst_create $block $master decap_$count]
    $inst setOrient $orientation
    $inst setLocation $start $y
    $inst setPlacementStatus FIRM
    incr count
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    dict set placed $tile [expr {$done + $area}]
    set decap_area [expr {$decap_area + $area}]
    set progress 1
    set start [expr {$start + [$master getWidth]}]
    if {$end - $start >= [$decap_small getWidth]} {
      lappend next_gaps [list $start $end $y $orientation]
    }
  }
  set gaps $next_gaps
  if {!$progress} break
}

global_connect

puts [format "decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of rows" \
  $count $decap_area [expr {100.0 * $decap_area / $row_area}] $row_area]
