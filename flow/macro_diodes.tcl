# ----------------------------------------------------------------------------
# macro_diodes.tcl  Diodes at SRAM inputs and the gates they drive
# ----------------------------------------------------------------------------

# An SRAM's abstract carries only part of its own input wiring, and none of
# the wire behind its outputs, so check_antennas passes nets that break the
# rule in the GDS (233 against 200 on Metal4 at an A_BIST_ADDR pin, with up
# to 41% of the limit from the macro's own metal). Every SRAM input, and
# every cell input that an SRAM output drives, gets an sg13g2_antennanp on
# its net within reach. Only missing diodes are added, so each stage that
# buffers or moves cells calls this again before it routes. Before the clock
# tree is built the SRAMs' clock pins are left out, since the tree builder
# leaves a diode on the root net. The caller legalizes and connects supplies.
# Returns the number added.
proc macro_diodes {{clock_pins 1} {reach_um 25.0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round($reach_um * $dbu)}]
  set width  [$master getWidth]
  set height [$master getHeight]
  set gap    [expr {round(2.5 * $dbu)}]
  set site   [expr {round(0.48 * $dbu)}]

  # Diodes already on each net
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend diodes [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                            [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Pins that need one, with the place to put it
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {!$clock_pins && [string match *_CLK [[$iterm getMTerm] getName]]} continue
      if {$direction eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin yMin] <= [$box yMin] + $gap} {
          set edge [list [$inst getName] south]
          set place_y [expr {[$box yMin] - $gap - $height}]
          set step [expr {-$height}]
        } elseif {[$pin yMax] >= [$box yMax] - $gap} {
          set edge [list [$inst getName] north]
          set place_y [expr {[$box yMax] + $gap}]
          set step $height
        } else {
          error "macro_diodes: [$inst getName]/[[$iterm getMTerm] getName] is on neither long edge"
        }
        lappend targets [list $net $x $y $edge [expr {$x - $width / 2}] $place_y $step]
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set load [$sink getInst]
          set load_master [$load getMaster]
          if {![$load_master isCore] || [$load_master getName] eq "sg13g2_antennanp"} continue
          if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
          set pin [$sink getBBox]
          set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
          lassign [$load getLocation] load_x load_y
          lappend targets [list $net $x $y {} [expr {$load_x + [$load_master getWidth]}] $load_y 0]
        }
      }
    }
  }

  # Diodes at an SRAM edge are stacked away from it, one row after another,
  # so that the legalizer starts from a spread that has no overlaps.
  set taken [dict create]
  set added 0
  set index 0
  foreach target $targets {
    lassign $target net x y edge place_x place_y step
    set name [$net getName]
    set near 0
    if {[dict exists $diodes $name]} {
      foreach spot [dict get $diodes $name] {
        lassign $spot diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set near 1
          break
        }
      }
    }
    if {$near} continue

    set place_x [expr {($place_x / $site) * $site}]
    if {$edge ne ""} {
      for {set layer 0} {1} {incr layer} {
        set key [list {*}$edge $layer]
        set free 1
        if {[dict exists $taken $key]} {
          foreach span [dict get $taken $key] {
            if {$place_x < [lindex $span 1] && [lindex $span 0] < $place_x + $width} {
              set free 0
              break
            }
          }
        }
        if {$free} break
      }
      dict lappend taken $key [list $place_x [expr {$place_x + $width}]]
      set place_y [expr {$place_y + $layer * $step}]
    }

    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    incr added
    [$diode findITerm A] connect $net
    $diode setLocation $place_x $place_y
    $diode setPlacementStatus PLACED
    dict lappend diodes $name [list [expr {$place_x + $width / 2}] [expr {$place_y + $height / 2}]]
  }
  puts "macro_diodes: $added diodes added within [format %.0f $reach_um] um of SRAM pins and their loads"
  return $added
}
