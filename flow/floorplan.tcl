# ----------------------------------------------------------------------------
# floorplan.tcl  Die, pad ring, macro bands and keep-out
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_physical_views
read_verilog $::env(NETLIST)
link_design amf_chip
read_sdc sdc/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist clean-up
# ============================================================================

# ABC's buffers go now, so that the outline is sized on logic alone and
# repair_design buffers from the placed netlist.
remove_buffers

set logic_area 0.0
set logic_cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set logic_area [expr {$logic_area + $area}]
    incr logic_cells
  }
}

# ============================================================================
# Outline
# ============================================================================

# From the synthesized netlist without buffers to the clock tree, scan
# flops, tie cells, timing repair, hold buffers, the tree and the spare
# groups added 34% to the logic area (run cts-02: 638,700 um2 here, 854,800
# um2 after the tree), so the core is sized for 35% growth and utilization
# ends near 53% once routed. A level may give its own growth in
# OUTLINE_GROWTH: the four-lane derivative takes the 1.39 that release 1.1's
# routed layout measured (53.8% in its layout check) until its own placement
# gives one.
set growth        [expr {[info exists ::env(OUTLINE_GROWTH)] ? $::env(OUTLINE_GROWTH) : 1.35}]
set utilization   0.53
set keepout_size  300.0
set ring_depth    360.0
set site_width    0.48
set row_height    3.78

set core_target [expr {($logic_area * $growth + $macro_area) / $utilization + $keepout_size * $keepout_size}]

# Core height h with the die 1.25 times as wide as tall:
# (1.25 h + 0.25 * 2 * ring_depth) * h = core_target.
set offset      [expr {0.25 * 2 * $ring_depth}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * 1.25 * $core_target)) / 2.5}]

# The macro bands need 1,450 um of height and 1,787 um of width.
set core_height [expr {max($core_height, 1530.0)}]

set die_height [expr {ceil($core_height + 2 * $ring_depth)}]

# The outline is frozen at the figure reported at RTL freeze: 2,892 x 2,313
# um, the 53% outline from the routed cell area (859,071 um2 of cells and
# 925,099 um2 of macros). The estimate above only guards against a netlist
# that no longer fits it.
# A level whose outline is not frozen (OUTLINE_FROZEN=0, the four-lane
# derivative until its RTL freeze) takes the estimate itself.
set frozen_height 2313.0
set base_die_height $frozen_height
if {[info exists ::env(OUTLINE_FROZEN)] && !$::env(OUTLINE_FROZEN)} {
  set frozen_height $die_height
}
if {$die_height > $frozen_height + 10.0} {
  error "the netlist needs a die $die_height um tall, above the frozen outline"
}
set die_height $frozen_height
set die_width  [expr {ceil(1.25 * $die_height)}]

