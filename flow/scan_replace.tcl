# ----------------------------------------------------------------------------
# scan_replace.tcl  Scan flop swap and clock gate test enables
# ----------------------------------------------------------------------------

# OpenROAD's scan_replace crashes on this kit once the power grid exists, so
# the swap is done here by odb, between the floorplan and the grid.

set block       [ord::get_db_block]
set scan_enable [[$block findITerm u_pad_scan_en/p2c] getNet]
set test_enable [[$block findITerm u_pad_test_mode/p2c] getNet]

# ============================================================================
# Flops
# ============================================================================

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]

  # odb cannot swap masters whose pins differ, so the flop is rebuilt under
  # its own name with the same connections.
  set name        [$inst getName]
  set status      [$inst getPlacementStatus]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set connections {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin_name net} $connections {
    [$scan_flop findITerm $pin_name] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# ============================================================================
# Clock gate test enables
# ============================================================================

# Gates that Yosys inferred have SCE tied low, and any gate whose wrapper
# lost its test_mode connection reads an undriven net. Both would stop the
# clock in shift.
set retied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin     [$inst findITerm SCE]
  set old_net [$pin getNet]
  if {$old_net eq $test_enable} continue
  $pin disconnect
  $pin connect $test_enable
  incr retied
  if {$old_net eq "NULL"} continue

  set loads 0
  set ties {}
  foreach other [$old_net getITerms] {
    if {[$other isOutputSignal]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
}

puts [format "scan_replace: %d flops swapped, %d clock gate test enables joined to %s" \
  $swapped $retied [$test_enable getName]]
