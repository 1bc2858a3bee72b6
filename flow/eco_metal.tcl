# ----------------------------------------------------------------------------
# eco_metal.tcl  Sticky video FIFO overflow bit from spare cells
# ----------------------------------------------------------------------------

source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_db $flow_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set max_fanout 8

proc eco_error {message} {
  puts "\[ERROR\] eco_metal: $message"
  exit 1
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_error "net $name not found"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_point {iterm} {
  cell_point [$iterm getInst]
}

proc cell_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  global dbu
  format %.1f [expr {$value / double($dbu)}]
}

# ============================================================================
# Endpoints
# ============================================================================

set write_net [find_net u_core.fifo_wr_en]
set full_net  [find_net u_core.video_fifo_full]

set tie [$block findInst u_core.u_reg_ring.u_reserved_tie]
if {$tie eq "NULL"} {
  eco_error "tie cell u_core.u_reg_ring.u_reserved_tie not found"
}
set reserved_net [[$tie findITerm L_LO] getNet]
set status_loads [loads_of $reserved_net]
if {[llength $status_loads] != 1} {
  eco_error "[$reserved_net getName] has [llength $status_loads] loads, one expected"
}
set status_pin [lindex $status_loads 0]

foreach net [list $write_net $full_net] {
  if {[llength [loads_of $net]] >= $max_fanout} {
    eco_error "[$net getName] already drives $max_fanout loads"
  }
}

# The video FIFO's reset is the RESET_B net of its full flag, buffered by the
# flow into a tree. Every net of that tree carries rst_dp_n, so the spare
# flop may join whichever branch is near it and has room under the fanout
# limit.
set full_flop [[driver_of $full_net] getInst]
set reset_net [[$full_flop findITerm RESET_B] getNet]
while {1} {
  set driver [driver_of $reset_net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
  set reset_net [[[$driver getInst] findITerm A] getNet]
}
set reset_root $reset_net

set reset_tree {}
set pending [list $reset_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend reset_tree $net
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
puts "eco_metal: reset tree from [$reset_root getName], [llength $reset_tree] nets"

# ============================================================================
# Spare group choice
# ============================================================================

# A spare cell is free while every input but the clock is on a tie net and
# its output has no net.
proc spare_free {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Nearest reset pin on a branch with room for one more load
proc nearest_reset {point} {
  global reset_tree max_fanout
  set best {}
  foreach net $reset_tree {
    if {[llength [loads_of $net]] >= $max_fanout} continue
    foreach iterm [$net getITerms] {
      set distance [manhattan $point [pin_point $iterm]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  return $best
}

set write_point  [pin_point [driver_of $write_net]]
set full_point   [pin_point [driver_of $full_net]]
set status_point [pin_point $status_pin]

# A group whose flop is taken is no longer complete, and every flop must
# still lie within 150 um of a complete group (specification, section 12).
# Groups without a stand-in that near are left for later changes: the
# nearest group to the FIFO, spare_0_7, would leave flops 204 um from one.
set spare_reach [expr {150.0 * $dbu}]
set group_points [dict create]
set flop_points {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    dict lappend group_points $group [cell_point $inst]
  } elseif {[string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
    lappend flop_points [cell_point $inst]
  }
}
set group_centres [dict create]
dict for {group points} $group_points {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set group_centres $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The reach of every flop once a group is lost is its distance to the
# second nearest group where the lost one is its nearest.
set reach_without [dict create]
foreach point $flop_points {
  set distances {}
  dict for {group centre} $group_centres {
    lappend distances [list [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}] $group]
  }
  lassign [lsort -real -index 0 $distances] nearest second
  set group [lindex $nearest 1]
  set reach [lindex $second 0]
  if {![dict exists $reach_without $group] || [dict get $reach_without $group] < $reach} {
    dict set reach_without $group $reach
  }
}

set choice {}
foreach flop [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_flop_0$} [$flop getName] -> group]} continue
  set and_gate [$block findInst ${group}_and2_0]
  set or_gate  [$block findInst ${group}_or2_0]
  if {![spare_free $flop] || ![spare_free $and_gate] || ![spare_free $or_gate]} continue
  # The taken flop becomes logic and needs a complete group in reach too.
  set reach [expr {[dict exists $reach_without $group] ? [dict get $reach_without $group] : 0.0}]
  set point [cell_point $flop]
  set nearest {}
  dict for {other centre} $group_centres {
    if {$other eq $group} continue
    set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {max($reach, $nearest) > $spare_reach} continue
  set point [cell_point $flop]
  lassign [nearest_reset $point] reset_distance net
  if {$reset_distance eq ""} continue
  set cost [expr {[manhattan $point $write_point] + [manhattan $point $full_point] \
                + [manhattan $point $status_point] + $reset_distance}]
  if {$choice eq "" || $cost < [lindex $choice 0]} {
    set choice [list $cost $group $flop $and_gate $or_gate $net]
  }
}
if {$choice eq ""} {
  eco_error "no free spare group"
}
lassign $choice cost group flop and_gate or_gate reset_net
lassign [$flop getLocation] x y
puts "eco_metal: spare group $group at ([microns $x], [microns $y]) um, [microns $cost] um to the endpoints"
puts "eco_metal: reset branch [$reset_net getName] with [llength [loads_of $reset_net]] loads"

# The status register lies across the core from the video FIFO. The long
# wire is therefore ended on the or2 of the spare group nearest that
# register, with its other input left on the tie, so that the gate which
# collects the wire's antenna charge has the group's diodes beside it.
set repeater_reach [expr {round(250.0 * $dbu)}]
set repeater NULL
if {[manhattan [cell_point $flop] $status_point] > $repeater_reach} {
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_or2_1$} [$inst getName]]} continue
    if {![spare_free $inst]} continue
    set distance [manhattan [cell_point $inst] $status_point]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    eco_error "no free spare or2 near the status register"
  }
  set repeater [lindex $best 1]
  puts "eco_metal: repeater [$repeater getName], [microns [lindex $best 0]] um from [$status_pin getName]"
}