set core_llx [expr {ceil($ring_depth / $site_width) * $site_width}]
set core_lly [expr {ceil($ring_depth / $row_height) * $row_height}]
set core_urx [expr {$core_llx + floor(($die_width - 2 * $ring_depth) / $site_width) * $site_width}]
set core_ury [expr {$core_lly + floor(($die_height - 2 * $ring_depth) / $row_height) * $row_height}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# ============================================================================
# Routing tracks
# ============================================================================

# Tracks on the cells' own grid, since the platform's miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# Pad ring
# ============================================================================

set seal_ring  70.0
set bondpad    70.0
set pad_depth  180.0
set pad_width  80.0

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset [expr {$seal_ring + $bondpad}]

# West, bottom to top. adc_clk sits in the middle of its bus.
place_pads -row IO_WEST {
  u_pad_adc_data_0 u_pad_adc_data_1 u_pad_adc_data_2 u_pad_adc_data_3
  u_pad_adc_data_4 u_pad_adc_data_5 u_pad_adc_data_6
  u_pad_vss_w u_pad_adc_clk u_pad_vdd_w
  u_pad_adc_data_7 u_pad_adc_data_8 u_pad_adc_data_9 u_pad_adc_data_10
  u_pad_adc_data_11 u_pad_adc_data_12 u_pad_adc_data_13
}

# South, left to right. vid_clk sits at the west end, next to the scan-in
# pads, because its divider register heads scan chain 0 and must lie within
# reach of adc_data[0] (input delay 7.0 ns of the 8.68 ns bound). The video
# registers sit by their own pads, so only the clock tree's skew separates
# data from vid_clk, well inside the 4.3 ns hold and 5.2 ns setup margins.
place_pads -row IO_SOUTH {
  u_pad_vid_clk u_pad_iovss_s0 u_pad_iovdd_s0
  u_pad_vid_data_0 u_pad_vid_data_1 u_pad_vid_data_2 u_pad_vid_data_3
  u_pad_vid_data_4 u_pad_vid_data_5 u_pad_vid_data_6 u_pad_vid_data_7
  u_pad_vss_s u_pad_vdd_s u_pad_vid_valid
  u_pad_vid_data_8 u_pad_vid_data_9 u_pad_vid_data_10 u_pad_vid_data_11
  u_pad_vid_data_12 u_pad_vid_data_13 u_pad_vid_data_14 u_pad_vid_data_15
  u_pad_iovdd_s1 u_pad_iovss_s1
}

# North, left to right: supplies only.
place_pads -row IO_NORTH {
  u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n u_pad_iovss_n u_pad_vdd_n1 u_pad_vss_n1
}

# East, bottom to top, all below the keep-out at the top of the side.
set east_pads {
  u_pad_vss_e u_pad_clk u_pad_vdd_e u_pad_rst_n u_pad_trig
  u_pad_ring_clk u_pad_ring_sel u_pad_ring_di
  u_pad_iovdd_e u_pad_ring_do u_pad_iovss_e
  u_pad_scan_en u_pad_test_mode
}
set east_first [expr {$seal_ring + $bondpad + $pad_depth + 20.0}]
set east_last  [expr {$core_ury - $keepout_size - $pad_width}]
set east_pitch [expr {floor(($east_last - $east_first) / ([llength $east_pads] - 1))}]
set east_pitch [expr {min($east_pitch, 120.0)}]
set position $east_first
foreach pad $east_pads {
  place_pad -row IO_EAST -location $position $pad
  set position [expr {$position + $east_pitch}]
}

place_corners sg13g2_Corner

# Pad supplies join their nets before abutment, so the ring buses take the
# supply names instead of new ring nets.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Fillers go between every pair of pads. Some supply pads break the kit's
# rules where they abut another pad.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad}]]
remove_io_rows

# ============================================================================
# Macro bands
# ============================================================================

# Bands from the south core edge up: video logic, set B banks, the lane
# channel, set A banks, the tap bus channel, taps, solver, vec memories.
set channel        40.0
set bank_b_y       150.0
set lane_channel   400.0
set tap_channel    80.0
set solver_band    254.0

proc place_row {names x y orientation spacing} {
  global block dbu core_llx core_lly site_width row_height
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "macro $name not found"
    }
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set llx [expr {$core_llx + round($x / $site_width) * $site_width}]
    set lly [expr {$core_lly + round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $llx $lly] -orientation $orientation -exact
    set x [expr {$x + $width + $spacing}]
  }
}

