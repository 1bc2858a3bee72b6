# ----------------------------------------------------------------------------
# pdn.tcl  Core power grid fed from the core supply pads
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $flow_dir/floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD -pin_pattern {^vdd$}       -power
add_global_connection -net VSS -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}   -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}   -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# Two 14 um rings with 5 um between them fill 37.5 um of the 40 um between
# the core edge and the pads. TopMetal2 wider than 5 um needs 5 um to its
# neighbour over a run of more than 50 um (TM2.bR).
set ring_width   14.0
set ring_spacing 5.0
set ring_offset  4.5
set stripe_width 10.0
set stripe_pitch 75.6

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch -offset 13.6 -extend_to_core_ring

# Vias down to Metal1 keep two cuts per layer. Their landing pads on Metal2
# to Metal5 then stay within 1.5 um, so a 10 um stripe takes no more signal
# tracks than a 2.2 um one, where a full stack would span the whole stripe.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supply pins run upright on Metal4 and the stock grid never reaches
# them. Metal5 stripes across each macro join them to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE \
  -halo {2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Pad straps
# ============================================================================

# Each core supply pad gets one strap from its own supply pin straight to
# its ring. VDD is the outer ring, on TopMetal1 at the west and east sides
# and on TopMetal2 at the south and north. A VDD strap leaves the pad's
# TopMetal2 pin. A VSS strap leaves the pad's TopMetal1 bus, which lies next
# to the core, and crosses the VDD ring on the layer that the ring does not
# use there. A strap stays within 28 um, below the 30 um above which the
# kit asks for slits, and 5 um from any other shape on its layer.
set strap_width_max [expr {round(28.0 * $dbu)}]
set strap_width_min [expr {round(8.0 * $dbu)}]
set strap_clearance [expr {round(5.0 * $dbu)}]
set strap_step      [expr {round(0.5 * $dbu)}]

proc transform_box {inst box} {
  set transform [$inst getTransform]
  lassign [$transform getOffset] dx dy
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$transform getOrient] {
      R0    { lappend corners $x $y }
      R90   { lappend corners [expr {-$y}] $x }
      R180  { lappend corners [expr {-$x}] [expr {-$y}] }
      R270  { lappend corners $y [expr {-$x}] }
      MX    { lappend corners $x [expr {-$y}] }
      MY    { lappend corners [expr {-$x}] $y }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $corners x1 y1 x2 y2
  list [expr {min($x1, $x2) + $dx}] [expr {min($y1, $y2) + $dy}] \
       [expr {max($x1, $x2) + $dx}] [expr {max($y1, $y2) + $dy}]
}

# Pin shapes of a pad on one layer, in die coordinates
proc pad_pin_boxes {inst pin_name layer_name} {
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [transform_box $inst $box]
      }
    }
  }
  return $boxes
}

proc pad_side {box} {
  global block
  set core [$block getCoreArea]
  lassign $box llx lly urx ury
  if {$urx <= [$core xMin]} { return W }
  if {$llx >= [$core xMax]} { return E }
  if {$ury <= [$core yMin]} { return S }
  return N
}

# Coordinates across (along the pad row) and along (towards the core) a strap
proc across_range {side box} {
  lassign $box llx lly urx ury
  expr {$side in {W E} ? [list $lly $ury] : [list $llx $urx]}
}

proc along_range {side box} {
  lassign $box llx lly urx ury
  expr {$side in {W E} ? [list $llx $urx] : [list $lly $ury]}
}

proc make_box {side across_lo across_hi along_lo along_hi} {
  expr {$side in {W E} ? [list $along_lo $across_lo $along_hi $across_hi] \
                       : [list $across_lo $along_lo $across_hi $along_hi]}
}

proc overlaps {a b} {
  lassign $a allx ally aurx aury
  lassign $b bllx blly burx bury
  expr {$aurx > $bllx && $allx < $burx && $aury > $blly && $ally < $bury}
}