# ============================================================================
# Reconnection
# ============================================================================

global_route -start_incremental

# Nets whose pins change lose their wires below. The spare cells and their
# tie nets carry dont_touch, which odb honours on connect, so it is lifted
# for the edit and set again after it.
set spares [list $flop $and_gate $or_gate]
if {$repeater ne "NULL"} {
  lappend spares $repeater
}
set moved [list $and_gate A $and_gate B $or_gate A $or_gate B $flop D $flop RESET_B]
if {$repeater ne "NULL"} {
  lappend moved $repeater A
}
set touched [list $write_net $full_net $reset_net $reserved_net]
foreach {inst pin} $moved {
  set net [[$inst findITerm $pin] getNet]
  if {$net ni $touched} {
    lappend touched $net
  }
}
set untouched {}
foreach object [concat $spares $touched] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouched $object
  }
}

set sticky_net [odb::dbNet_create $block eco_sticky_q]
set set_net    [odb::dbNet_create $block eco_sticky_set]
set next_net   [odb::dbNet_create $block eco_sticky_next]
set new_nets   [list $sticky_net $set_net $next_net]

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

# sticky_q <= sticky_q | (fifo_wr_en & video_fifo_full)
reconnect $and_gate A $write_net
reconnect $and_gate B $full_net
reconnect $and_gate X $set_net
reconnect $or_gate  A $sticky_net
reconnect $or_gate  B $set_net
reconnect $or_gate  X $next_net
reconnect $flop     D       $next_net
reconnect $flop     RESET_B $reset_net
reconnect $flop     Q       $sticky_net

# Status bit 103 leaves its tie
$status_pin disconnect
if {$repeater ne "NULL"} {
  set status_net [odb::dbNet_create $block eco_sticky_status]
  reconnect $repeater A $sticky_net
  reconnect $repeater X $status_net
  $status_pin connect $status_net
  lappend new_nets $status_net
} else {
  $status_pin connect $sticky_net
}

foreach object $untouched {
  $object setDoNotTouch 1
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_metal: [llength $touched] nets rewired, [llength $new_nets] new"

global_route -end_incremental

# ============================================================================
# Detailed route
# ============================================================================

set route_args [list \
  -output_drc           $eco_dir/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      64 \
  -verbose              1]

set_thread_count 8
detailed_route {*}$route_args
set_thread_count 4

proc route_violations {report} {
  if {![file exists $report]} {
    eco_error "no router report $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# ============================================================================
# Antennas
# ============================================================================

# No diode may be added, so each gate that breaks the rule takes a spare
# diode of the nearest group, and its net is routed again. Rounds stop at
# three.
proc antenna_pins {report} {
  set pins {}
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

set diode_count 0
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $eco_dir/eco_antennas.rpt]
  if {$violations == 0} break
  global_route -start_incremental
  foreach name [antenna_pins $eco_dir/eco_antennas.rpt] {
    set gate [$block findITerm $name]
    if {$gate eq "NULL"} {
      eco_error "antenna pin $name not found"
    }
    set net [$gate getNet]
    set point [pin_point $gate]
    set best {}
    foreach inst [$block getInsts] {
      if {![string match spare_*_diode_* [$inst getName]]} continue
      set iterm [$inst findITerm A]
      if {[$iterm getNet] ne "NULL"} continue
      set distance [manhattan $point [pin_point $iterm]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {$best eq ""} {
      eco_error "no free spare diode for $name"
    }
    set diode [lindex $best 1]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    $diode setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_metal: spare diode [$diode getName] on [$net getName], [microns [lindex $best 0]] um from $name"
    incr diode_count
  }
  global_route -end_incremental
  set_thread_count 8
  detailed_route {*}$route_args
  set_thread_count 4
}
set violations [check_antennas -report_file $eco_dir/eco_antennas.rpt]
set drc_count [route_violations $eco_dir/eco_drc.rpt]

# ============================================================================
# Views
# ============================================================================

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $eco_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_decap_*} $eco_dir/final_pg.v

set report [open $eco_dir/eco.rpt w]
puts $report [format "%-28s %s" "spare group" $group]
puts $report [format "%-28s %s" "reset branch" [$reset_net getName]]
if {$repeater ne "NULL"} {
  puts $report [format "%-28s %s" "status repeater" [$repeater getName]]
}
puts $report [format "%-28s %12d" "nets rewired" [llength $touched]]
puts $report [format "%-28s %12d" "nets added" [llength $new_nets]]
puts $report [format "%-28s %12d" "spare diodes used" $diode_count]
puts $report [format "%-28s %12d" "antenna violations" $violations]
puts $report [format "%-28s %12d" "routing violations" $drc_count]
close $report
puts [exec cat $eco_dir/eco.rpt]

if {$violations > 0 || $drc_count > 0} {
  eco_error "$violations antenna and $drc_count routing violations left"
}
