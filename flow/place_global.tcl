# ----------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement and scan stitch
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $flow_dir/pdn.odb
read_sdc sdc/func.sdc
source $platform_dir/setRC.tcl

# The test controls are left free here, so that repair buffers their trees
# and the shift paths are repaired too. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ============================================================================
# Cells the repair may not use
# ============================================================================

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# The nets between pads and bond pads belong to the board. The output pads
# carry a 5 pF load above their Liberty limit, which no buffer can repair.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst findITerm pad] ne "NULL"} {
    set net [[$inst findITerm pad] getNet]
    if {$net ne "NULL"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# ============================================================================
# Test control trees
# ============================================================================

# repair_design leaves the nets behind input pads alone, and scan_en alone
# reaches every scan flop. Each gets a root buffer here for repair to build on.
foreach port {scan_en test_mode} {
  set net [get_nets -of_objects [get_pins u_pad_$port/p2c]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -buffer_name ${port}_root -net_name ${port}_tree
}

# ============================================================================
# Tie cells
# ============================================================================

# Synthesis leaves one tie cell for all constant pins, which ties every SRAM
# mask bit on the die. Each load gets its own tie cell, except the reserved
# ring bit, whose tie cell stays for a later metal-only change.
set_dont_touch [get_cells u_core.u_reg_ring.u_reserved_tie]
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# ============================================================================
# Global placement
# ============================================================================

# Placement is driven by wire length. In timing-driven mode the placer's
# virtual repair stopped this netlist with an assertion in the rebuffer's
# required-time search (RequiredCmp::requiredsSave, sta::Delay index out of
# range) at its first timing iteration, with one corner or two and with any
# net share; timing is repaired at the next stage instead.
global_placement -density 0.62

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# The falling-edge vid_clk divider goes to the core's southwest corner,
# beside the vid_clk pad that it drives.
set core [$block getCoreArea]
foreach {flop domain} $domain_of {
  if {![string match *_fall $domain]} continue
  lassign [scan_center [$block findInst u_pad_vid_clk]] pad_x pad_y
  $flop setLocation [expr {max([$core xMin] + 20 * $dbu, $pad_x - 40 * $dbu)}] [expr {[$core yMin] + 8 * $dbu}]
  $flop setPlacementStatus PLACED
  puts "divider [$flop getName] placed by the vid_clk pad"
}

# ============================================================================
# Decap seeds
# ============================================================================

# A decap cell in every 25 um square of the core that holds rows, on the
# grid of the layout check's decap windows (core origin, 25 um steps), fixed
# before legalization. Any 150 um window that holds a logic cell then holds
# the square of that cell and its decap, wherever the rows end. Earlier
# seeds, one in the middle of each 50 um square and left movable, missed a
# window whose only rows are a 7 um stub at its west edge, where the rows
# stop one channel short of the keep-out below u_vec1: the square's seed sat
# on the window's edge and legalization could move it out (runs signoff-01,
# eco-06 and signoff-06 each left one window without decap).
set seed_master [[ord::get_db] findMaster sg13g2_decap_4]
set seed_width  [$seed_master getWidth]
set seed_pitch  [expr {round(25.0 * $dbu)}]
set seed_count  0
set core        [$block getCoreArea]
set rows_by_square [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  # A cell belongs to the square that holds its centre.
  set square_y [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $seed_pitch}]
  for {set square_x [expr {([$box xMin] - [$core xMin]) / $seed_pitch}]} \
      {[$core xMin] + $square_x * $seed_pitch < [$box xMax]} {incr square_x} {
    dict lappend rows_by_square [list $square_x $square_y] $row
  }
}
dict for {square rows} $rows_by_square {
  lassign $square square_x square_y
  set square_llx [expr {[$core xMin] + $square_x * $seed_pitch}]
  set center_x [expr {$square_llx + $seed_pitch / 2}]
  set center_y [expr {[$core yMin] + $square_y * $seed_pitch + $seed_pitch / 2}]
  set best ""
  set best_distance 0
  foreach row $rows {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    # Site positions whose cell lies wholly inside the square and the row
    set left  [expr {max([$box xMin], $square_llx)}]
    set left  [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
    set right [expr {min([$box xMax], $square_llx + $seed_pitch) - $seed_width}]
    set right [expr {[$box xMin] + (($right - [$box xMin]) / $site) * $site}]
    if {$right < $left} continue
    set x [expr {min(max($center_x, $left), $right)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($x - $center_x) + abs([$box yMin] - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row $x]
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  lassign $best row x
  set seed [odb::dbInst_create $block $seed_master decap_seed_$seed_count]
  $seed setOrient [$row getOrient]
  $seed setLocation $x [[$row getBBox] yMin]
  $seed setPlacementStatus FIRM
  incr seed_count
}
puts "decap seeds: $seed_count"

# Legal positions for the stitch's latches, the decap seeds and the few
# cells that global placement leaves on a blockage.
detailed_placement

# ============================================================================
# Macro legality
# ============================================================================

# Every macro must sit inside the core on the manufacturing grid, clear of
# the other macros, or the run stops here.
set core   [$block getCoreArea]
set grid   [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} continue
    set obox [$other getBBox]
    if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} {
  error "illegal macros: [join $faults {; }]"
}

write_db $flow_dir/global.odb
