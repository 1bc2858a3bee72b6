# ----------------------------------------------------------------------------
# pdn.tcl  Core power grid fed from the core supply pads
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $flow_dir/floorplan.odb

set block [ord::get_db_block]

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

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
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
# Pad feeds
# ============================================================================

# -connect_to_pads joins the core ring to the supply bus of every pad. Only
# the straps facing a core supply pad are kept, so that the core is fed at
# the ten VDD and VSS pads alone.
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set ring_reach [expr {round(17.0 * $dbu)}]
set ring_llx   [expr {[$core xMin] - $ring_reach}]
set ring_lly   [expr {[$core yMin] - $ring_reach}]
set ring_urx   [expr {[$core xMax] + $ring_reach}]
set ring_ury   [expr {[$core yMax] + $ring_reach}]

foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set feeds {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $pad_master} {
      lappend feeds [$inst getBBox]
    }
  }
  set removed 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set outside [expr {[$box xMin] < $ring_llx || [$box yMin] < $ring_lly || [$box xMax] > $ring_urx || [$box yMax] > $ring_ury}]
      if {!$outside} continue
      set facing 0
      foreach pad $feeds {
        if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax] && [$box yMax] > [$pad yMin] - 60 * $dbu && [$box yMin] < [$pad yMax] + 60 * $dbu} {
          set facing 1
        }
        if {[$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax] && [$box xMax] > [$pad xMin] - 60 * $dbu && [$box xMin] < [$pad xMax] + 60 * $dbu} {
          set facing 1
        }
      }
      if {!$facing} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "$net_name: removed $removed pad straps away from $pad_master"
}

# ============================================================================
# Checks and database
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
