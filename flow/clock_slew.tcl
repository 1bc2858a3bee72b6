# ----------------------------------------------------------------------------
# clock_slew.tcl  Clock slew at the register clock pins, on the routed
#                 database after the vid_clk delay stage
# ----------------------------------------------------------------------------

# The sign-off command holds the slew at every register clock pin to 150 ps
# at the typical corner. The tree stage builds and repairs the tree on
# estimated parasitics at the slow corner, and on the routed database of
# build rel-05 three solver registers had 160 to 164 ps (run signoff-10):
# their leaf buffer, an sg13g2_buf_8, drives four registers, one of them
# 270 um from the other three, over 0.21 pF of wire.
#
# This stage reads the sign-off command's typical parasitics of its input
# (flow/clock_slew.sh), finds the register clock pins over 90% of the limit
# and gives each one's driver the next size of sg13g2_buf. A driver that is
# not an sg13g2_buf, or is the largest, stops the stage with an error. The
# stage then legalizes, routes the nets whose pins changed or moved, and
# writes CLKSLEW_OUT; with no pin over the bar it writes its input unchanged.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir     $::env(FLOW_DIR)
set work         $flow_dir/clkslew
set_thread_count 4

set limit 0.150
set bar   [expr {0.9 * $limit}]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The typical corner, as the sign-off command times clock slew
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(CLKSLEW_IN)
set block [ord::get_db_block]
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLKSLEW_PARASITICS)

proc slew_report {title pins} {
  global report
  puts $report $title
  foreach pin $pins {
    puts $report [format "  %-50s %6.1f ps  arrival %.3f ns" [get_full_name $pin] \
      [expr {[get_property $pin slew_max] * 1000}] [get_property $pin arrival_max_rise]]
  }
}

set report [open $work/clock_slew.rpt w]
set clock_pins [all_registers -clock_pins]
set over {}
foreach pin $clock_pins {
  if {[get_property $pin slew_max] > $bar} {
    lappend over $pin
  }
}
puts $report [format "%d register clock pins, %d over %.0f ps (90%% of %.0f ps) at the typical corner" \
  [llength $clock_pins] [llength $over] [expr {$bar * 1000}] [expr {$limit * 1000}]]
slew_report "before:" $over

# A net is routed again when one of its pins changed master, place or
# orientation.
proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]

# The drivers of the nets that reach those pins
set drivers [dict create]
foreach pin $over {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $net
  }
}
if {[dict size $drivers] == 0} {
  close $report
  write_db $::env(CLKSLEW_OUT)
  exit
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $flow_dir/clkslew_drc.rpt -droute_end_iter 64 -verbose 1]
global_route -start_incremental

# ============================================================================
# Resize, legalize and route the nets whose pins changed or moved
# ============================================================================

set loads {}
dict for {name net} $drivers {
  set master [get_property [get_cells $name] ref_name]
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    error "clock_slew: $name ($master) drives a clock pin over the bar and has no larger sg13g2_buf"
  }
  set larger [lindex $sizes [expr {$index + 1}]]
  replace_cell [get_cells $name] $larger
  puts $report "resized $name from $master to $larger"
  foreach pin [get_pins -of_objects $net] {
    lappend loads $pin
  }
}
# An estimate on the input's parasitics; the sign-off command measures the
# routed result.
slew_report "estimate after resizing, on the input's parasitics:" $loads
close $report

global_connect
detailed_placement
check_placement -verbose

set rerouted 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "clock_slew: [dict size $drivers] drivers resized, $rerouted nets to route again"
global_route -end_incremental
set_thread_count 8
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
}
set_thread_count 4
if {[check_antennas -report_file $flow_dir/clkslew_antennas.rpt] != 0} {
  error "clock_slew: antenna violations remain, see $flow_dir/clkslew_antennas.rpt"
}
write_db $::env(CLKSLEW_OUT)
