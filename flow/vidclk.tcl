# ----------------------------------------------------------------------------
# vidclk.tcl  Delay in front of the vid_clk divider's clock, on the closed
#             database
# ----------------------------------------------------------------------------

# The clock tree stage clocks the falling-edge vid_clk divider from the root
# of the clk tree, so that its half-cycle paths into the video logic meet a
# clk of 55% duty. In shift the divider's pad carries chain data, which makes
# it a register on a port path, and the sign-off command holds those
# registers within 1.5 ns (3% of the 50 ns period) of their mean clock
# latency at every corner. From the root the divider came 1.64 ns before the
# mean of the 17 clk port registers at the slow corner (run release-03), so
# this stage puts a chain of sg13g2_buf_2 (about 0.11 ns a stage at the slow
# corner) in front of its inverter, enough stages to bring it within 1.1 ns.
# Each stage costs the half-cycle paths as much, which had +1.40 ns at 55%
# duty.
#
# flow/vidclk.sh runs it twice on VIDCLK_IN. VIDCLK_STEP=measure extracts the
# database and writes the number of stages to VIDCLK_STAGES; VIDCLK_STEP=insert
# adds them, routes the touched nets again and writes VIDCLK_OUT. The steps
# are separate sessions, because extraction drops the router's patches from
# the database in memory.

source flow/setup.tcl
read_db $::env(VIDCLK_IN)
set block [ord::get_db_block]

set stage_delay  0.11
set target       1.1
set stages_file  $::env(VIDCLK_STAGES)

# The divider's register and the inverter in front of its clock pin
set divider ""
foreach inst [$block getInsts] {
  if {[string match {u_core.u_video_out.vid_clk*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set divider $inst
  }
}
if {$divider eq ""} {
  error "vidclk: no register named u_core.u_video_out.vid_clk*"
}
set inverter ""
foreach iterm [[[$divider findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set inverter [$iterm getInst]
  }
}
if {$inverter eq "" || ![string match {sg13g2_inv_*} [[$inverter getMaster] getName]]} {
  error "vidclk: the divider's clock pin is not driven by an inverter"
}

if {$::env(VIDCLK_STEP) eq "measure"} {
  # ==========================================================================
  # Measure, in shift at the slow corner, on an OpenRCX extraction
  # ==========================================================================

  read_sdc sdc/shift.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $stages_file].spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  # Registers on port paths: startpoints of paths to the outputs and
  # endpoints of paths from the inputs, clocked by clk
  set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
  set registers [dict create]
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 500 -endpoint_path_count 1 -corner slow] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set registers [get_full_name $cell] $cell
    }
  }
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 500 -endpoint_path_count 1 -corner slow] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set registers [get_full_name $cell] $cell
    }
  }
  set latencies {}
  set divider_latency ""
  dict for {name cell} $registers {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock_pin eq "" || [get_name [lindex [get_property $clock_pin clocks] 0]] ne "clk"} continue
    # The divider's clock pin rises on clk's falling edge.
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$name eq [$divider getName]} {
      set divider_latency [expr {$arrival - $half_period}]
    }
    lappend latencies [expr {$arrival >= $half_period ? $arrival - $half_period : $arrival}]
  }
  if {$divider_latency eq ""} {
    error "vidclk: the divider is not a port register in shift"
  }
  set count [llength $latencies]
  set mean  [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / $count}]
  set offset [expr {$mean - $divider_latency}]
  # Moving the divider by d moves the mean by d / count.
  set needed [expr {($offset - $target) * $count / ($count - 1.0)}]
  set stages [expr {$needed > 0 ? int(ceil($needed / $stage_delay)) : 0}]
  puts [format "vidclk: divider %.3f ns, mean of %d clk port registers %.3f ns, %.3f ns before it; %d stages of %.2f ns" \
    $divider_latency $count $mean $offset $stages $stage_delay]
  set file [open $stages_file w]
  puts $file $stages
  close $file
  exit
}

# ============================================================================
# Insert and route
# ============================================================================

set file [open $stages_file]
set stages [string trim [read $file]]
close $file

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $flow_dir/vidclk_drc.rpt -droute_end_iter 64 -verbose 1]

proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
global_route -start_incremental

# Each stage takes the inverter's input net, and drives the inverter from a
# net of its own.
set master [[ord::get_db] findMaster sg13g2_buf_2]
lassign [$inverter getLocation] x y
set input [$inverter findITerm A]
for {set index 1} {$index <= $stages} {incr index} {
  set net    [$input getNet]
  set buffer [odb::dbInst_create $block $master vidclk_delay_$index]
  set own    [odb::dbNet_create $block vidclk_delay_net_$index]
  $own setSigType CLOCK
  $input disconnect
  $input connect $own
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $own
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
}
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
puts "vidclk: $stages stages in front of [$inverter getName], $rerouted nets to route again"
global_route -end_incremental
if {$rerouted > 0} {
  set_thread_count 8
  detailed_route {*}$route_args
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route {*}$route_args
  }
  set_thread_count 4
  if {[check_antennas -report_file $flow_dir/vidclk_antennas.rpt] != 0} {
    error "vidclk: antenna violations remain, see $flow_dir/vidclk_antennas.rpt"
  }
}
write_db $::env(VIDCLK_OUT)