# Wire boxes of a net on one layer, special wires only
proc net_boxes {net_name layer_name {shape_type ""}} {
  global block
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {$shape_type ne "" && [$box getWireShapeType] ne $shape_type} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The ring side of a net that faces a pad: the ring box parallel to the pad
# row, beside the pad and nearest to it
proc facing_ring {net_name side span} {
  set layer [expr {$side in {W E} ? "TopMetal1" : "TopMetal2"}]
  set best {}
  set best_distance {}
  foreach box [net_boxes $net_name $layer RING] {
    lassign $box llx lly urx ury
    if {($side in {W E}) != ($ury - $lly > $urx - $llx)} continue
    lassign [across_range $side $box] from to
    if {$from >= [lindex $span 1] || $to <= [lindex $span 0]} continue
    switch $side {
      W { set distance $llx }
      E { set distance [expr {-$urx}] }
      S { set distance $lly }
      N { set distance [expr {-$ury}] }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}

# Widest strap across [low, high] that keeps clear of the given intervals;
# the centred position wins among equals
proc place_strap {low high blocked} {
  global strap_width_max strap_width_min strap_clearance strap_step
  for {set width $strap_width_max} {$width >= $strap_width_min} {incr width -$strap_step} {
    set centre [expr {($low + $high) / 2}]
    set best {}
    for {set start $low} {$start + $width <= $high} {incr start $strap_step} {
      set end [expr {$start + $width}]
      set clear 1
      foreach interval $blocked {
        lassign $interval from to
        if {$end + $strap_clearance > $from && $start - $strap_clearance < $to} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq "" || abs($start + $width / 2 - $centre) < abs([lindex $best 0] + $width / 2 - $centre))} {
        set best [list $start $end]
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# A TopVia2 array filling the overlap of two boxes, by the kit's cut rules
proc add_via_array {wire box} {
  global block tech dbu
  set cut      [expr {round(0.9 * $dbu)}]
  set space    [expr {round(1.06 * $dbu)}]
  set enclose  [expr {round(0.55 * $dbu)}]
  set grid     [$tech getManufacturingGrid]
  lassign $box llx lly urx ury

  # One grid step is kept spare, so that the centre can be snapped to the grid
  set columns [expr {($urx - $llx - 2 * $enclose - 2 * $grid + $space) / ($cut + $space)}]
  set rows    [expr {($ury - $lly - 2 * $enclose - 2 * $grid + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name "pad_strap_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::new_dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer    [$tech findLayer TopVia2]
    $params setTopLayer    [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $enclose
    $params setYBottomEnclosure $enclose
    $params setXTopEnclosure $enclose
    $params setYTopEnclosure $enclose
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
  }
  set x [expr {($llx + $urx) / (2 * $grid) * $grid}]
  set y [expr {($lly + $ury) / (2 * $grid) * $grid}]
  odb::dbSBox_create $wire $via $x $y STRIPE
  return [expr {$columns * $rows}]
}

foreach {net_name other_net pad_master pin_name} {
  VDD VSS sg13g2_IOPadVdd vdd
  VSS VDD sg13g2_IOPadVss vss
} {
  set net  [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} continue
    set outline [$inst getBBox]
    set pad_box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    set side [pad_side $pad_box]

    # Strap layer and the pad shape it starts from
    if {$net_name eq "VDD"} {
      set layer TopMetal2
      set pin_layer TopMetal2
    } else {
      set layer [expr {$side in {W E} ? "TopMetal2" : "TopMetal1"}]
      set pin_layer TopMetal1
    }
    set ring [facing_ring $net_name $side [across_range $side $pad_box]]
    if {$ring eq ""} {
      error "no $net_name ring beside [$inst getName]"
    }
    set pin {}
    foreach box [pad_pin_boxes $inst $pin_name $pin_layer] {
      if {$pin eq "" || abs([lindex [along_range $side $box] 0] - [lindex [along_range $side $ring] 0]) \
                      < abs([lindex [along_range $side $pin] 0] - [lindex [along_range $side $ring] 0])} {
        set pin $box
      }
    }
    if {$pin eq ""} {
      error "no $pin_layer pin on [$inst getName]"
    }

    # Along: from the pin's far edge to the ring's core-side edge
    lassign [along_range $side $pin] pin_lo pin_hi
    lassign [along_range $side $ring] ring_lo ring_hi
    if {$side in {W S}} {
      set along_lo $pin_lo
      set along_hi $ring_hi
    } else {
      set along_lo $ring_lo
      set along_hi $pin_hi
    }

    # Across: within the pin, clear of every other shape in the strap's way
    lassign [across_range $side $pin] across_lo across_hi
    lassign [across_range $side $ring] ring_from ring_to
    set across_lo [expr {max($across_lo, $ring_from)}]
    set across_hi [expr {min($across_hi, $ring_to)}]
    set path [make_box $side [expr {$across_lo - 2 * $strap_clearance}] [expr {$across_hi + 2 * $strap_clearance}] \
                $along_lo $along_hi]
    set blocked {}
    foreach check_net [list $net_name $other_net] {
      foreach box [net_boxes $check_net $layer] {
        if {![overlaps $box $path]} continue
        lassign [across_range $side $box] from to
        if {$check_net eq $net_name && $from <= $across_lo && $to >= $across_hi} continue
        lappend blocked [list $from $to]
      }
    }
    set strap [place_strap $across_lo $across_hi $blocked]
    if {$strap eq ""} {
      error "no room for a strap at [$inst getName]"
    }
    lassign $strap strap_lo strap_hi
    set strap_box [make_box $side $strap_lo $strap_hi $along_lo $along_hi]
    odb::dbSBox_create $wire [$tech findLayer $layer] {*}$strap_box STRIPE

    # Vias where the strap meets its own pin or ring on the other top layer
    set other_layer [expr {$layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
    set targets {}
    if {$pin_layer ne $layer} {
      lappend targets $pin
    }
    if {$other_layer eq [expr {$side in {W E} ? "TopMetal1" : "TopMetal2"}]} {
      lappend targets $ring
    }
    set cuts 0
    foreach target $targets {
      if {![overlaps $target $strap_box]} continue
      lassign $target tllx tlly turx tury
      lassign $strap_box sllx slly surx sury
      incr cuts [add_via_array $wire [list [expr {max($tllx, $sllx)}] [expr {max($tlly, $slly)}] \
                                           [expr {min($turx, $surx)}] [expr {min($tury, $sury)}]]]
    }
    puts [format "%s strap at %-14s %s side, %s, %.1f um wide, %d cuts" $net_name [$inst getName] $side \
      $layer [expr {($strap_hi - $strap_lo) / double($dbu)}] $cuts]
  }
}

# ============================================================================
# Checks and database
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