proc find_macro {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Height beyond the planned stack is shared between the lane channel and the
# solver band, and the vec memories stay flush with the north core edge. On
# a die taller than release 1.1's, the solver band keeps that outline's share
# and the rest goes to the lane channel, which holds four lanes between the
# bank read registers in the derivative.
set stack_height [expr {$bank_b_y + 2 * 191.34 + $lane_channel + $tap_channel + 64.36 + $solver_band + 118.78}]
set spare_height [expr {max(0.0, $core_height - $stack_height)}]
set base_rows    [expr {floor(($base_die_height - 2 * $ring_depth) / $row_height)}]
set base_spare   [expr {max(0.0, $base_rows * $row_height - $stack_height)}]
if {$spare_height <= $base_spare + 1.0} {
  set lane_channel [expr {$lane_channel + $spare_height / 2}]
  set solver_band  [expr {$solver_band + $spare_height / 2}]
} else {
  set lane_channel [expr {$lane_channel + $spare_height - $base_spare / 2}]
  set solver_band  [expr {$solver_band + $base_spare / 2}]
}

set bank_width [expr {4 * 416.64 + 3 * $channel}]
set bank_x     [expr {($core_width - $bank_width) / 2}]
set bank_a_y   [expr {$bank_b_y + 191.34 + $lane_channel}]
set taps_y     [expr {$bank_a_y + 191.34 + $tap_channel}]
set vec_y      [expr {floor(($core_height - 118.78) / $row_height) * $row_height}]
set wide_width [expr {2 * 784.48 + $channel}]
set taps_x     [expr {($core_width - $wide_width) / 2}]
set vec_x      [expr {min($taps_x, $core_width - $keepout_size - $channel - $wide_width)}]

place_row [find_macro *u_bank_b?.u_macro] $bank_x $bank_b_y MX $channel
place_row [find_macro *u_bank_a?.u_macro] $bank_x $bank_a_y R0 $channel
place_row [find_macro *u_taps?.u_macro]   $taps_x $taps_y   MX $channel
place_row [find_macro *u_vec?.u_macro]    $vec_x  $vec_y    R0 $channel

# The tap and BIST bus channel between the set A banks and the taps is left
# to routing: neither row has pins on that side. Wire-length-driven placement
# had put solver cells there, on the far side of the taps from the rest of
# the solver, and the global router then took their nets round the tap row
# through the channels (run grt-01: up to 0.38 pF on 100 um nets, -4.9 ns).
# The blockage is soft, so that repair buffers may still land in it.
set bank_a_top 0
set taps_bottom 0
set channel_llx 0
set channel_urx 0
foreach name [find_macro *u_bank_a?.u_macro] {
  set box [[$block findInst $name] getBBox]
  set bank_a_top [expr {max($bank_a_top, [$box yMax])}]
  set channel_llx [expr {$channel_llx == 0 ? [$box xMin] : min($channel_llx, [$box xMin])}]
  set channel_urx [expr {max($channel_urx, [$box xMax])}]
}
foreach name [find_macro *u_taps?.u_macro] {
  set box [[$block findInst $name] getBBox]
  set taps_bottom [expr {$taps_bottom == 0 ? [$box yMin] : min($taps_bottom, [$box yMin])}]
}
set tap_blockage [odb::dbBlockage_create $block $channel_llx $bank_a_top $channel_urx $taps_bottom]
$tap_blockage setSoft

# ============================================================================
# Keep-out
# ============================================================================

# Reserved for the process monitor and fuse bank added at chip assembly: no
# cells, no signal or supply wires on any layer.
set keepout [list [expr {round(($core_urx - $keepout_size) * $dbu)}] [expr {round(($core_ury - $keepout_size) * $dbu)}] \
                  [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# ============================================================================
# Channels between macros
# ============================================================================

# Rows are removed from the 40 um channels between the macros of a row. The
# channels are the only vertical routing paths through a macro row, and rail
# pieces that short would miss every TopMetal1 strap.
cut_rows -halo_width_x [expr {$channel / 2 + 0.5}] -halo_width_y 2

# Rows beside the keep-out end one channel short of it, so that no filler or
# decap lands in it and no short rail piece is left between it and u_vec1.
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
set row_end [expr {$keepout_llx - round($channel * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_lly || [$box xMax] <= $row_end} continue
  set site  [$row getSite]
  set sites [expr {($row_end - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# ============================================================================
# Scan flops and clock gate test enables
# ============================================================================

# The swap must happen before the power grid exists. Chains are stitched
# after global placement.
source flow/scan_replace.tcl

# ============================================================================
# Report
# ============================================================================

set core_area [expr {$core_width * $core_height}]
set free_area [expr {$core_area - $keepout_size * $keepout_size}]
set report [open $flow_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-28s %12.1f x %.1f um" "core" $core_width $core_height]
puts $report [format "%-28s %12d" "logic cells (no buffers)" $logic_cells]
puts $report [format "%-28s %12.0f um2" "logic area" $logic_area]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.1f %%" "utilization now" [expr {100 * ($logic_area + $macro_area) / $free_area}]]
puts $report [format "%-28s %12.1f %%" "utilization with growth" [expr {100 * ($logic_area * $growth + $macro_area) / $free_area}]]
close $report
puts [exec cat $flow_dir/floorplan.rpt]

write_db $flow_dir/floorplan.odb
